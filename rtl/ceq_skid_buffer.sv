// Two-entry skid buffer, so that a ready input drives only the flops of this buffer

module ceq_skid_buffer #(
    parameter int WIDTH = 8,
    parameter int CONTROL = 1
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;

    assign take = in_valid && in_ready;
    assign in_ready = !skid_valid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_ready || !out_valid) begin
            out_valid <= skid_valid || take;
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    // Output register

    logic load;
    logic out_clk;

    assign load = (out_ready || !out_valid) && (skid_valid || take);

    ceq_clock_gate u_gate_out (
        .clk       (clk),
        .enable    (load | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    // The output word loads only when a word moves in, and its top CONTROL bits (last, kind) are
    // reset, so that no framing output is unknown after reset while the datapath behind it still is
    always_ff @(posedge out_clk) begin
        if (!reset_n) begin
            out_data[WIDTH-1 -: CONTROL] <= '0;
        end else if (load) begin
            out_data[WIDTH-1 -: CONTROL] <= skid_valid ? skid_data[WIDTH-1 -: CONTROL] : in_data[WIDTH-1 -: CONTROL];
        end
    end

    always_ff @(posedge out_clk) begin
        if (load) begin
            out_data[WIDTH-CONTROL-1:0] <= skid_valid ? skid_data[WIDTH-CONTROL-1:0] : in_data[WIDTH-CONTROL-1:0];
        end
    end

    // Skid register

    logic skid_load;
    logic skid_clk;

    assign skid_load = take && out_valid && !out_ready;

    ceq_clock_gate u_gate_skid (
        .clk       (clk),
        .enable    (skid_load | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        if (skid_load) begin
            skid_data <= in_data;
        end
    end

endmodule
