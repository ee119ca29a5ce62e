// Scan shift through all eight chains of the gate-level netlist
`timescale 1ns/1ps

module ceq_scan_tb;

    localparam int CHAINS = 8;

    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    int length [CHAINS];
    bit invert [CHAINS];
    int longest = 0;
    int alternating_cycles;
    int total_cycles;
    int errors = 0;
    int mismatches [CHAINS];
    int last_one [CHAINS];
    int measured [CHAINS];

    ceq_top dut (
        .clk (clk), .rst_n (1'b1),
        .sync_valid (1'b0), .sync_sof (1'b0), .sync_i (10'd0), .sync_q (10'd0),
        .tap_ready (1'b1),
        .dft_valid (1'b0), .dft_data (48'd0), .dft_kind (2'd0), .dft_last (1'b0),
        .sym_ready (1'b1),
        .aclk (aclk), .aresetn (1'b1),
        .s_axi_awvalid (1'b0), .s_axi_awaddr (12'd0), .s_axi_awprot (3'd0),
        .s_axi_wvalid (1'b0), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
        .s_axi_bready (1'b1),
        .s_axi_arvalid (1'b0), .s_axi_araddr (12'd0), .s_axi_arprot (3'd0),
        .s_axi_rready (1'b1),
        .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    // Alternating bits, phase by chain, then a single one at an offset by chain
    function automatic bit pattern(int chain, int cycle);
        if (cycle < alternating_cycles)
            return 1'((cycle + chain) % 2);
        return cycle == alternating_cycles + 4 + 3 * chain;
    endfunction

    initial begin
        for (int i = 0; i < CHAINS; i++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", i), value))
                $fatal(1, "SCAN-SIM cannot run without +length%0d", i);
            length[i] = value;
            invert[i] = 1'b0;
            if ($value$plusargs($sformatf("invert%0d=%%d", i), value))
                invert[i] = value != 0;
            if (length[i] > longest)
                longest = length[i];
            mismatches[i] = 0;
            last_one[i] = -1;
        end
        alternating_cycles = longest + 8;
        total_cycles = 2 * longest + 40;

        // Shift, sampling each output just before the next rising edge
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            #1;
            for (int i = 0; i < CHAINS; i++)
                scan_in[i] = pattern(i, cycle);
            #18;
            for (int i = 0; i < CHAINS; i++) begin
                int offset;
                bit expected;
                offset = cycle - length[i];
                if (offset < 0)
                    continue;
                expected = pattern(i, offset) ^ invert[i];
                if (scan_out[i] !== invert[i])
                    last_one[i] = cycle;
                if (scan_out[i] !== expected) begin
                    if (mismatches[i] < 3)
                        $display("SCAN-SIM chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
                    mismatches[i]++;
                end
            end
            #1;
            clk = 1'b1;
            aclk = 1'b1;
            #20;
            clk = 1'b0;
            aclk = 1'b0;
        end

        // Verdict by chain
        // The single one is the last bit that differs from the idle level, so its arrival gives the length.
        for (int i = 0; i < CHAINS; i++) begin
            measured[i] = last_one[i] < 0 ? -1 : last_one[i] - (alternating_cycles + 4 + 3 * i);
            if (measured[i] < 0)
                $display("SCAN-SIM chain %0d: traced length %0d, single one not seen, %0d mismatches", i, length[i], mismatches[i]);
            else
                $display("SCAN-SIM chain %0d: traced length %0d, measured %0d, %0d mismatches", i, length[i], measured[i], mismatches[i]);
            if (mismatches[i] != 0 || measured[i] != length[i])
                errors++;
        end
        if (errors == 0)
            $display("SCAN-SIM PASS %0d chains, %0d shift cycles", CHAINS, total_cycles);
        else
            $display("SCAN-SIM FAIL %0d of %0d chains", errors, CHAINS);
        $finish;
    end

endmodule
