// Reciprocal R = floor(2^31 / Dn) of a normalized divisor by restoring division over five stages.
// A radix-4 step computes its second quotient bit for both outcomes of the first (4r - 3D and 4r - D
// next to 2r - D), so it costs one subtraction and two mux levels. The first stage sets bits 16 and
// 15, the next three take two steps each, and the last takes one step and the comparison for bit 0.
// The last stage has no register of its own. The quotient is valid four cycles after the divisor, and
// the band builder registers it along with its choice of R or L.

module ceq_recip (
    input  logic        clk,
    input  logic [15:0] divisor,
    output logic [16:0] quotient
);

    localparam int STAGES = 5;

    // Two quotient bits and the next remainder
    function automatic logic [17:0] step(input logic [15:0] current, input logic [15:0] stage_divisor,
                                         input logic [17:0] stage_triple);
        logic signed [19:0] once;
        logic signed [19:0] twice_low;
        logic signed [19:0] twice_high;
        logic               first_bit;
        logic               second_bit;
        logic [15:0]        next_remainder;

        once = $signed({2'b0, current, 1'b0}) - $signed({4'b0, stage_divisor});
        twice_high = $signed({2'b0, current, 2'b0}) - $signed({2'b0, stage_triple});
        twice_low = $signed({2'b0, current, 2'b0}) - $signed({4'b0, stage_divisor});
        first_bit = !once[19];
        second_bit = first_bit ? !twice_high[19] : !twice_low[19];

        case ({first_bit, second_bit})
            2'b11: next_remainder = 16'(twice_high);
            2'b10: next_remainder = 16'(once <<< 1);
            2'b01: next_remainder = 16'(twice_low);
            default: next_remainder = {current[13:0], 2'b0};
        endcase
        return {first_bit, second_bit, next_remainder};
    endfunction

    logic [15:0] remainder [STAGES];
    logic [13:0] partial [STAGES];
    logic [15:0] divisor_stage [STAGES];
    logic [17:0] divisor_triple [STAGES];

    // First stage, from the constant remainder 2^14 of a divisor of at least 2^15.
    // Quotient bit 16 is set only for 2^15, and bit 15 is then clear.
    always_ff @(posedge clk) begin
        if (divisor == 16'h8000) begin
            remainder[1] <= '0;
            partial[1] <= 14'b10;
        end else begin
            remainder[1] <= 16'(17'h10000 - {1'b0, divisor});
            partial[1] <= 14'b01;
        end
        divisor_stage[1] <= divisor;
        divisor_triple[1] <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
    end

    // Stages of two steps
    for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
        logic [17:0] high_step;
        logic [17:0] low_step;

        assign high_step = step(remainder[stage], divisor_stage[stage], divisor_triple[stage]);
        assign low_step = step(high_step[15:0], divisor_stage[stage], divisor_triple[stage]);

        always_ff @(posedge clk) begin
            remainder[stage+1] <= low_step[15:0];
            partial[stage+1] <= {partial[stage][9:0], high_step[17:16], low_step[17:16]};
            divisor_stage[stage+1] <= divisor_stage[stage];
            divisor_triple[stage+1] <= divisor_triple[stage];
        end
    end

    // Last stage, one step for bits 2 and 1 and a comparison for bit 0
    logic [17:0]        last_step;
    logic signed [18:0] last_compare;

    assign last_step = step(remainder[STAGES-1], divisor_stage[STAGES-1], divisor_triple[STAGES-1]);
    assign last_compare = $signed({2'b0, last_step[15:0], 1'b0}) - $signed({3'b0, divisor_stage[STAGES-1]});
    assign quotient = {partial[STAGES-1][13:0], last_step[17:16], !last_compare[18]};

endmodule
