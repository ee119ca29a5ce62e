// Kit cells for benches built outside sign-off, which brings its own models

// The kit's model of the clock gate is a UDP latch, which Verilator does not read
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;

endmodule
