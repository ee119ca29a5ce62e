// Cancellation lane. Each slot reads one receive word and one weight word, two carriers ahead of
// the carrier being equalized, so the leakage of k-1, k+1 and k+2 (previous-pass decisions) and
// the product W x Y' are formed before the carrier enters the loop. The loop holds only the k-2
// term of the current pass and spans four stages, so a decision reaches carrier k+2 as it enters.
// A slot's words stay two cycles in the read registers, so the entry uses them in both cycles and
// forms its products in halves. New carriers stop issuing when the output has no room, and carriers
// in flight always complete.

module ceq_lane #(
    parameter int LANE = 0,
    parameter int N_LANES = 2
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        body_write,
    input  logic        body_buffer,
    input  logic [11:0] body_address,
    input  logic [47:0] body_data,

    input  logic        weight_write,
    input  logic [11:0] weight_carrier,
    input  logic [63:0] weight_data,
    input  logic        weight_kind,

    input  logic        pass_start,
    input  logic [1:0]  pass_number,
    input  logic        pass_buffer,
    input  logic [2:0]  modulation,
    input  logic [14:0] level,
    output logic        pass_issuing,
    output logic        pass_busy,

    input  logic [15:0] edge_decision_in,
    output logic [15:0] edge_decision_out,

    input  logic        symbol_space,
    output logic        symbol_issue,
    output logic        symbol_valid,
    output logic [23:0] symbol_data,
    output logic [11:0] symbol_csi,
    output logic        symbol_last
);

    localparam int WORDS = (N_LANES == 1) ? 3780 : 1890;
    localparam int BANKS = (N_LANES == 1) ? 2 : 1;
    localparam int FIRST_CARRIER = LANE * 1890;
    localparam bit HAS_LOWER = (N_LANES == 2) && (LANE == 1);
    localparam bit HAS_UPPER = (N_LANES == 2) && (LANE == 0);
    localparam logic [11:0] FIRST_POSITION = HAS_LOWER ? 12'd0 : 12'd2;
    localparam logic [11:0] LAST_POSITION = 12'(WORDS + 3);
    localparam logic [11:0] EDGE_LOW = (LANE == 0) ? 12'd1888 : 12'd1890;
    localparam logic [11:0] EDGE_SLOPE = (LANE == 0) ? 12'd1890 : 12'd1888;
    localparam logic signed [13:0] C2 = 14'sd2347;
    localparam logic [63:0] WEIGHT_MASK = {28'hFFF_FFFF, 24'h00_0000, 12'hFFF};
    localparam logic [63:0] SLOPE_MASK = {28'h000_0000, 24'hFF_FFFF, 12'h000};

    logic        gated_clk;
    logic        lane_active;
    logic        lane_open;

    // Clock gate

    // The group gates below take clk and this enable too, rather than the gated clock, so that the clock
    // tree has one level of gating and needs no delay buffers to balance a second one
    assign lane_open = lane_active | ~reset_n;

    ceq_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (lane_open),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Band writes, registered once at the macro pins below

    logic        weight_owned;
    logic        weight_data_load;
    logic [11:0] weight_address;

    assign weight_owned = (N_LANES == 1) || ((weight_carrier >= 12'd1890) == (LANE == 1));
    assign weight_data_load = weight_write && weight_owned;
    assign weight_address = weight_carrier - 12'(FIRST_CARRIER);

    // Slopes of the other lane's edge carriers

    logic [23:0] edge_slope [2];

    always_ff @(posedge gated_clk) begin
        if (weight_write && weight_kind && weight_carrier[11:1] == EDGE_SLOPE[11:1]) begin
            edge_slope[weight_carrier[0]] <= weight_data[35:12];
        end
    end

    // Edge decisions of the other lane, second register stage

    logic [15:0] edge_decision_q;

    always_ff @(posedge gated_clk) begin
        edge_decision_q <= edge_decision_in;
    end

    // Pass settings

    logic        output_pass;
    logic        early_pass;
    logic        buffer;
    logic [2:0]  modulation_q;
    logic [14:0] level_q;

    always_ff @(posedge gated_clk) begin
        if (pass_start) begin
            output_pass <= (pass_number == 2'd3);
            early_pass <= (pass_number != 2'd3);
            buffer <= pass_buffer;
            modulation_q <= modulation;
            level_q <= level;
        end
    end

    // Slicer result and edge decisions held at the pass start

    logic               h_valid;
    logic [11:0]        h_address;
    logic               write_back;
    logic [11:0]        write_back_address;
    logic [7:0]         write_back_decision;
    logic [3:0]         decision_real;
    logic [3:0]         decision_imag;
    logic [15:0]        edge_snapshot;

    // Slot issue, position 2 is address 0 and the positions outside the lane are the other lane's edge

    logic        issuing;
    logic        phase;
    logic [11:0] slot;
    logic        issue;

    assign issue = issuing && !phase && (!output_pass || slot < 12'd4 || symbol_space);

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            issuing <= 1'b0;
            phase <= 1'b0;
            slot <= '0;
        end else begin
            phase <= ~phase;
            if (pass_start) begin
                issuing <= 1'b1;
                slot <= FIRST_POSITION;
            end else if (issue) begin
                slot <= slot + 12'd1;
                if (slot == LAST_POSITION) begin
                    issuing <= 1'b0;
                end
            end
        end
    end

    assign pass_issuing = issuing;
    assign symbol_issue = issue && output_pass && slot >= 12'd4;

    // Memory commands

    logic        slot_read;
    logic [11:0] slot_address;
    logic        decision_write;

    assign slot_read = issue && slot >= 12'd2 && slot < 12'(WORDS + 2);
    assign slot_address = slot - 12'd2;

    // The output pass writes no decisions back, since no later pass reads them and the next body
    // overwrites the whole word. Its write-back cycles are idle cycles for the receive buffer.
    assign decision_write = write_back && early_pass;

    logic [BANKS-1:0] rx_select [2];
    logic             rx_write [2];
    logic [10:0]      rx_address [2];
    logic [7:0]       rx_decision [2];
    logic             rx_full_mask [2];
    logic [47:0]      rx_body_data;
    logic [BANKS-1:0] weight_select;
    logic             weight_ram_write;
    logic [10:0]      weight_ram_address;
    logic [63:0]      weight_ram_data;
    logic             weight_ram_kind;
    logic             write_back_skipped;

    function automatic logic [BANKS-1:0] bank_select(input logic [11:0] address);
        if (BANKS == 1) begin
            return '1;
        end
        return BANKS'(1) << address[11];
    endfunction

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            rx_select[0] <= '0;
            rx_select[1] <= '0;
            weight_select <= '0;
            write_back_skipped <= 1'b0;
        end else begin
            write_back_skipped <= write_back && !early_pass;
            for (int b = 0; b < 2; b++) begin
                if (decision_write && buffer == b[0]) begin
                    rx_select[b] <= bank_select(write_back_address);
                end else if (slot_read && buffer == b[0]) begin
                    rx_select[b] <= bank_select(slot_address);
                end else if (body_write && body_buffer == b[0]) begin
                    rx_select[b] <= bank_select(body_address);
                end else begin
                    rx_select[b] <= '0;
                end
            end
            if (slot_read) begin
                weight_select <= bank_select(slot_address);
            end else if (weight_data_load) begin
                weight_select <= bank_select(weight_address);
            end else begin
                weight_select <= '0;
            end
        end
    end

    // Write flags, addresses and masks, loaded in every cycle
    always_ff @(posedge gated_clk) begin
        for (int b = 0; b < 2; b++) begin
            if (decision_write && buffer == b[0]) begin
                rx_write[b] <= 1'b1;
                rx_address[b] <= write_back_address[10:0];
            end else if (issue && buffer == b[0]) begin
                rx_write[b] <= 1'b0;
                rx_address[b] <= slot_address[10:0];
            end else begin
                rx_write[b] <= 1'b1;
                rx_address[b] <= body_address[10:0];
            end
            rx_decision[b] <= (decision_write && buffer == b[0]) ? write_back_decision : 8'b0;
            rx_full_mask[b] <= !(decision_write && buffer == b[0]);
        end
        if (issue) begin
            weight_ram_write <= 1'b0;
            weight_ram_address <= slot_address[10:0];
        end else begin
            weight_ram_write <= 1'b1;
            weight_ram_address <= weight_address[10:0];
        end
    end

    // Body write data. A decision write-back masks off everything above bit 8, so both receive
    // buffers share this register.

    logic body_data_clk;

    ceq_clock_gate u_gate_body_data (
        .clk       (clk),
        .enable    (lane_open & (body_write | ~reset_n)),
        .scan_en   (scan_en),
        .gated_clk (body_data_clk)
    );

    always_ff @(posedge body_data_clk) begin
        if (body_write) begin
            rx_body_data <= body_data;
        end
    end

    // Weight write data

    logic weight_data_clk;

    ceq_clock_gate u_gate_weight_data (
        .clk       (clk),
        .enable    (lane_open & (weight_data_load | ~reset_n)),
        .scan_en   (scan_en),
        .gated_clk (weight_data_clk)
    );

    always_ff @(posedge weight_data_clk) begin
        if (weight_data_load) begin
            weight_ram_data <= weight_data;
            weight_ram_kind <= weight_kind;
        end
    end

    // Memories

    logic [63:0] rx_read [2][BANKS];
    logic [63:0] weight_read [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        ceq_sram_2048x64 u_rx_a (
            .clk        (gated_clk),
            .test_mode  (test_mode),
            .select     (rx_select[0][bank]),
            .write      (rx_write[0]),
            .address    (rx_address[0]),
            .write_data ({rx_body_data, 7'b0, !rx_full_mask[0], rx_decision[0]}),
            .write_mask (rx_full_mask[0] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_0000_01FF),
            .read_data  (rx_read[0][bank])
        );

        ceq_sram_2048x64 u_weight (
            .clk        (gated_clk),
            .test_mode  (test_mode),
            .select     (weight_select[bank]),
            .write      (weight_ram_write),
            .address    (weight_ram_address),
            .write_data (weight_ram_data),
            .write_mask (weight_ram_kind ? SLOPE_MASK : WEIGHT_MASK),
            .read_data  (weight_read[bank])
        );

        ceq_sram_2048x64 u_rx_b (
            .clk        (gated_clk),
            .test_mode  (test_mode),
            .select     (rx_select[1][bank]),
            .write      (rx_write[1]),
            .address    (rx_address[1]),
            .write_data ({rx_body_data, 7'b0, !rx_full_mask[1], rx_decision[1]}),
            .write_mask (rx_full_mask[1] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_0000_01FF),
            .read_data  (rx_read[1][bank])
        );
    end

    // Read registers at the macro pins. Each loads on the edge after a read of its macro and holds the
    // word through both cycles of the slot. A macro's output changes only on a read, so the register
    // holds the same word as if it loaded in every cycle. Each register is a variable of its own, since
    // synthesis cannot map an array whose words load on different clocks.

    logic [BANKS-1:0] rx_a_read_done;
    logic [BANKS-1:0] rx_b_read_done;
    logic [BANKS-1:0] weight_read_done;
    logic [63:0]      rx_read_q [2][BANKS];
    logic [63:0]      weight_read_q [BANKS];

    // Read enables as the macro wrappers drive them
    always_ff @(posedge gated_clk) begin
        rx_a_read_done <= rx_select[0] & {BANKS{~rx_write[0] & ~test_mode}};
        rx_b_read_done <= rx_select[1] & {BANKS{~rx_write[1] & ~test_mode}};
        weight_read_done <= weight_select & {BANKS{~weight_ram_write & ~test_mode}};
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
        logic        rx_a_clk;
        logic        rx_b_clk;
        logic        weight_clk;
        logic [63:0] rx_a_q;
        logic [63:0] rx_b_q;
        logic [63:0] weight_q;

        ceq_clock_gate u_gate_rx_a (
            .clk       (clk),
            .enable    (lane_open & (rx_a_read_done[bank] | ~reset_n)),
            .scan_en   (scan_en),
            .gated_clk (rx_a_clk)
        );

        ceq_clock_gate u_gate_rx_b (
            .clk       (clk),
            .enable    (lane_open & (rx_b_read_done[bank] | ~reset_n)),
            .scan_en   (scan_en),
            .gated_clk (rx_b_clk)
        );

        ceq_clock_gate u_gate_weight (
            .clk       (clk),
            .enable    (lane_open & (weight_read_done[bank] | ~reset_n)),
            .scan_en   (scan_en),
            .gated_clk (weight_clk)
        );

        always_ff @(posedge rx_a_clk) begin
            if (rx_a_read_done[bank]) begin
                rx_a_q <= rx_read[0][bank];
            end
        end

        always_ff @(posedge rx_b_clk) begin
            if (rx_b_read_done[bank]) begin
                rx_b_q <= rx_read[1][bank];
            end
        end

        always_ff @(posedge weight_clk) begin
            if (weight_read_done[bank]) begin
                weight_q <= weight_read[bank];
            end
        end

        assign rx_read_q[0][bank] = rx_a_q;
        assign rx_read_q[1][bank] = rx_b_q;
        assign weight_read_q[bank] = weight_q;
    end

    // Slot pipeline up to the read registers

    logic        slot_valid [3];
    logic        entry_valid [2];
    logic        entry_carrier [2];
    logic [11:0] read_address;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            slot_valid[0] <= 1'b0;
            slot_valid[1] <= 1'b0;
            slot_valid[2] <= 1'b0;
        end else begin
            slot_valid[0] <= issue;
            slot_valid[1] <= slot_valid[0];
            slot_valid[2] <= slot_valid[1];
        end
    end

    // Slots enter the window in address order, so the address of the word in the read registers
    // is counted here rather than carried along with each slot
    always_ff @(posedge gated_clk) begin
        if (pass_start) begin
            read_address <= FIRST_POSITION - 12'd2;
        end else if (entry_valid[0]) begin
            read_address <= read_address + 12'd1;
        end
    end

    // Slot word, the other lane's edge carriers before the first and after the last address.
    // The two slots before address 0 count as addresses 4,094 and 4,095.

    logic [63:0] rx_word;
    logic [63:0] weight_word;
    logic        slot_bank;
    logic [7:0]  slot_decision;
    logic [23:0] slot_slope;
    logic        slot_phantom;
    logic        slot_edge;

    assign slot_bank = (BANKS == 2) ? read_address[11] : 1'b0;
    assign rx_word = rx_read_q[buffer][slot_bank];
    assign weight_word = weight_read_q[slot_bank];
    assign slot_phantom = read_address >= 12'(WORDS);
    assign slot_edge = slot_phantom && ((HAS_LOWER && read_address[11]) || (HAS_UPPER && !read_address[11]));

    always_comb begin
        slot_decision = rx_word[8] ? rx_word[7:0] : 8'b0;
        slot_slope = weight_word[35:12];
        if (slot_phantom) begin
            slot_slope = '0;
            slot_decision = '0;
            if (slot_edge) begin
                slot_slope = edge_slope[read_address[0]];
                slot_decision = read_address[0] ? edge_snapshot[7:0] : edge_snapshot[15:8];
            end
        end
    end

    // Slot entry. A carrier's leakage C2 x S x a with its previous-pass decision is the same
    // wherever it is a neighbour, so it is formed once here, the real part in the first cycle of
    // the slot and the imaginary part in the second. C1 is exactly 2 x C2, so the terms of k+1
    // and k-1 shift right by 10 instead of 11.

    logic               slot_first;
    logic signed [3:0]  factor_real;
    logic signed [3:0]  factor_imag;
    logic signed [15:0] slope_real_product;
    logic signed [15:0] slope_imag_product;
    logic signed [16:0] product;
    logic signed [16:0] entry_product;
    logic signed [27:0] scaled;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            entry_valid[0] <= 1'b0;
            entry_valid[1] <= 1'b0;
            entry_carrier[0] <= 1'b0;
            entry_carrier[1] <= 1'b0;
        end else begin
            entry_valid[0] <= slot_valid[2];
            entry_valid[1] <= entry_valid[0];
            entry_carrier[0] <= slot_valid[2] && read_address >= 12'd2 && read_address < 12'd4094;
            entry_carrier[1] <= entry_carrier[0];
        end
    end

    // Sr ar - Si ai in the first cycle, Sr ai + Si ar in the second
    assign slot_first = slot_valid[2];
    assign factor_real = slot_first ? slot_decision[7:4] : slot_decision[3:0];
    assign factor_imag = slot_first ? slot_decision[3:0] : slot_decision[7:4];
    assign slope_real_product = 16'($signed(slot_slope[23:12]) * factor_real);
    assign slope_imag_product = 16'($signed(slot_slope[11:0]) * factor_imag);

    // The first cycle subtracts, as an inverted term and a carry
    assign product = 17'(slope_real_product) + (17'(slope_imag_product) ^ {17{slot_first}}) + 17'(slot_first);

    always_ff @(posedge gated_clk) begin
        entry_product <= product;
    end

    assign scaled = 28'(entry_product * $signed(C2));

    // Neighbour window, index 0 is the carrier two ahead of the one being formed. It loads from the
    // read registers in the second cycle of the slot. Of the scaled leakage only bits 27 to 10 are
    // kept, which is all that the terms of k-1, k+1 and k+2 use.

    logic signed [17:0] window_leak_real [4];
    logic signed [17:0] window_leak_imag_newest;
    logic signed [17:0] window_leak_imag [1:3];
    logic [23:0]        window_slope [5];
    logic [47:0]        window_y [3];
    logic [27:0]        window_weight [3];
    logic [11:0]        window_state [3];
    logic               window_load;
    logic               window_imag_load;
    logic               window_clk;
    logic               window_imag_clk;

    assign window_load = pass_start || entry_valid[0];
    assign window_imag_load = pass_start || entry_valid[1];

    ceq_clock_gate u_gate_window (
        .clk       (clk),
        .enable    (lane_open & (window_load | ~reset_n)),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    ceq_clock_gate u_gate_window_imag (
        .clk       (clk),
        .enable    (lane_open & (window_imag_load | ~reset_n)),
        .scan_en   (scan_en),
        .gated_clk (window_imag_clk)
    );

    always_ff @(posedge window_clk) begin
        if (window_load) begin
            if (pass_start) begin
                edge_snapshot <= (pass_number == 2'd0) ? 16'b0 : edge_decision_q;
                for (int i = 0; i < 4; i++) begin
                    window_leak_real[i] <= '0;
                end
                for (int i = 1; i < 4; i++) begin
                    window_leak_imag[i] <= '0;
                end
                for (int i = 0; i < 5; i++) begin
                    window_slope[i] <= '0;
                end
            end else begin
                window_leak_real[0] <= scaled[27:10];
                window_slope[0] <= slot_slope;
                window_y[0] <= rx_word[63:16];
                window_weight[0] <= weight_word[63:36];
                window_state[0] <= weight_word[11:0];
                window_leak_imag[1] <= window_leak_imag_newest;
                for (int i = 1; i < 4; i++) begin
                    window_leak_real[i] <= window_leak_real[i-1];
                end
                for (int i = 2; i < 4; i++) begin
                    window_leak_imag[i] <= window_leak_imag[i-1];
                end
                for (int i = 1; i < 5; i++) begin
                    window_slope[i] <= window_slope[i-1];
                end
                for (int i = 1; i < 3; i++) begin
                    window_y[i] <= window_y[i-1];
                    window_weight[i] <= window_weight[i-1];
                    window_state[i] <= window_state[i-1];
                end
            end
        end
    end

    // The imaginary leakage of a slot arrives one cycle after the rest of its window entry. It is a
    // register apart from the rest of the window, since synthesis cannot map an array whose words load
    // on different clocks.
    always_ff @(posedge window_imag_clk) begin
        if (window_imag_load) begin
            window_leak_imag_newest <= pass_start ? 18'sd0 : scaled[27:10];
        end
    end

    // Carrier stages

    logic stage [5:13];

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            for (int n = 5; n <= 13; n++) begin
                stage[n] <= 1'b0;
            end
        end else begin
            stage[5] <= entry_carrier[1];
            for (int n = 6; n <= 13; n++) begin
                stage[n] <= stage[n-1];
            end
        end
    end

    // Stages 4 and 5, Y' = Y less the leakage of k+2, k+1 and k-1, imaginary part first.
    // The terms of k+1 and k+2 leak with -j and the term of k-1 with +j. The window holds the
    // leakage already shifted by 10, and (x >>> 10) >>> 1 is exactly x >>> 11.

    logic signed [18:0] leak_far;
    logic signed [18:0] leak_next;
    logic signed [18:0] leak_previous;
    logic signed [24:0] leak_sum;
    logic signed [24:0] y_prime;
    logic signed [24:0] y_prime_q;
    logic signed [24:0] y_prime_imag_q;

    always_comb begin
        if (stage[5]) begin
            leak_far = 19'(window_leak_imag_newest >>> 1);
            leak_next = 19'(window_leak_imag[1]);
            leak_previous = 19'(window_leak_imag[3]);
        end else begin
            leak_far = 19'(window_leak_real[0] >>> 1);
            leak_next = 19'(window_leak_real[1]);
            leak_previous = 19'(window_leak_real[3]);
        end
        leak_sum = 25'(leak_far) + 25'(leak_next) - 25'(leak_previous);
        if (stage[5]) begin
            y_prime = 25'($signed(window_y[2][47:24])) - leak_sum;
        end else begin
            y_prime = 25'($signed(window_y[2][23:0])) + leak_sum;
        end
    end

    // Carrier fields, copied every second stage
    logic [27:0] weight_5;
    logic [11:0] state_5;
    logic [23:0] back_slope_5;
    logic [27:0] weight_7;
    logic [11:0] state_7;
    logic [23:0] back_slope_7;
    logic [27:0] weight_9;
    logic [11:0] state_9;
    logic [11:0] state_11;

    logic        stage5_clk;
    logic        stage7_clk;

    ceq_clock_gate u_gate_stage5 (
        .clk       (clk),
        .enable    (lane_open & (stage[5] | ~reset_n)),
        .scan_en   (scan_en),
        .gated_clk (stage5_clk)
    );

    ceq_clock_gate u_gate_stage7 (
        .clk       (clk),
        .enable    (lane_open & (stage[7] | ~reset_n)),
        .scan_en   (scan_en),
        .gated_clk (stage7_clk)
    );

    always_ff @(posedge stage5_clk) begin
        if (stage[5]) begin
            weight_5 <= window_weight[2];
            state_5 <= window_state[2];
            back_slope_5 <= window_slope[4];
        end
    end

    always_ff @(posedge stage7_clk) begin
        if (stage[7]) begin
            weight_7 <= weight_5;
            state_7 <= state_5;
            back_slope_7 <= back_slope_5;
        end
    end

    // Stages 9 and 11 stay on the lane clock. They feed the loop, and a gate of their own would
    // launch them later than the loop's registers.
    always_ff @(posedge gated_clk) begin
        y_prime_q <= y_prime;
        y_prime_imag_q <= y_prime_q;
        if (stage[9]) begin
            weight_9 <= weight_7;
            state_9 <= state_7;
        end
        if (stage[11]) begin
            state_11 <= state_9;
        end
    end

    // Every pass takes its carriers through the loop in address order from 0, so their addresses
    // are counted: the parity of the carrier in stage 10 and the address of the one in stage 13
    logic loop_parity;

    always_ff @(posedge gated_clk) begin
        if (pass_start) begin
            loop_parity <= 1'b0;
            h_address <= '0;
        end else begin
            loop_parity <= loop_parity ^ stage[10];
            if (h_valid) begin
                h_address <= h_address + 12'd1;
            end
        end
    end

    // Stage 6, operands of W x Y' as three products
    //   k1 = Y'i (Wi + Wq),  k2 = Wi (Y'q - Y'i),  k3 = Wq (Y'i + Y'q),  real k1 - k3,  imaginary k1 + k2

    logic signed [13:0] weight_real_5;
    logic signed [13:0] weight_imag_5;
    logic signed [24:0] sum_y_real;
    logic signed [14:0] weight_sum;
    logic signed [25:0] y_difference;
    logic signed [25:0] y_sum;
    logic signed [25:0] y_sum_7;
    logic [11:0]        y_difference_low_7;

    assign weight_real_5 = $signed(weight_5[27:14]);
    assign weight_imag_5 = $signed(weight_5[13:0]);

    always_ff @(posedge gated_clk) begin
        sum_y_real <= y_prime_q;
        weight_sum <= 15'(weight_real_5) + 15'(weight_imag_5);
        y_difference <= 26'(y_prime_imag_q) - 26'(y_prime_q);
        y_sum <= 26'(y_prime_q) + 26'(y_prime_imag_q);
        y_sum_7 <= y_sum;
        y_difference_low_7 <= y_difference[11:0];
    end

    // Stages 7 and 8, the three products in halves, Y' operands split into a signed high and an unsigned low part

    logic signed [13:0] weight_real_7;
    logic signed [13:0] weight_imag_7;
    logic signed [14:0] multiplier_a;
    logic signed [13:0] multiplicand_a;
    logic signed [14:0] multiplier_b;
    logic signed [12:0] multiplicand_b;
    logic signed [13:0] multiplier_c;
    logic signed [13:0] multiplicand_c;
    logic signed [28:0] product_a;
    logic signed [28:0] product_b;
    logic signed [28:0] product_c;
    logic signed [28:0] product_a_q;
    logic signed [28:0] product_b_q;
    logic signed [28:0] product_c_q;
    logic signed [28:0] first_a;
    logic signed [28:0] first_b;
    logic signed [28:0] first_c;

    assign weight_real_7 = $signed(weight_7[27:14]);
    assign weight_imag_7 = $signed(weight_7[13:0]);

    always_comb begin
        if (stage[8]) begin
            multiplier_a = 15'(weight_imag_7);
            multiplicand_a = $signed(y_sum_7[25:12]);
            multiplier_b = 15'(weight_imag_7);
            multiplicand_b = $signed({1'b0, y_sum_7[11:0]});
            multiplier_c = weight_real_7;
            multiplicand_c = $signed({2'b0, y_difference_low_7});
        end else begin
            multiplier_a = weight_sum;
            multiplicand_a = 14'($signed(sum_y_real[24:12]));
            multiplier_b = weight_sum;
            multiplicand_b = $signed({1'b0, sum_y_real[11:0]});
            multiplier_c = weight_real_5;
            multiplicand_c = $signed(y_difference[25:12]);
        end
        product_a = 29'(multiplier_a * multiplicand_a);
        product_b = 29'(multiplier_b * multiplicand_b);
        product_c = 29'(multiplier_c * multiplicand_c);
    end

    always_ff @(posedge gated_clk) begin
        product_a_q <= product_a;
        product_b_q <= product_b;
        product_c_q <= product_c;
        first_a <= product_a_q;
        first_b <= product_b_q;
        first_c <= product_c_q;
    end

    // Stages 9 and 10, W x Y', imaginary part first

    logic signed [40:0] k1;
    logic signed [40:0] k1_q;
    logic signed [28:0] k3_high_q;
    logic signed [28:0] k3_low_q;
    logic signed [40:0] wy_sum;
    logic signed [40:0] wy_sum_q;
    logic signed [40:0] wy_imag_q;
    logic signed [40:0] wy_imag_11;

    assign k1 = (41'(first_a) <<< 12) + 41'(first_b);

    always_comb begin
        if (stage[10]) begin
            wy_sum = k1_q - ((41'(k3_high_q) <<< 12) + 41'(k3_low_q));
        end else begin
            wy_sum = k1 + ((41'(first_c) <<< 12) + 41'(product_c_q));
        end
    end

    always_ff @(posedge gated_clk) begin
        k1_q <= k1;
        k3_high_q <= product_a_q;
        k3_low_q <= product_b_q;
        wy_sum_q <= wy_sum;
        wy_imag_q <= wy_sum_q;
        wy_imag_11 <= wy_imag_q;
    end

    // Stages 7 to 9, multiples 1, 3, 5 and 7 of C2 x S of k-2 for the loop, real part first

    logic signed [11:0] back_operand;
    logic signed [23:0] back_scaled;
    logic signed [23:0] back_scaled_q;
    logic signed [26:0] multiple [4];
    logic signed [26:0] multiple_q [4];
    logic signed [26:0] multiple_real [4];
    logic signed [26:0] multiple_imag [4];

    assign back_operand = stage[8] ? $signed(back_slope_7[11:0]) : $signed(back_slope_5[23:12]);
    assign back_scaled = 24'(back_operand * $signed(C2));

    always_comb begin
        multiple[0] = 27'(back_scaled_q);
        multiple[1] = 27'(back_scaled_q) + (27'(back_scaled_q) <<< 1);
        multiple[2] = 27'(back_scaled_q) + (27'(back_scaled_q) <<< 2);
        multiple[3] = (27'(back_scaled_q) <<< 3) - 27'(back_scaled_q);
    end

    always_ff @(posedge gated_clk) begin
        back_scaled_q <= back_scaled;
        multiple_q <= multiple;
        multiple_real <= multiple_q;
    end

    assign multiple_imag = multiple_q;

    // Decisions of the current pass, one register per address parity

    // Held as sign and level of each component, so that loop stage 1 needs no decoding
    logic [5:0] loop_decision [2];
    logic       loop_decision_valid [2];

    function automatic logic [2:0] sign_level(input logic [3:0] decision);
        return {decision[3], decision[3] ? ~decision[2:1] : decision[2:1]};
    endfunction

    // Loop stage 1 (stage 10), leakage of k-2 from this pass's decision

    logic [1:0]         index_real;
    logic [1:0]         index_imag;
    logic               sign_real;
    logic               sign_imag;
    logic               term_valid;
    logic signed [27:0] leak_sum_real;
    logic signed [27:0] leak_sum_imag;
    logic [5:0]         k2_decision;
    logic signed [16:0] leak_real;
    logic signed [16:0] leak_imag;

    assign k2_decision = loop_decision[loop_parity];
    assign term_valid = loop_decision_valid[loop_parity];
    assign {sign_real, index_real, sign_imag, index_imag} = k2_decision;

    // A negative decision inverts its multiple and adds the missing one as a carry
    always_comb begin
        leak_sum_real = (28'(multiple_real[index_real]) ^ {28{sign_real}})
                      + (28'(multiple_imag[index_imag]) ^ {28{~sign_imag}})
                      + {27'b0, sign_real} + {27'b0, ~sign_imag};
        leak_sum_imag = (28'(multiple_real[index_imag]) ^ {28{sign_imag}})
                      + (28'(multiple_imag[index_real]) ^ {28{sign_real}})
                      + {27'b0, sign_imag} + {27'b0, sign_real};
        if (!term_valid) begin
            leak_sum_real = '0;
            leak_sum_imag = '0;
        end
    end

    always_ff @(posedge gated_clk) begin
        leak_real <= 17'(leak_sum_real >>> 11);
        leak_imag <= 17'(leak_sum_imag >>> 11);
    end

    // Loop stage 2 (stage 11), W times the k-2 leakage, each leakage split into a signed high and
    // an unsigned low byte so that the multipliers stay short and stage 3 adds the halves

    logic signed [13:0] loop_weight_real;
    logic signed [13:0] loop_weight_imag;
    logic signed [8:0]  leak_real_low;
    logic signed [8:0]  leak_imag_low;
    logic signed [22:0] real_by_leak_imag [2];
    logic signed [22:0] imag_by_leak_real [2];
    logic signed [22:0] real_by_leak_real [2];
    logic signed [22:0] imag_by_leak_imag [2];
    logic signed [40:0] wy_real_12;
    logic [5:0]         state_half;
    logic [20:0]        level_part;
    logic [26:0]        level_state;

    assign loop_weight_real = $signed(weight_9[27:14]);
    assign loop_weight_imag = $signed(weight_9[13:0]);
    assign leak_real_low = $signed({1'b0, leak_real[7:0]});
    assign leak_imag_low = $signed({1'b0, leak_imag[7:0]});

    // Threshold product LEVEL x b in two halves of b, the high one in stage 10
    assign state_half = stage[10] ? state_9[11:6] : state_9[5:0];
    assign level_part = level_q * state_half;

    always_ff @(posedge gated_clk) begin
        real_by_leak_imag[1] <= 23'(loop_weight_real * $signed(leak_imag[16:8]));
        real_by_leak_imag[0] <= 23'(loop_weight_real * leak_imag_low);
        imag_by_leak_real[1] <= 23'(loop_weight_imag * $signed(leak_real[16:8]));
        imag_by_leak_real[0] <= 23'(loop_weight_imag * leak_real_low);
        real_by_leak_real[1] <= 23'(loop_weight_real * $signed(leak_real[16:8]));
        real_by_leak_real[0] <= 23'(loop_weight_real * leak_real_low);
        imag_by_leak_imag[1] <= 23'(loop_weight_imag * $signed(leak_imag[16:8]));
        imag_by_leak_imag[0] <= 23'(loop_weight_imag * leak_imag_low);
        wy_real_12 <= wy_sum_q;
        level_state <= ((stage[11] ? level_state : 27'b0) << 6) + 27'(level_part);
    end

    // Loop stage 3 (stage 12), equalized value and slicer thresholds

    function automatic logic signed [15:0] saturate16(input logic signed [40:0] value);
        logic signed [24:0] shifted;
        shifted = 25'(value >>> 16);
        if (shifted > 25'sd32767) begin
            return 16'sd32767;
        end
        if (shifted < -25'sd32768) begin
            return -16'sd32768;
        end
        return 16'(shifted);
    endfunction

    // The k-2 term enters Z as (+Tq, -Ti), hence these signs
    logic signed [40:0] sum_real;
    logic signed [40:0] sum_imag;

    assign sum_real = wy_real_12
                    + (41'(real_by_leak_imag[1]) <<< 8) + 41'(real_by_leak_imag[0])
                    + (41'(imag_by_leak_real[1]) <<< 8) + 41'(imag_by_leak_real[0]);
    assign sum_imag = wy_imag_11
                    - (41'(real_by_leak_real[1]) <<< 8) - 41'(real_by_leak_real[0])
                    + (41'(imag_by_leak_imag[1]) <<< 8) + 41'(imag_by_leak_imag[0]);

    logic signed [15:0] h_real;
    logic signed [15:0] h_imag;
    logic [17:0]        h_threshold [3];

    always_ff @(posedge gated_clk) begin
        h_real <= saturate16(sum_real);
        h_imag <= saturate16(sum_imag);
        h_threshold[0] <= 18'((30'(level_state) << 1) >> 12);
        h_threshold[1] <= 18'((30'(level_state) << 2) >> 12);
        h_threshold[2] <= 18'(((30'(level_state) << 2) + (30'(level_state) << 1)) >> 12);
    end

    assign h_valid = stage[13];

    // Loop stage 4, slicer

    logic [1:0]  count_limit;
    logic [16:0] magnitude_real;
    logic [16:0] magnitude_imag;
    logic [1:0]  count_real;
    logic [1:0]  count_imag;

    always_comb begin
        case (modulation_q)
            3'd2: count_limit = 2'd1;
            3'd3: count_limit = 2'd2;
            3'd4: count_limit = 2'd3;
            default: count_limit = 2'd0;
        endcase
    end

    function automatic logic [1:0] level_count(input logic [16:0] magnitude, input logic [17:0] threshold [3], input logic [1:0] limit);
        logic [1:0] count;
        count = 2'(magnitude >= threshold[0]) + 2'(magnitude >= threshold[1]) + 2'(magnitude >= threshold[2]);
        return (count > limit) ? limit : count;
    endfunction

    assign magnitude_real = h_real[15] ? 17'(-$signed({h_real[15], h_real})) : {1'b0, h_real};
    assign magnitude_imag = h_imag[15] ? 17'(-$signed({h_imag[15], h_imag})) : {1'b0, h_imag};
    assign count_real = level_count(magnitude_real, h_threshold, count_limit);
    assign count_imag = level_count(magnitude_imag, h_threshold, count_limit);

    // Level 5 on both components is not a 32QAM point, so the smaller component drops to 3
    logic [1:0] level_real;
    logic [1:0] level_imag;

    always_comb begin
        level_real = count_real;
        level_imag = count_imag;
        if (modulation_q == 3'd3 && count_real == 2'd2 && count_imag == 2'd2) begin
            if (magnitude_real >= magnitude_imag) begin
                level_imag = 2'd1;
            end else begin
                level_real = 2'd1;
            end
        end
        decision_real = h_real[15] ? ~{1'b0, level_real, 1'b0} : {1'b0, level_real, 1'b1};
        decision_imag = h_imag[15] ? ~{1'b0, level_imag, 1'b0} : {1'b0, level_imag, 1'b1};
    end

    always_ff @(posedge gated_clk) begin
        if (pass_start) begin
            loop_decision_valid[0] <= HAS_LOWER && pass_number != 2'd0;
            loop_decision_valid[1] <= HAS_LOWER && pass_number != 2'd0;
            loop_decision[0] <= {sign_level(edge_decision_q[15:12]), sign_level(edge_decision_q[11:8])};
            loop_decision[1] <= {sign_level(edge_decision_q[7:4]), sign_level(edge_decision_q[3:0])};
        end else if (h_valid) begin
            loop_decision_valid[h_address[0]] <= 1'b1;
            loop_decision[h_address[0]] <= {h_real[15], level_real, h_imag[15], level_imag};
        end
    end

    // Decision write back, one cycle later so that it falls between two reads

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            write_back <= 1'b0;
        end else begin
            write_back <= h_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        write_back_address <= h_address;
        write_back_decision <= {decision_real, decision_imag};
    end

    // Edge decisions for the other lane, first register stage

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            edge_decision_out <= '0;
        end else if (h_valid && early_pass && 12'(h_address + FIRST_CARRIER) == EDGE_LOW) begin
            edge_decision_out[15:8] <= {decision_real, decision_imag};
        end else if (h_valid && early_pass && 12'(h_address + FIRST_CARRIER) == EDGE_LOW + 12'd1) begin
            edge_decision_out[7:0] <= {decision_real, decision_imag};
        end
    end

    // Symbols of the output pass

    function automatic logic [11:0] saturate12(input logic signed [15:0] value);
        if (value > 16'sd2047) begin
            return 12'h7FF;
        end
        if (value < -16'sd2048) begin
            return 12'h800;
        end
        return value[11:0];
    endfunction

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            symbol_valid <= 1'b0;
        end else begin
            symbol_valid <= h_valid && output_pass;
        end
    end

    always_ff @(posedge gated_clk) begin
        symbol_data <= {saturate12(h_real), saturate12(h_imag)};
        symbol_csi <= state_11;
        symbol_last <= 12'(h_address + FIRST_CARRIER) == 12'd3779;
    end

    // Activity

    logic pipeline_valid;
    logic memory_active;

    always_comb begin
        pipeline_valid = slot_valid[0] | slot_valid[1] | slot_valid[2] | entry_valid[0] | entry_valid[1] | write_back;
        for (int n = 5; n <= 13; n++) begin
            pipeline_valid = pipeline_valid | stage[n];
        end
    end
    assign memory_active = (|rx_select[0]) | (|rx_select[1]) | (|weight_select);
    assign pass_busy = issuing | pipeline_valid;
    // The gate also opens while the copy of the other lane's edge decisions is stale, and in the
    // cycle after a write-back of the output pass, as when that write-back selected the buffer. The
    // slot phase toggles on every lane clock edge, so without that edge every later pass would issue
    // one cycle off.
    assign lane_active = pass_start | issuing | pipeline_valid | memory_active | write_back_skipped | body_write
                       | weight_write | symbol_valid | (edge_decision_in != edge_decision_q);

endmodule
