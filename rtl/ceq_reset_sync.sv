// Two-flop reset synchronizer, transparent in test mode

module ceq_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic reset_in_n,
    output logic reset_n
);

    logic first_stage;
    logic second_stage;

    // Assertion is synchronized as well, because flops read by the other domain must change only on a clock edge
    always_ff @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    assign reset_n = test_mode ? reset_in_n : second_stage;

endmodule
