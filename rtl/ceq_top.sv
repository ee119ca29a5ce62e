// Ecossaise-CEQ channel tracker and banded equalizer

module ceq_top #(
    parameter int N_LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sync_valid,
    output logic        sync_ready,
    input  logic        sync_sof,
    input  logic [9:0]  sync_i,
    input  logic [9:0]  sync_q,

    output logic        tap_valid,
    input  logic        tap_ready,
    output logic [31:0] tap_data,
    output logic        tap_kind,
    output logic        tap_last,

    input  logic        dft_valid,
    output logic        dft_ready,
    input  logic [47:0] dft_data,
    input  logic [1:0]  dft_kind,
    input  logic        dft_last,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [23:0] sym_data,
    output logic [11:0] sym_csi,
    output logic        sym_last,

    input  logic        aclk,
    input  logic        aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Resets

    logic reset_n;
    logic areset_n;

    ceq_reset_sync u_reset_sync_core (
        .clk        (clk),
        .test_mode  (test_mode),
        .reset_in_n (rst_n),
        .reset_n    (reset_n)
    );

    ceq_reset_sync u_reset_sync_axi (
        .clk        (aclk),
        .test_mode  (test_mode),
        .reset_in_n (aresetn),
        .reset_n    (areset_n)
    );

    // Chains are stitched by the flow
    assign scan_out = '0;

    // Synchronizer input registers

    logic       sample_valid;
    logic       sample_sof;
    logic [9:0] sample_i;
    logic [9:0] sample_q;
    logic       sample_load;
    logic       sample_clk;

    assign sample_load = sync_valid && sync_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sync_ready <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            sync_ready <= 1'b1;
            sample_valid <= sample_load;
        end
    end

    ceq_clock_gate u_gate_sample (
        .clk       (clk),
        .enable    (sample_load | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        if (sample_load) begin
            sample_sof <= sync_sof;
            sample_i <= sync_i;
            sample_q <= sync_q;
        end
    end

    // DFT input registers

    logic        dft_word_valid;
    logic [47:0] dft_word_data;
    logic [1:0]  dft_word_kind;
    logic        dft_word_last;
    logic        dft_word_load;
    logic        dft_word_clk;

    assign dft_word_load = dft_valid && dft_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            dft_word_valid <= 1'b0;
        end else begin
            dft_word_valid <= dft_word_load;
        end
    end

    ceq_clock_gate u_gate_dft_word (
        .clk       (clk),
        .enable    (dft_word_load | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (dft_word_clk)
    );

    always_ff @(posedge dft_word_clk) begin
        if (dft_word_load) begin
            dft_word_data <= dft_data;
            dft_word_kind <= dft_kind;
            dft_word_last <= dft_last;
        end
    end

    // Header correlator and interpolator

    logic        corr_tap_write;
    logic [1:0]  corr_tap_ram;
    logic [7:0]  corr_tap_address;
    logic [31:0] corr_tap_value;
    logic        head_start;
    logic        head_done;
    logic        head_break;
    logic        body_boundary;
    logic        sof_early;
    logic        sof_missing;
    logic        head_dropped;
    logic        ram_free;
    logic [1:0]  ram_select;
    logic        interp_request;
    logic        interp_grant;
    logic [31:0] threshold;
    logic        interp_tap_valid;
    logic        interp_tap_ready;
    logic [31:0] interp_tap_data;
    logic        interp_tap_kind;
    logic        interp_tap_last;
    logic        tap_block_done;
    logic [1:0]  tap_block_behind;

    ceq_hdr_corr u_hdr_corr (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .sample_valid  (sample_valid),
        .sample_sof    (sample_sof),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .ram_free      (ram_free),
        .ram_select    (ram_select),
        .tap_write     (corr_tap_write),
        .tap_ram       (corr_tap_ram),
        .tap_address   (corr_tap_address),
        .tap_value     (corr_tap_value),
        .head_start    (head_start),
        .head_done     (head_done),
        .head_break    (head_break),
        .body_boundary (body_boundary),
        .sof_early     (sof_early),
        .sof_missing   (sof_missing),
        .head_dropped  (head_dropped)
    );

    ceq_interp u_interp (
        .clk              (clk),
        .reset_n          (reset_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .tap_write        (corr_tap_write),
        .tap_ram          (corr_tap_ram),
        .tap_address      (corr_tap_address),
        .tap_value        (corr_tap_value),
        .head_start       (head_start),
        .head_done        (head_done),
        .head_break       (head_break),
        .body_boundary    (body_boundary),
        .ram_free         (ram_free),
        .ram_select       (ram_select),
        .interp_request   (interp_request),
        .interp_grant     (interp_grant),
        .threshold        (threshold),
        .tap_valid        (interp_tap_valid),
        .tap_ready        (interp_tap_ready),
        .tap_data         (interp_tap_data),
        .tap_kind         (interp_tap_kind),
        .tap_last         (interp_tap_last),
        .tap_block_done   (tap_block_done),
        .tap_block_behind (tap_block_behind)
    );

    // Tap output

    ceq_skid_buffer #(.WIDTH(34), .CONTROL(2)) u_tap_skid (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (interp_tap_valid),
        .in_ready  (interp_tap_ready),
        .in_data   ({interp_tap_kind, interp_tap_last, interp_tap_data}),
        .out_valid (tap_valid),
        .out_ready (tap_ready),
        .out_data  ({tap_kind, tap_last, tap_data})
    );

    // Register file

    logic [7:0]  status_flags;
    logic [15:0] body_count;
    logic [2:0]  active_modulation;
    logic [31:0] active_threshold;
    logic [31:0] active_noise_var;
    logic [5:0]  active_weight_shift;
    logic [14:0] active_level;
    logic [7:0]  status_clear;

    ceq_axil_regs u_axil_regs (
        .aclk                (aclk),
        .reset_n             (areset_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awprot        (s_axi_awprot),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arprot        (s_axi_arprot),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .status_flags        (status_flags),
        .body_count          (body_count),
        .active_modulation   (active_modulation),
        .active_threshold    (active_threshold),
        .active_noise_var    (active_noise_var),
        .active_weight_shift (active_weight_shift),
        .active_level        (active_level),
        .status_clear        (status_clear)
    );

    // Frame control

    logic        body_valid;
    logic        body_buffer;
    logic [11:0] body_carrier;
    logic [47:0] body_data;
    logic        response_valid;
    logic        response_kind;
    logic [11:0] response_carrier;
    logic [47:0] response_data;
    logic [31:0] band_noise_var;
    logic [5:0]  band_weight_shift;
    logic [14:0] band_level;
    logic        band_busy;
    logic [1:0]  pass_start;
    logic [1:0]  pass_number;
    logic        pass_buffer;
    logic [2:0]  pass_modulation;
    logic [14:0] pass_level;
    logic [1:0]  lane_issuing;
    logic [1:0]  lane_busy;
    logic        symbol_last_accepted;
    logic        dft_short;
    logic        dft_long;
    logic        dft_kind_error;
    logic        body_dropped;
    logic        response_dropped;

    ceq_frame_ctrl #(.N_LANES(N_LANES)) u_frame_ctrl (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .dft_word_valid       (dft_word_valid),
        .dft_word_data        (dft_word_data),
        .dft_word_kind        (dft_word_kind),
        .dft_word_last        (dft_word_last),
        .dft_ready            (dft_ready),
        .interp_request       (interp_request),
        .interp_grant         (interp_grant),
        .threshold            (threshold),
        .tap_block_done       (tap_block_done),
        .tap_block_behind     (tap_block_behind),
        .active_modulation    (active_modulation),
        .active_threshold     (active_threshold),
        .active_noise_var     (active_noise_var),
        .active_weight_shift  (active_weight_shift),
        .active_level         (active_level),
        .body_valid           (body_valid),
        .body_buffer          (body_buffer),
        .body_carrier         (body_carrier),
        .body_data            (body_data),
        .response_valid       (response_valid),
        .response_kind        (response_kind),
        .response_carrier     (response_carrier),
        .response_data        (response_data),
        .band_noise_var       (band_noise_var),
        .band_weight_shift    (band_weight_shift),
        .band_level           (band_level),
        .band_busy            (band_busy),
        .pass_start           (pass_start),
        .pass_number          (pass_number),
        .pass_buffer          (pass_buffer),
        .pass_modulation      (pass_modulation),
        .pass_level           (pass_level),
        .lane_issuing         (lane_issuing),
        .lane_busy            (lane_busy),
        .symbol_last_accepted (symbol_last_accepted),
        .dft_short            (dft_short),
        .dft_long             (dft_long),
        .dft_kind             (dft_kind_error),
        .body_dropped         (body_dropped),
        .response_dropped     (response_dropped)
    );

    // Body writer and band builder

    logic [1:0]  lane_write;
    logic        lane_buffer;
    logic [11:0] lane_address;
    logic [47:0] lane_data;
    logic        weight_write;
    logic [11:0] weight_carrier;
    logic [63:0] weight_data;
    logic        weight_kind;

    ceq_rx_writer #(.N_LANES(N_LANES)) u_rx_writer (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .body_valid   (body_valid),
        .body_buffer  (body_buffer),
        .body_carrier (body_carrier),
        .body_data    (body_data),
        .lane_write   (lane_write),
        .lane_buffer  (lane_buffer),
        .lane_address (lane_address),
        .lane_data    (lane_data)
    );

    ceq_band u_band (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .response_valid   (response_valid),
        .response_kind    (response_kind),
        .response_carrier (response_carrier),
        .response_data    (response_data),
        .noise_var        (band_noise_var),
        .weight_shift     (band_weight_shift),
        .level            (band_level),
        .weight_write     (weight_write),
        .weight_carrier   (weight_carrier),
        .weight_data      (weight_data),
        .weight_kind      (weight_kind),
        .band_busy        (band_busy)
    );

    // Lanes

    logic [15:0] edge_decision [2];
    logic        symbol_space;
    logic [1:0]  symbol_issue;
    logic [1:0]  symbol_valid;
    logic [23:0] symbol_data [2];
    logic [11:0] symbol_csi [2];
    logic [1:0]  symbol_last;

    ceq_lane #(.LANE(0), .N_LANES(N_LANES)) u_lane_0 (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .body_write        (lane_write[0]),
        .body_buffer       (lane_buffer),
        .body_address      (lane_address),
        .body_data         (lane_data),
        .weight_write      (weight_write),
        .weight_carrier    (weight_carrier),
        .weight_data       (weight_data),
        .weight_kind       (weight_kind),
        .pass_start        (pass_start[0]),
        .pass_number       (pass_number),
        .pass_buffer       (pass_buffer),
        .modulation        (pass_modulation),
        .level             (pass_level),
        .pass_issuing      (lane_issuing[0]),
        .pass_busy         (lane_busy[0]),
        .edge_decision_in  (edge_decision[1]),
        .edge_decision_out (edge_decision[0]),
        .symbol_space      (symbol_space),
        .symbol_issue      (symbol_issue[0]),
        .symbol_valid      (symbol_valid[0]),
        .symbol_data       (symbol_data[0]),
        .symbol_csi        (symbol_csi[0]),
        .symbol_last       (symbol_last[0])
    );

    if (N_LANES == 2) begin : g_upper
        ceq_lane #(.LANE(1), .N_LANES(N_LANES)) u_lane_1 (
            .clk               (clk),
            .reset_n           (reset_n),
            .test_mode         (test_mode),
            .scan_en           (scan_en),
            .body_write        (lane_write[1]),
            .body_buffer       (lane_buffer),
            .body_address      (lane_address),
            .body_data         (lane_data),
            .weight_write      (weight_write),
            .weight_carrier    (weight_carrier),
            .weight_data       (weight_data),
            .weight_kind       (weight_kind),
            .pass_start        (pass_start[1]),
            .pass_number       (pass_number),
            .pass_buffer       (pass_buffer),
            .modulation        (pass_modulation),
            .level             (pass_level),
            .pass_issuing      (lane_issuing[1]),
            .pass_busy         (lane_busy[1]),
            .edge_decision_in  (edge_decision[0]),
            .edge_decision_out (edge_decision[1]),
            .symbol_space      (symbol_space),
            .symbol_issue      (symbol_issue[1]),
            .symbol_valid      (symbol_valid[1]),
            .symbol_data       (symbol_data[1]),
            .symbol_csi        (symbol_csi[1]),
            .symbol_last       (symbol_last[1])
        );
    end else begin : g_single
        assign lane_issuing[1] = 1'b0;
        assign lane_busy[1] = 1'b0;
        assign edge_decision[1] = '0;
        assign symbol_issue[1] = 1'b0;
        assign symbol_valid[1] = 1'b0;
        assign symbol_data[1] = '0;
        assign symbol_csi[1] = '0;
        assign symbol_last[1] = 1'b0;
    end

    // Symbol output

    logic        out_valid;
    logic        out_ready;
    logic [36:0] out_word;

    ceq_out u_out (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .symbol_issue (symbol_issue),
        .symbol_valid (symbol_valid),
        .symbol_data  (symbol_data),
        .symbol_csi   (symbol_csi),
        .symbol_last  (symbol_last),
        .symbol_space (symbol_space),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_word     (out_word)
    );

    ceq_skid_buffer #(.WIDTH(37), .CONTROL(1)) u_symbol_skid (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (out_valid),
        .in_ready  (out_ready),
        .in_data   (out_word),
        .out_valid (sym_valid),
        .out_ready (sym_ready),
        .out_data  ({sym_last, sym_csi, sym_data})
    );

    // Status flags and body count

    logic [7:0] status_set;
    logic [7:0] status_clear_seen;
    logic [7:0] status_before;
    logic [7:0] status_cleared;

    assign status_set = {response_dropped, body_dropped, dft_kind_error, dft_long, dft_short,
                         head_dropped, sof_missing, sof_early};

    // The clear from aclk lasts two clk cycles. It acts once, on flags that were set before the
    // aclk edge that performed the write, so a flag set on that edge or later is never lost.
    assign status_cleared = status_clear & ~status_clear_seen & status_before;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            status_flags <= '0;
            status_clear_seen <= '0;
            status_before <= '0;
            body_count <= '0;
            symbol_last_accepted <= 1'b0;
        end else begin
            status_flags <= (status_flags & ~status_cleared) | status_set;
            status_clear_seen <= status_clear;
            status_before <= status_flags;
            symbol_last_accepted <= sym_valid && sym_ready && sym_last;
            if (symbol_last_accepted) begin
                body_count <= body_count + 16'd1;
            end
        end
    end

endmodule
