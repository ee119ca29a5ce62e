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

    localparam int RECIP_LATENCY = 9;
    localparam int RECIP_INDEX = 4 + RECIP_LATENCY;
    localparam int DELAY = RECIP_INDEX + 1;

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

    logic        valid [DELAY+3];
    logic        kind [DELAY+3];
    logic [11:0] carrier [DELAY+3];
    logic signed [24:0] operand_real [DELAY+1];
    logic signed [24:0] operand_imag [DELAY+1];

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            for (int i = 0; i < DELAY + 3; i++) begin
                valid[i] <= 1'b0;
            end
        end else begin
            valid[0] <= response_valid;
            for (int i = 1; i < DELAY + 3; i++) begin
                valid[i] <= valid[i-1];
            end
        end
    end

    // The half difference goes on as it is, the mean as H and -Hq for conj(H)
    always_ff @(posedge gated_clk) begin
        kind[0] <= response_kind;
        carrier[0] <= response_carrier;
        operand_real[0] <= 25'($signed(response_data[47:24]));
        operand_imag[0] <= response_kind ? 25'($signed(response_data[23:0])) : -25'($signed(response_data[23:0]));
        for (int i = 1; i < DELAY + 3; i++) begin
            kind[i] <= kind[i-1];
            carrier[i] <= carrier[i-1];
        end
        for (int i = 1; i < DELAY + 1; i++) begin
            operand_real[i] <= operand_real[i-1];
            operand_imag[i] <= operand_imag[i-1];
        end
    end

    // Stage 1, partial squares with 12-bit halves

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
        square_high <= 24'(real_high * real_high) + 24'(imag_high * imag_high);
        square_cross <= 25'(real_high * $signed({1'b0, real_low})) + 25'(imag_high * $signed({1'b0, imag_low}));
        square_low <= 25'(real_low * real_low) + 25'(imag_low * imag_low);
    end

    // Stage 2, P = Hi^2 + Hq^2

    logic [47:0] power;

    always_ff @(posedge gated_clk) begin
        power <= ((48'(square_high) << 24) + (48'(square_cross) <<< 13) + 48'(square_low));
    end

    // Stage 3, D = P + NOISE_VAR

    logic [47:0] denominator;
    logic [47:0] power_3;

    always_ff @(posedge gated_clk) begin
        denominator <= power + {16'b0, noise_var};
        power_3 <= power;
    end

    // Stage 4, leading zeros of D

    logic [5:0]  zeros;
    logic [5:0]  leading_zeros;
    logic [47:0] denominator_4;
    logic [47:0] power_4;

    always_comb begin
        zeros = 6'd48;
        for (int i = 0; i < 48; i++) begin
            if (denominator[i]) begin
                zeros = 6'(47 - i);
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        leading_zeros <= zeros;
        denominator_4 <= denominator;
        power_4 <= power_3;
    end

    // Stage 5, normalized Dn and Pn

    logic [47:0] denominator_shifted;
    logic [47:0] power_shifted;
    logic [15:0] normal_denominator;
    logic [15:0] normal_power;
    logic [5:0]  zeros_5;
    logic        denominator_zero;

    assign denominator_shifted = denominator_4 << leading_zeros;
    assign power_shifted = power_4 << leading_zeros;

    always_ff @(posedge gated_clk) begin
        normal_denominator <= denominator_shifted[47:32];
        normal_power <= power_shifted[47:32];
        zeros_5 <= leading_zeros;
        denominator_zero <= (leading_zeros == 6'd48);
    end

    // Reciprocal

    logic [16:0] reciprocal;
    logic [15:0] normal_power_delay [RECIP_LATENCY];
    logic [5:0]  zeros_delay [RECIP_LATENCY];
    logic        zero_delay [RECIP_LATENCY];

    ceq_recip u_recip (
        .clk      (gated_clk),
        .divisor  (normal_denominator),
        .quotient (reciprocal)
    );

    always_ff @(posedge gated_clk) begin
        normal_power_delay[0] <= normal_power;
        zeros_delay[0] <= zeros_5;
        zero_delay[0] <= denominator_zero;
        for (int i = 1; i < RECIP_LATENCY; i++) begin
            normal_power_delay[i] <= normal_power_delay[i-1];
            zeros_delay[i] <= zeros_delay[i-1];
            zero_delay[i] <= zero_delay[i-1];
        end
    end

    // Stage W0, R or L as the multiplier, registered so that the reciprocal does not fan out

    logic [16:0] multiplier;
    logic [16:0] reciprocal_w0;
    logic [15:0] normal_power_w0;
    logic [5:0]  zeros_w0;
    logic        zero_w0;

    always_ff @(posedge gated_clk) begin
        multiplier <= kind[RECIP_INDEX] ? {2'b0, level} : reciprocal;
        reciprocal_w0 <= reciprocal;
        normal_power_w0 <= normal_power_delay[RECIP_LATENCY-1];
        zeros_w0 <= zeros_delay[RECIP_LATENCY-1];
        zero_w0 <= zero_delay[RECIP_LATENCY-1];
    end

    // Stage W1, partial products of the operand with R or L, the operand split into a signed high
    // byte and two unsigned bytes to keep the multipliers short

    logic signed [17:0] multiplier_signed;
    logic signed [24:0] operand_real_w;
    logic signed [24:0] operand_imag_w;
    logic signed [26:0] real_part [3];
    logic signed [26:0] imag_part [3];
    logic [24:0]        state_part [2];
    logic [5:0]         zeros_w1;
    logic               zero_w1;

    assign multiplier_signed = $signed({1'b0, multiplier});
    assign operand_real_w = operand_real[DELAY];
    assign operand_imag_w = operand_imag[DELAY];

    always_ff @(posedge gated_clk) begin
        real_part[2] <= 27'($signed(operand_real_w[24:16]) * multiplier_signed);
        real_part[1] <= 27'($signed({1'b0, operand_real_w[15:8]}) * multiplier_signed);
        real_part[0] <= 27'($signed({1'b0, operand_real_w[7:0]}) * multiplier_signed);
        imag_part[2] <= 27'($signed(operand_imag_w[24:16]) * multiplier_signed);
        imag_part[1] <= 27'($signed({1'b0, operand_imag_w[15:8]}) * multiplier_signed);
        imag_part[0] <= 27'($signed({1'b0, operand_imag_w[7:0]}) * multiplier_signed);
        state_part[1] <= normal_power_w0[15:8] * reciprocal_w0;
        state_part[0] <= normal_power_w0[7:0] * reciprocal_w0;
        zeros_w1 <= zeros_w0;
        zero_w1 <= zero_w0;
    end

    // Stage W2, full products, shift amounts and the channel state

    logic signed [41:0] real_product;
    logic signed [41:0] imag_product;
    logic               shift_left;
    logic [5:0]         shift_amount;
    logic [11:0]        channel_state;
    logic               zero_w2;
    logic signed [7:0]  weight_exponent;

    assign weight_exponent = 8'sd63 - $signed({2'b0, zeros_w1}) - $signed({2'b0, weight_shift});

    logic [32:0]        state_product;

    assign state_product = (33'(state_part[1]) << 8) + 33'(state_part[0]);

    always_ff @(posedge gated_clk) begin
        real_product <= (42'(real_part[2]) <<< 16) + (42'(real_part[1]) <<< 8) + 42'(real_part[0]);
        imag_product <= (42'(imag_part[2]) <<< 16) + (42'(imag_part[1]) <<< 8) + 42'(imag_part[0]);
        channel_state <= (state_product[32:19] > 14'd4095) ? 12'd4095 : state_product[30:19];
        zero_w2 <= zero_w1;
        if (kind[DELAY+1]) begin
            shift_left <= 1'b0;
            shift_amount <= (weight_shift > 6'd13) ? 6'(weight_shift - 6'd13) : 6'd0;
        end else if (weight_exponent < 0) begin
            shift_left <= 1'b1;
            shift_amount <= (weight_exponent < -8'sd14) ? 6'd14 : 6'(-weight_exponent);
        end else begin
            shift_left <= 1'b0;
            shift_amount <= 6'(weight_exponent);
        end
    end

    // Stage W3, shift, saturate and write

    function automatic logic signed [55:0] scale(input logic signed [41:0] value, input logic left, input logic [5:0] amount);
        if (left) begin
            return 56'(value) <<< amount;
        end
        return 56'(value) >>> amount;
    endfunction

    function automatic logic [13:0] saturate(input logic signed [55:0] value, input logic narrow);
        logic signed [55:0] high;
        logic signed [55:0] low;
        high = narrow ? 56'sd2047 : 56'sd8191;
        low = narrow ? -56'sd2048 : -56'sd8192;
        if (value > high) begin
            return 14'(high);
        end
        if (value < low) begin
            return 14'(low);
        end
        return 14'(value);
    endfunction

    logic [13:0] real_result;
    logic [13:0] imag_result;

    assign real_result = saturate(scale(real_product, shift_left, shift_amount), kind[DELAY+2]);
    assign imag_result = saturate(scale(imag_product, shift_left, shift_amount), kind[DELAY+2]);

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            weight_write <= 1'b0;
        end else begin
            weight_write <= valid[DELAY+2];
        end
    end

    always_ff @(posedge gated_clk) begin
        weight_carrier <= carrier[DELAY+2];
        weight_kind <= kind[DELAY+2];
        if (kind[DELAY+2]) begin
            weight_data <= {28'b0, real_result[11:0], imag_result[11:0], 12'b0};
        end else if (zero_w2) begin
            weight_data <= '0;
        end else begin
            weight_data <= {real_result, imag_result, 24'b0, channel_state};
        end
    end

    // Activity

    always_comb begin
        band_busy = 1'b0;
        for (int i = 0; i < DELAY + 3; i++) begin
            band_busy = band_busy | valid[i];
        end
    end

    assign band_active = response_valid | band_busy | weight_write;

endmodule
