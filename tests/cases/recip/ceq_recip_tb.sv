// Every normalized divisor through ceq_recip, in order and then in a scrambled order, one a cycle

module ceq_recip_tb;

    // The band builder's delay lines assume this latency, which the build passes in
    parameter int LATENCY = -1;

    localparam int DIVISORS = 32768;

    logic        clk = 1'b0;
    logic [15:0] divisor = 16'h8000;
    logic [16:0] quotient;

    ceq_recip u_recip (
        .clk      (clk),
        .divisor  (divisor),
        .quotient (quotient)
    );

    always #5 clk = ~clk;

    // The scrambled pass steps by an odd stride, so that neighbouring words differ in every stage
    function automatic logic [15:0] divisor_at(int index);
        int offset;
        offset = (index < DIVISORS) ? index : ((index - DIVISORS) * 12345 + 6789) % DIVISORS;
        return 16'(32768 + offset);
    endfunction

    int          checked = 0;
    int          wrong = 0;
    logic [16:0] expected;

    initial begin
        if (LATENCY < 1) begin
            $display("RECIP FAIL: no latency given");
            $finish;
        end
        for (int cycle = 0; cycle < 2 * DIVISORS + LATENCY; cycle++) begin
            divisor = (cycle < 2 * DIVISORS) ? divisor_at(cycle) : 16'hffff;
            @(posedge clk);
            #1;
            if (cycle >= LATENCY - 1 && cycle - (LATENCY - 1) < 2 * DIVISORS) begin
                expected = 17'((64'd1 << 31) / 64'(divisor_at(cycle - (LATENCY - 1))));
                checked++;
                if (quotient !== expected) begin
                    wrong++;
                    if (wrong <= 10) begin
                        $display("divisor %h: quotient %h, expected %h", divisor_at(cycle - (LATENCY - 1)),
                                 quotient, expected);
                    end
                end
            end
        end
        if (checked == 2 * DIVISORS && wrong == 0) begin
            $display("RECIP PASS: %0d divisors, each twice, latency %0d", DIVISORS, LATENCY);
        end else begin
            $display("RECIP FAIL: %0d of %0d quotients wrong", wrong, checked);
        end
        $finish;
    end

endmodule
