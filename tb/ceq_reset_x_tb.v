// Four-state reset check: no control output is unknown after both resets
`timescale 1ns/1ps

module ceq_reset_x_tb;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg rst_n = 1'b0;
    reg aresetn = 1'b0;
    integer errors = 0;
    integer cycle;
    reg skip_reset;

    wire sync_ready;
    wire tap_valid;
    wire [31:0] tap_data;
    wire tap_kind;
    wire tap_last;
    wire dft_ready;
    wire sym_valid;
    wire [23:0] sym_data;
    wire [11:0] sym_csi;
    wire sym_last;
    wire s_axi_awready;
    wire s_axi_wready;
    wire s_axi_bvalid;
    wire [1:0] s_axi_bresp;
    wire s_axi_arready;
    wire s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire [7:0] scan_out;

    always #5.5555 clk = ~clk;

    // aclk rises on every second clk rising edge
    always @(posedge clk) aclk <= ~aclk;

    ceq_top dut (
        .clk (clk), .rst_n (rst_n),
        .sync_valid (1'b0), .sync_ready (sync_ready), .sync_sof (1'b0), .sync_i (10'd0), .sync_q (10'd0),
        .tap_valid (tap_valid), .tap_ready (1'b1), .tap_data (tap_data), .tap_kind (tap_kind), .tap_last (tap_last),
        .dft_valid (1'b0), .dft_ready (dft_ready), .dft_data (48'd0), .dft_kind (2'd0), .dft_last (1'b0),
        .sym_valid (sym_valid), .sym_ready (1'b1), .sym_data (sym_data), .sym_csi (sym_csi), .sym_last (sym_last),
        .aclk (aclk), .aresetn (aresetn),
        .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready), .s_axi_awaddr (12'd0), .s_axi_awprot (3'd0),
        .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
        .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
        .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready), .s_axi_araddr (12'd0), .s_axi_arprot (3'd0),
        .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
    );

    task check_known(input [8*16-1:0] name, input value);
        if (value !== 1'b0 && value !== 1'b1) begin
            $display("RESET-X unknown %0s at cycle %0d", name, cycle);
            errors = errors + 1;
        end
    endtask

    task check_controls;
        begin
            check_known("sync_ready", sync_ready);
            check_known("tap_valid", tap_valid);
            check_known("tap_kind", tap_kind);
            check_known("tap_last", tap_last);
            check_known("dft_ready", dft_ready);
            check_known("sym_valid", sym_valid);
            check_known("sym_last", sym_last);
            check_known("s_axi_awready", s_axi_awready);
            check_known("s_axi_wready", s_axi_wready);
            check_known("s_axi_bvalid", s_axi_bvalid);
            check_known("s_axi_bresp1", s_axi_bresp[1]);
            check_known("s_axi_bresp0", s_axi_bresp[0]);
            check_known("s_axi_arready", s_axi_arready);
            check_known("s_axi_rvalid", s_axi_rvalid);
            check_known("s_axi_rresp1", s_axi_rresp[1]);
            check_known("s_axi_rresp0", s_axi_rresp[0]);
        end
    endtask

    initial begin
        skip_reset = $test$plusargs("skip_reset");
        if (skip_reset) begin
            rst_n = 1'b1;
            aresetn = 1'b1;
        end

        // Both resets for eight aclk cycles
        for (cycle = 0; cycle < 16; cycle = cycle + 1)
            @(posedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;

        // Outputs must be known from the release on
        for (cycle = 16; cycle < 48; cycle = cycle + 1) begin
            @(negedge clk);
            check_controls;
        end

        if (sync_ready !== 1'b1 || dft_ready !== 1'b1 || s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1) begin
            $display("RESET-X ready outputs not high after reset");
            errors = errors + 1;
        end

        if (errors == 0)
            $display("RESET-X PASS");
        else
            $display("RESET-X FAIL %0d unknown or wrong control outputs", errors);
        $finish;
    end

endmodule
