module ceq_top(clk, rst_n, sync_valid, sym_valid);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input sync_valid;
  wire sync_valid;
  output sym_valid;
  wire sym_valid;
  wire _000_;
  sg13g2_inv_1 _001_ (
    .A(sync_valid),
    .Y(_000_)
  );
  sg13g2_dfrbpq_8 \u_out.valid$_DFF_PN0_  (
    .CLK(clk),
    .D(_000_),
    .Q(sym_valid),
    .RESET_B(rst_n)
  );
endmodule
