// Checks inside ceq_top, bound into its modules and cells; built only by make bench_internal

// Sign-off's bench must not reach inside the block, so this file is not in design.json. A failure goes
// through ceq_tb.fail like every other check of the bench.

package ceq_tb_internal;

  int macros_bound = 0;
  int band_gates_bound = 0;
  int band_builders_bound = 0;
  int modules_bound = 0;
  bit on = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

endpackage

// Start of the checks, and the cycles in which they judge
module ceq_tb_internal_monitor (
  input logic        clk,
  input logic        rst_n,
  input longint      cycle,
  input longint      core_rise,
  input longint      core_fall,
  input logic        dft_valid,
  input logic        dft_ready,
  input logic [1:0]  dft_kind,
  input logic        dft_last
);

  localparam int MACROS = 10;
  localparam int BAND_SETTLE = 64;

  // Clock gates are held open in reset, so the checks start eight cycles after it
  function automatic bit judging();
    return ceq_tb_internal::on && core_rise > core_fall && cycle >= core_rise + 8;
  endfunction

  // On a netlist the RTL modules are not instantiated, so nothing binds to them
  initial begin
    while (core_rise < 0) @(posedge clk);
    if (ceq_tb_internal::modules_bound == 0) begin
      $display("note: internal checks are off, the block has no RTL hierarchy (a netlist)");
    end else begin
      if (ceq_tb_internal::modules_bound != 2)
        ceq_tb.fail($sformatf("interpolator and correlator checks bound %0d times, expected 2",
                              ceq_tb_internal::modules_bound));
      if (ceq_tb_internal::macros_bound != MACROS)
        ceq_tb.fail($sformatf("SRAM enable check bound to %0d macros, expected %0d",
                              ceq_tb_internal::macros_bound, MACROS));
      if (ceq_tb_internal::band_gates_bound != 1)
        ceq_tb.fail($sformatf("band builder clock check bound to %0d clock gates, expected 1",
                              ceq_tb_internal::band_gates_bound));
      if (ceq_tb_internal::band_builders_bound != 1)
        ceq_tb.fail($sformatf("band builder carrier check bound %0d times, expected 1",
                              ceq_tb_internal::band_builders_bound));
      ceq_tb_internal::on = 1;
      $display("internal checks: SRAM enables of %0d macros, band builder clock gate and carriers, interpolator and correlator pipelines",
               ceq_tb_internal::macros_bound);
    end
  end

  // The band builder has work from the first word of a response block to BAND_SETTLE cycles after its last
  longint band_open_until = 0;
  bit response_block = 0;
  bit first_word = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_word = 1;
      response_block = 0;
    end
    if (dft_valid && dft_ready) begin
      if (first_word) response_block = dft_kind != 2'd0;
      first_word = dft_last;
      if (response_block) band_open_until = cycle + BAND_SETTLE;
      if (dft_last) response_block = 0;
    end
    if (response_block) band_open_until = cycle + BAND_SETTLE;
  end

  function automatic bit band_idle();
    return cycle > band_open_until;
  endfunction

endmodule

// A single-port macro never has its read enable high during a write
module ceq_tb_sram_check (
  input wire clock,
  input wire memory_enable,
  input wire write_enable,
  input wire read_enable
);

  initial ceq_tb_internal::macros_bound++;

  always @(posedge clock) begin
    if (ceq_tb.u_internal.judging() && memory_enable && write_enable && read_enable)
      ceq_tb.fail($sformatf("%m: read enable high during a write"));
  end

endmodule

// The band builder's gated clock is stopped while no response passes through it
module ceq_tb_gate_check (
  input wire gated_clock
);

  bit band_gate = 0;

  initial begin
    band_gate = ceq_tb_internal::contains($sformatf("%m"), "u_band");
    if (band_gate) ceq_tb_internal::band_gates_bound++;
  end

  always @(posedge gated_clock) begin
    if (band_gate && ceq_tb.u_internal.judging() && ceq_tb.u_internal.band_idle())
      ceq_tb.fail($sformatf("%m: band builder clock running with no response in the band builder"));
  end

endmodule

// Every weight word goes to the carrier of the response word that made it. The band builder counts the
// carriers of a block again from its first word, so a gap or a block that does not start at carrier 0 would
// shift the words of the whole block.
module ceq_tb_band_check (
  input logic        clk,
  input logic        reset_n,
  input logic        response_valid,
  input logic [11:0] response_carrier,
  input logic        weight_write,
  input logic [11:0] weight_carrier
);

  logic [11:0] entered [$];
  logic [11:0] expected;

  initial ceq_tb_internal::band_builders_bound++;

  always @(posedge clk) begin
    if (!reset_n) begin
      entered.delete();
    end else begin
      if (weight_write) begin
        if (entered.size() == 0) begin
          if (ceq_tb.u_internal.judging())
            ceq_tb.fail($sformatf("%m: weight word written to carrier %0d with no response word in the band builder",
                                  weight_carrier));
        end else begin
          expected = entered.pop_front();
          if (ceq_tb.u_internal.judging() && weight_carrier != expected)
            ceq_tb.fail($sformatf("%m: weight word of carrier %0d written to carrier %0d", expected, weight_carrier));
        end
      end
      if (response_valid) entered.push_back(response_carrier);
    end
  end

endmodule

// Every valid tag in the interpolator's pipeline belongs to an operation issued and not yet retired
module ceq_tb_interp_check (
  input logic gated_clk,
  input logic reset_n,
  input logic issuing,
  input logic advance,
  input logic read_valid,
  input logic square_valid,
  input logic power_valid,
  input logic compare_valid,
  input logic keep_valid
);

  int in_flight = 0;
  int tags;

  initial ceq_tb_internal::modules_bound++;

  assign tags = int'(read_valid) + int'(square_valid) + int'(power_valid) + int'(compare_valid) + int'(keep_valid);

  always @(posedge gated_clk) begin
    if (!reset_n) begin
      in_flight <= 0;
    end else begin
      if (ceq_tb.u_internal.judging() && tags != in_flight)
        ceq_tb.fail($sformatf("%m: %0d valid tags in the interpolator pipeline for %0d operations in flight",
                              tags, in_flight));
      in_flight <= in_flight + int'(issuing && advance) - int'(advance && keep_valid);
    end
  end

endmodule

// Without a valid sample the correlator's accumulators hold, or in the write-out shift toward acc[0]
// with a zero entering the last
module ceq_tb_corr_check #(
  parameter int ACCUMULATORS = 6
) (
  input logic               gated_clk,
  input logic               accumulate_valid,
  input logic               writing_out,
  input logic signed [17:0] acc_i [ACCUMULATORS],
  input logic signed [17:0] acc_q [ACCUMULATORS]
);

  logic signed [17:0] last_i [ACCUMULATORS];
  logic signed [17:0] last_q [ACCUMULATORS];
  bit last_idle = 0;
  bit last_shift = 0;
  string path;

  initial begin
    path = $sformatf("%m");
    ceq_tb_internal::modules_bound++;
  end

  always @(posedge gated_clk) begin
    if (last_idle && ceq_tb.u_internal.judging()) begin
      for (int j = 0; j < ACCUMULATORS; j++) begin
        logic signed [17:0] expected_i;
        logic signed [17:0] expected_q;
        if (!last_shift) begin
          expected_i = last_i[j];
          expected_q = last_q[j];
        end else if (j < ACCUMULATORS - 1) begin
          expected_i = last_i[j + 1];
          expected_q = last_q[j + 1];
        end else begin
          expected_i = 18'sd0;
          expected_q = 18'sd0;
        end
        if (acc_i[j] != expected_i || acc_q[j] != expected_q) begin
          ceq_tb.fail($sformatf("%s: accumulator %0d changed to (%0d, %0d) without a valid sample, expected (%0d, %0d)",
                                path, j, acc_i[j], acc_q[j], expected_i, expected_q));
          break;
        end
      end
    end
    last_i <= acc_i;
    last_q <= acc_q;
    last_idle <= !accumulate_valid;
    last_shift <= writing_out;
  end

endmodule

bind ceq_tb ceq_tb_internal_monitor u_internal (.*);
bind RM_IHPSG13_1P_2048x64_c2_bm_bist ceq_tb_sram_check u_sram_check (
  .clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist ceq_tb_sram_check u_sram_check (
  .clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind sg13g2_slgcp_1 ceq_tb_gate_check u_gate_check (.gated_clock(GCLK));
bind ceq_band ceq_tb_band_check u_band_check (.*);
bind ceq_interp ceq_tb_interp_check u_interp_check (.*);
bind ceq_hdr_corr ceq_tb_corr_check u_corr_check (.*);
