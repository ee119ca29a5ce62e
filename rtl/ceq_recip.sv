// Reciprocal R = floor(2^31 / Dn) of a normalized divisor by restoring division over nine stages.
// Each stage takes two quotient bits, and the second step is computed for both outcomes of the
// first (4r - 3D and 4r - D next to 2r - D), so a stage costs one subtraction and two mux levels.

module ceq_recip (
    input  logic        clk,
    input  logic [15:0] divisor,
    output logic [16:0] quotient
);

    localparam int STAGES = 9;

    logic [15:0] remainder [STAGES];
    logic [16:0] partial [STAGES];
    logic [15:0] divisor_stage [STAGES];
    logic [17:0] divisor_triple [STAGES];

    // First stage, from the constant remainder 2^14 of a divisor of at least 2^15.
    // Quotient bit 16 is set only for 2^15, and bit 15 is then clear.
    always_ff @(posedge clk) begin
        if (divisor == 16'h8000) begin
            remainder[1] <= '0;
            partial[1] <= 17'b10;
        end else begin
            remainder[1] <= 16'(17'h10000 - {1'b0, divisor});
            partial[1] <= 17'b01;
        end
        divisor_stage[1] <= divisor;
        divisor_triple[1] <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
    end

    // Stages of two steps
    for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
        logic signed [19:0] once;
        logic signed [19:0] twice_low;
        logic signed [19:0] twice_high;
        logic               first_bit;
        logic               second_bit;
        logic [15:0]        next_remainder;

        assign once = $signed({2'b0, remainder[stage], 1'b0}) - $signed({4'b0, divisor_stage[stage]});
        assign twice_high = $signed({2'b0, remainder[stage], 2'b0}) - $signed({2'b0, divisor_triple[stage]});
        assign twice_low = $signed({2'b0, remainder[stage], 2'b0}) - $signed({4'b0, divisor_stage[stage]});
        assign first_bit = !once[19];
        assign second_bit = first_bit ? !twice_high[19] : !twice_low[19];

        always_comb begin
            case ({first_bit, second_bit})
                2'b11: next_remainder = 16'(twice_high);
                2'b10: next_remainder = 16'(once <<< 1);
                2'b01: next_remainder = 16'(twice_low);
                default: next_remainder = {remainder[stage][13:0], 2'b0};
            endcase
        end

        always_ff @(posedge clk) begin
            remainder[stage+1] <= next_remainder;
            partial[stage+1] <= {partial[stage][14:0], first_bit, second_bit};
            divisor_stage[stage+1] <= divisor_stage[stage];
            divisor_triple[stage+1] <= divisor_triple[stage];
        end
    end

    // Last stage, one step for quotient bit 0
    logic signed [19:0] last_step;

    assign last_step = $signed({2'b0, remainder[STAGES-1], 1'b0}) - $signed({4'b0, divisor_stage[STAGES-1]});

    always_ff @(posedge clk) begin
        quotient <= {partial[STAGES-1][15:0], !last_step[19]};
    end

endmodule
