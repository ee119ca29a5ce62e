// Body writer, splits a body by carrier into the receive buffers of the lanes

module ceq_rx_writer #(
    parameter int N_LANES = 2
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        body_valid,
    input  logic        body_buffer,
    input  logic [11:0] body_carrier,
    input  logic [47:0] body_data,

    output logic [1:0]  lane_write,
    output logic        lane_buffer,
    output logic [11:0] lane_address,
    output logic [47:0] lane_data
);

    logic upper;

    assign upper = (N_LANES == 2) && body_carrier >= 12'd1890;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lane_write <= '0;
        end else begin
            lane_write <= {body_valid && upper, body_valid && !upper};
        end
    end

    // Lane word

    logic word_clk;

    ceq_clock_gate u_gate (
        .clk       (clk),
        .enable    (body_valid | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (body_valid) begin
            lane_buffer <= body_buffer;
            lane_address <= upper ? body_carrier - 12'd1890 : body_carrier;
            lane_data <= body_data;
        end
    end

endmodule
