module ceq_top(clk, sym_valid);
  input clk;
  wire clk;
  output sym_valid;
  wire sym_valid;
endmodule
