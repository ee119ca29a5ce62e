// Wrapper for the 2048x64 single-port SRAM macro

module ceq_sram_2048x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        select,
    input  logic        write,
    input  logic [10:0] address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    logic enable;

    assign enable = select & ~test_mode;

    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (11'b0),
        .A_BIST_DIN  (64'b0),
        .A_BIST_BM   (64'b0)
    );

endmodule
