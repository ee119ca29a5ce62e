// Band builder. Each mean-response word gives the weight W and the channel state b of one carrier
// through |H|^2, normalization and a pipelined reciprocal, and each half-difference word gives the
// slope term S. Both kinds share one pipeline and its multipliers, so the weight RAM sees the words
// in the order they arrived, one write per cycle. The lane masks the fields by weight_kind.

module ceq_band (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        response_valid,
    input  logic        response_kind,
    input  logic [11:0] response_carrier,
    input  logic [47:0] response_data,
    input  logic [31:0] noise_var,
    input  logic [5:0]  weight_shift,
    input  logic [14:0] level,

    output logic        weight_write,
    output logic [11:0] weight_carrier,
    output logic [63:0] weight_data,
    output logic        weight_kind,
    output logic        band_busy
);

    localparam int RECIP_LATENCY = 4;
    localparam int RECIP_INDEX = 3 + RECIP_LATENCY;
    localparam int WRITE_INDEX = RECIP_INDEX + 3;

    logic gated_clk;
    logic band_active;

    // Clock gate

    ceq_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (band_active | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Word tags along the pipeline

    // Frame control numbers the words of every block from carrier 0 without gaps, so only the first
    // word is marked and the carrier is counted again at the write.
    logic        valid [WRITE_INDEX+1];
    logic        kind [WRITE_INDEX+1];
    logic        first [WRITE_INDEX+1];
    logic signed [23:0] operand_real [RECIP_INDEX+1];
    logic signed [23:0] operand_imag [RECIP_INDEX+1];

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            for (int i = 0; i < WRITE_INDEX + 1; i++) begin
                valid[i] <= 1'b0;
            end
        end else begin
            valid[0] <= response_valid;
            for (int i = 1; i < WRITE_INDEX + 1; i++) begin
                valid[i] <= valid[i-1];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        kind[0] <= response_kind;
        first[0] <= response_carrier == 12'd0;
        operand_real[0] <= $signed(response_data[47:24]);
        operand_imag[0] <= $signed(response_data[23:0]);
        for (int i = 1; i < WRITE_INDEX + 1; i++) begin
            kind[i] <= kind[i-1];
            first[i] <= first[i-1];
        end
        for (int i = 1; i < RECIP_INDEX + 1; i++) begin
            operand_real[i] <= operand_real[i-1];
            operand_imag[i] <= operand_imag[i-1];
        end
    end

    // Stage 1, partial squares with 12-bit halves

    // Square of a 12-bit half from its partial-product bits, each product x[i] x[j] taken once
    function automatic logic [23:0] square(input logic [11:0] value, input logic signed_value);
        logic [23:0] sum;

        sum = '0;
        for (int i = 0; i < 11; i++) begin
            sum = sum + (24'(value[i]) << (2 * i));
            for (int j = i + 1; j < 11; j++) begin
                sum = sum + (24'(value[i] & value[j]) << (i + j + 1));
            end
        end
        if (value[11]) begin
            if (signed_value) begin
                sum = sum + 24'h400000 - (24'(value[10:0]) << 12);
            end else begin
                sum = sum + 24'h400000 + (24'(value[10:0]) << 12);
            end
        end
        return sum;
    endfunction

    logic signed [11:0] real_high;
    logic [11:0]        real_low;
    logic signed [11:0] imag_high;
    logic [11:0]        imag_low;
    logic [23:0]        square_high;
    logic signed [24:0] square_cross;
    logic [24:0]        square_low;

    assign real_high = $signed(response_data[47:36]);
    assign real_low = response_data[35:24];
    assign imag_high = $signed(response_data[23:12]);
    assign imag_low = response_data[11:0];

    always_ff @(posedge gated_clk) begin
        square_high <= square(real_high, 1'b1) + square(imag_high, 1'b1);
        square_cross <= 25'(real_high * $signed({1'b0, real_low})) + 25'(imag_high * $signed({1'b0, imag_low}));
        square_low <= 25'(square(real_low, 1'b0)) + 25'(square(imag_low, 1'b0));
    end

    // Stage 2, P = Hi^2 + Hq^2

    logic [47:0] power;

    always_ff @(posedge gated_clk) begin
        power <= (48'(square_high) << 24) + (48'(square_cross) <<< 13) + 48'(square_low);
    end

    // Stage 3, D = P + NOISE_VAR

    logic [47:0] denominator;
    logic [47:0] power_3;

    always_ff @(posedge gated_clk) begin
        denominator <= power + {16'b0, noise_var};
        power_3 <= power;
    end

    // Stage 4, leading zeros of D, normalized Dn and Pn

    // D = 0 needs no flag, because P and H are then zero, and so are W and b whatever R is
    logic [5:0]  zeros;
    logic [47:0] denominator_shifted;
    logic [47:0] power_shifted;
    logic [15:0] normal_denominator;
    logic [15:0] normal_power;
    logic [5:0]  normal_zeros;

    always_comb begin
        zeros = 6'd48;
        for (int i = 0; i < 48; i++) begin
            if (denominator[i]) begin
                zeros = 6'(47 - i);
            end
        end
    end

    assign denominator_shifted = denominator << zeros;
    assign power_shifted = power_3 << zeros;

    always_ff @(posedge gated_clk) begin
        normal_denominator <= denominator_shifted[47:32];
        normal_power <= power_shifted[47:32];
        normal_zeros <= zeros;
    end

    // Reciprocal

    logic [16:0] reciprocal;
    logic [15:0] normal_power_delay [RECIP_LATENCY];
    logic [5:0]  zeros_delay [RECIP_LATENCY];

    ceq_recip u_recip (
        .clk      (gated_clk),
        .divisor  (normal_denominator),
        .quotient (reciprocal)
    );

    always_ff @(posedge gated_clk) begin
        normal_power_delay[0] <= normal_power;
        zeros_delay[0] <= normal_zeros;
        for (int i = 1; i < RECIP_LATENCY; i++) begin
            normal_power_delay[i] <= normal_power_delay[i-1];
            zeros_delay[i] <= zeros_delay[i-1];
        end
    end

    // Stage W0, R or L as the multiplier. This is the reciprocal's output register, and it keeps the
    // quotient from fanning out into the multipliers.

    logic [16:0]        multiplier_w0;
    logic signed [23:0] operand_real_w0;
    logic signed [24:0] operand_imag_w0;
    logic [15:0]        normal_power_w0;
    logic [5:0]         zeros_w0;

    // The half difference goes on as it is, the mean as H and -Hq for conj(H)
    always_ff @(posedge gated_clk) begin
        multiplier_w0 <= kind[RECIP_INDEX] ? {2'b0, level} : reciprocal;
        operand_real_w0 <= operand_real[RECIP_INDEX];
        operand_imag_w0 <= kind[RECIP_INDEX] ? 25'(operand_imag[RECIP_INDEX]) : -25'(operand_imag[RECIP_INDEX]);
        normal_power_w0 <= normal_power_delay[RECIP_LATENCY-1];
        zeros_w0 <= zeros_delay[RECIP_LATENCY-1];
    end

    // Stage W1, the channel state product, and the operand times R or L in a signed high half and an
    // unsigned low half

    logic signed [17:0] multiplier;
    logic signed [29:0] real_part [2];
    logic signed [29:0] imag_part [2];
    logic [32:0]        state_full;
    logic [13:0]        state_part;
    logic [5:0]         zeros_w1;

    assign multiplier = $signed({1'b0, multiplier_w0});
    assign state_full = normal_power_w0 * multiplier_w0;

    always_ff @(posedge gated_clk) begin
        real_part[1] <= 30'($signed(operand_real_w0[23:12]) * multiplier);
        real_part[0] <= 30'($signed({1'b0, operand_real_w0[11:0]}) * multiplier);
        imag_part[1] <= 30'($signed(operand_imag_w0[24:12]) * multiplier);
        imag_part[0] <= 30'($signed({1'b0, operand_imag_w0[11:0]}) * multiplier);
        state_part <= state_full[32:19];
        zeros_w1 <= zeros_w0;
    end

    // Stage W2, full products, shift amount and the channel state

    // Every scaling is done as a right shift of the product times 2^14, by 14 + s for W and 14 + e for
    // S, limited to 0 to 54. A product has at most 41 bits, so 54 leaves only its sign, and 0 is a left
    // shift by 14, which already saturates every nonzero product.
    logic signed [40:0] real_product;
    logic signed [40:0] imag_product;
    logic [5:0]         shift_amount;
    logic [11:0]        channel_state;
    logic signed [7:0]  weight_amount;
    logic signed [7:0]  slope_amount;
    logic signed [7:0]  word_amount;

    assign weight_amount = 8'sd77 - $signed({2'b0, zeros_w1}) - $signed({2'b0, weight_shift});
    assign slope_amount = (weight_shift > 6'd13) ? $signed({2'b0, weight_shift}) + 8'sd1 : 8'sd14;
    assign word_amount = kind[RECIP_INDEX+2] ? slope_amount : weight_amount;

    always_ff @(posedge gated_clk) begin
        real_product <= (41'(real_part[1]) <<< 12) + 41'(real_part[0]);
        imag_product <= (41'(imag_part[1]) <<< 12) + 41'(imag_part[0]);
        channel_state <= (state_part > 14'd4095) ? 12'd4095 : state_part[11:0];
        if (word_amount < 0) begin
            shift_amount <= '0;
        end else if (word_amount > 8'sd54) begin
            shift_amount <= 6'd54;
        end else begin
            shift_amount <= 6'(word_amount);
        end
    end

    // Stage W3, shift, saturate and write

    function automatic logic [13:0] scale(input logic signed [40:0] value, input logic [5:0] amount,
                                          input logic narrow);
        logic signed [54:0] shifted;

        shifted = $signed({value, 14'b0}) >>> amount;
        if (narrow) begin
            if (shifted[54:11] != {44{shifted[54]}}) begin
                return shifted[54] ? 14'h3800 : 14'h07ff;
            end
        end else if (shifted[54:13] != {42{shifted[54]}}) begin
            return shifted[54] ? 14'h2000 : 14'h1fff;
        end
        return shifted[13:0];
    endfunction

    logic [13:0] real_result;
    logic [13:0] imag_result;

    assign real_result = scale(real_product, shift_amount, kind[WRITE_INDEX]);
    assign imag_result = scale(imag_product, shift_amount, kind[WRITE_INDEX]);

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            weight_write <= 1'b0;
        end else begin
            weight_write <= valid[WRITE_INDEX];
        end
    end

    // The lane writes only the fields of the word's kind, so W and S share their registers and the fields
    // of the other kind carry values that are never written
    logic [13:0] weight_real;
    logic [13:0] weight_imag;
    logic [11:0] weight_state;

    always_ff @(posedge gated_clk) begin
        if (valid[WRITE_INDEX]) begin
            weight_carrier <= first[WRITE_INDEX] ? 12'd0 : weight_carrier + 12'd1;
        end
        weight_kind <= kind[WRITE_INDEX];
        weight_real <= real_result;
        weight_imag <= imag_result;
        weight_state <= channel_state;
    end

    assign weight_data = {weight_real, weight_imag, weight_real[11:0], weight_imag[11:0], weight_state};

    // Activity

    always_comb begin
        band_busy = 1'b0;
        for (int i = 0; i < WRITE_INDEX + 1; i++) begin
            band_busy = band_busy | valid[i];
        end
    end

    assign band_active = response_valid | band_busy | weight_write;

endmodule
