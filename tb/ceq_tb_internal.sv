// Checks inside ceq_top, bound into its modules and cells; built only by make bench_internal

// Sign-off's bench must not reach inside the block, so this file is not in design.json. A failure goes
// through ceq_tb.fail like every other check of the bench.

package ceq_tb_internal;

  int macros_bound = 0;
  int band_gates_bound = 0;
  int band_builders_bound = 0;
  int frame_controllers_bound = 0;
  int modules_bound = 0;
  bit on = 0;

  // Clock gates, each named by its path below the block. A gate that is missing, bound twice or not in
  // this list fails the run, so that a renamed or added gate needs its check here.
  localparam int GATES = 42;
  localparam int GATE_CORRELATOR = 0;
  localparam int GATE_INTERPOLATOR = 1;
  localparam int GATE_BAND = 2;
  localparam int GATE_LANE = 3;
  localparam int GATE_REGISTERS = 4;
  localparam int GATE_SAMPLE = 5;
  localparam int GATE_DFT_WORD = 6;
  localparam int GATE_INPUT_QUEUE = 7;
  localparam int GATE_COPY = 11;
  localparam int GATE_BODY = 13;
  localparam int GATE_RESPONSE = 14;
  localparam int GATE_WRITER = 15;
  localparam int GATE_TAP_OUT = 16;
  localparam int GATE_TAP_SKID = 17;
  localparam int GATE_SYMBOL_OUT = 18;
  localparam int GATE_SYMBOL_SKID = 19;
  localparam int GATE_OUTPUT_QUEUE = 20;
  localparam int GATE_RX_A = 30;
  localparam int GATE_RX_B = 32;
  localparam int GATE_WEIGHT_READ = 34;
  localparam int GATE_BODY_DATA = 36;
  localparam int GATE_WEIGHT_DATA = 37;
  localparam int GATE_WINDOW = 38;
  localparam int GATE_WINDOW_IMAG = 39;
  localparam int GATE_STAGE = 40;

  string gate_names [GATES];
  int gate_bound [GATES];
  longint gate_edges [GATES];
  string unlisted_gates [$];
  int gate_cells_bound = 0;
  int gates_forced = 0;

  function automatic void name_gates();
    if (gate_names[GATES - 1] != "") return;
    gate_names[GATE_CORRELATOR] = "u_hdr_corr.u_clock_gate";
    gate_names[GATE_INTERPOLATOR] = "u_interp.u_clock_gate";
    gate_names[GATE_BAND] = "u_band.u_clock_gate";
    gate_names[GATE_LANE] = "u_lane_0.u_clock_gate";
    gate_names[GATE_REGISTERS] = "u_axil_regs.u_clock_gate";
    gate_names[GATE_SAMPLE] = "u_gate_sample";
    gate_names[GATE_DFT_WORD] = "u_gate_dft_word";
    for (int i = 0; i < 4; i++)
      gate_names[GATE_INPUT_QUEUE + i] = $sformatf("u_frame_ctrl.g_queue[%0d].u_gate", i);
    for (int c = 0; c < 2; c++)
      gate_names[GATE_COPY + c] = $sformatf("u_frame_ctrl.g_copy[%0d].u_gate", c);
    gate_names[GATE_BODY] = "u_frame_ctrl.u_gate_body";
    gate_names[GATE_RESPONSE] = "u_frame_ctrl.u_gate_response";
    gate_names[GATE_WRITER] = "u_rx_writer.u_gate";
    gate_names[GATE_TAP_OUT] = "u_tap_skid.u_gate_out";
    gate_names[GATE_TAP_SKID] = "u_tap_skid.u_gate_skid";
    gate_names[GATE_SYMBOL_OUT] = "u_symbol_skid.u_gate_out";
    gate_names[GATE_SYMBOL_SKID] = "u_symbol_skid.u_gate_skid";
    for (int i = 0; i < 10; i++)
      gate_names[GATE_OUTPUT_QUEUE + i] = $sformatf("u_out.g_queue[%0d].u_gate", i);
    for (int b = 0; b < 2; b++) begin
      gate_names[GATE_RX_A + b] = $sformatf("u_lane_0.g_read[%0d].u_gate_rx_a", b);
      gate_names[GATE_RX_B + b] = $sformatf("u_lane_0.g_read[%0d].u_gate_rx_b", b);
      gate_names[GATE_WEIGHT_READ + b] = $sformatf("u_lane_0.g_read[%0d].u_gate_weight", b);
    end
    gate_names[GATE_BODY_DATA] = "u_lane_0.u_gate_body_data";
    gate_names[GATE_WEIGHT_DATA] = "u_lane_0.u_gate_weight_data";
    gate_names[GATE_WINDOW] = "u_lane_0.u_gate_window";
    gate_names[GATE_WINDOW_IMAG] = "u_lane_0.u_gate_window_imag";
    for (int n = 0; n < 2; n++)
      gate_names[GATE_STAGE + n] = $sformatf("u_lane_0.u_gate_stage%0d", 5 + 2 * n);
  endfunction

  bit expected [GATES];
  bit given [GATES];
  bit loading [GATES];

  function automatic void expect_edge(int gate, bit work, bit open);
    expected[gate] = work || open;
    loading[gate] = work && !open;
    given[gate] = 1;
  endfunction

  function automatic int gate_index(string name);
    name_gates();
    for (int i = 0; i < GATES; i++)
      if (gate_names[i] == name) return i;
    return -1;
  endfunction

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
      if (ceq_tb_internal::frame_controllers_bound != 1)
        ceq_tb.fail($sformatf("DFT block start check bound %0d times, expected 1",
                              ceq_tb_internal::frame_controllers_bound));
      check_gates_bound();
      ceq_tb_internal::on = 1;
      $display("internal checks: SRAM enables of %0d macros, %0d of %0d clock gates, band builder carriers, DFT block starts, interpolator and correlator pipelines",
               ceq_tb_internal::macros_bound, gates_found, ceq_tb_internal::GATES);
    end
  end

  // Every listed gate once, nothing else, and every kit gate cell inside a ceq_clock_gate
  int gates_found = 0;

  task automatic check_gates_bound();
    string missing = "";
    string twice = "";
    string unlisted = "";
    string requested;
    int missing_count = 0;

    ceq_tb_internal::name_gates();
    for (int i = 0; i < ceq_tb_internal::GATES; i++) begin
      if (ceq_tb_internal::gate_bound[i] == 0) begin
        missing = {missing, " ", ceq_tb_internal::gate_names[i]};
        missing_count++;
      end else begin
        gates_found++;
        if (ceq_tb_internal::gate_bound[i] > 1) twice = {twice, " ", ceq_tb_internal::gate_names[i]};
      end
    end
    foreach (ceq_tb_internal::unlisted_gates[i]) unlisted = {unlisted, " ", ceq_tb_internal::unlisted_gates[i]};

    if (missing_count != 0)
      ceq_tb.fail($sformatf("%0d of %0d clock gates missing:%s", missing_count, ceq_tb_internal::GATES, missing));
    if (twice != "") ceq_tb.fail($sformatf("clock gates bound more than once:%s", twice));
    if (unlisted != "") ceq_tb.fail($sformatf("clock gates with no check:%s", unlisted));
    if (ceq_tb_internal::gate_cells_bound != gates_found + ceq_tb_internal::unlisted_gates.size())
      ceq_tb.fail($sformatf("%0d kit clock gate cells for %0d ceq_clock_gate instances", ceq_tb_internal::gate_cells_bound,
                            gates_found + ceq_tb_internal::unlisted_gates.size()));
    if (($value$plusargs("gate_open=%s", requested) || $value$plusargs("gate_closed=%s", requested))
        && ceq_tb_internal::gates_forced != 1)
      ceq_tb.fail($sformatf("no clock gate %s to hold", requested));
  endtask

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
    ceq_tb_internal::gate_cells_bound++;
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

// A DFT block starts at the first word after dft_last, or after a reset, and frame control decides it by
// its own dft_kind. After DFT_LONG the words up to dft_last are ignored, and the next word starts a block
// again. The start of each word is taken as it enters the input queue and compared when the word leaves.
module ceq_tb_block_check (
  input logic clk,
  input logic reset_n,
  input logic dft_word_valid,
  input logic dft_word_last,
  input logic queue_pop,
  input logic first_word
);

  bit starts [$];
  bit block_start = 1;
  bit start;
  longint words = 0;

  initial ceq_tb_internal::frame_controllers_bound++;

  always @(posedge clk) begin
    if (!reset_n) begin
      starts.delete();
      block_start = 1;
      words = 0;
    end else begin
      if (queue_pop) begin
        if (starts.size() == 0) begin
          if (ceq_tb.u_internal.judging())
            ceq_tb.fail($sformatf("%m: word taken from an empty input queue"));
        end else begin
          start = starts.pop_front();
          words++;
          if (ceq_tb.u_internal.judging() && start && !first_word)
            ceq_tb.fail($sformatf("%m: DFT word %0d since reset follows dft_last but was taken as part of the block before it",
                                  words));
          if (ceq_tb.u_internal.judging() && !start && first_word)
            ceq_tb.fail($sformatf("%m: DFT word %0d since reset was taken as the first word of a block with no dft_last before it",
                                  words));
        end
      end
      if (dft_word_valid) begin
        starts.push_back(block_start);
        block_start = dft_word_last;
      end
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

// Edges of one clock gate, counted for the gate monitor. A plusarg holds one named gate open or closed
// at its cell, which is how make bench_gates_bad shows that each gate's check fails.
module ceq_tb_clock_gate_check (
  input wire gated_clk
);

  localparam string PREFIX = "ceq_tb.dut.";
  localparam string SUFFIX = ".u_clock_check";

  string name;
  string requested;
  int index = -1;

  initial begin
    name = $sformatf("%m");
    if (name.len() > PREFIX.len() + SUFFIX.len() && name.substr(0, PREFIX.len() - 1) == PREFIX)
      name = name.substr(PREFIX.len(), name.len() - SUFFIX.len() - 1);
    index = ceq_tb_internal::gate_index(name);
    if (index < 0) ceq_tb_internal::unlisted_gates.push_back(name);
    else ceq_tb_internal::gate_bound[index]++;

    if ($value$plusargs("gate_open=%s", requested) && requested == name) begin
      force u_gate.GATE = 1'b1;
      ceq_tb_internal::gates_forced++;
      $display("note: clock gate %s held open", name);
    end
    // A gate is closed only once the first reset is over, so that its check fails on a load
    if ($value$plusargs("gate_closed=%s", requested) && requested == name) begin
      ceq_tb_internal::gates_forced++;
      while (!ceq_tb.u_internal.judging()) @(posedge ceq_tb.clk);
      force u_gate.GATE = 1'b0;
      $display("note: clock gate %s held closed", name);
    end
  end

  always @(posedge gated_clk) begin
    if (index >= 0) ceq_tb_internal::gate_edges[index]++;
  end

endmodule

// Each gate passes a clock edge exactly when its register group loads on that edge, or while its domain
// is in reset or scan_en is high. The modules bound below into the units model each group's work from
// the ports and the valid signals between the units, not from the gate's enable, and give the expected
// edge one edge late, so that a load shown only after the edge counts. This module judges them.
module ceq_tb_gate_monitor (
  input logic clk
);

  localparam int GATES = ceq_tb_internal::GATES;

  // Listing for make bench_gates_bad
  initial begin
    if ($test$plusargs("gate_list")) begin
      ceq_tb_internal::name_gates();
      for (int i = 0; i < GATES; i++) $display("clock gate: %s", ceq_tb_internal::gate_names[i]);
      $finish;
    end
  end

  // Gate edges come only at rising edges of clk, so at a falling edge they are complete. An expected
  // edge given at the last rising edge is for the edge before it, whose count was taken one falling
  // edge earlier. Each gate fails the run once, so that a gate wrong in every cycle leaves room for the
  // other checks' messages.
  bit passed [GATES];
  bit reported [GATES];
  longint seen [GATES];
  longint loads [GATES];

  always @(negedge clk) begin
    for (int i = 0; i < GATES; i++) begin
      if (ceq_tb_internal::given[i]) begin
        ceq_tb_internal::given[i] = 0;
        if (ceq_tb_internal::on && ceq_tb_internal::gate_bound[i] == 1 && !reported[i]
            && passed[i] != ceq_tb_internal::expected[i]) begin
          reported[i] = 1;
          if (passed[i])
            ceq_tb.fail($sformatf("clock gate %s passed an edge with no work in its group",
                                  ceq_tb_internal::gate_names[i]));
          else
            ceq_tb.fail($sformatf("clock gate %s stopped an edge on which its group loads",
                                  ceq_tb_internal::gate_names[i]));
        end
        if (ceq_tb_internal::on && ceq_tb_internal::gate_bound[i] == 1 && ceq_tb_internal::loading[i]) loads[i]++;
        passed[i] = 0;
      end
      if (ceq_tb_internal::gate_edges[i] != seen[i]) passed[i] = 1;
      seen[i] = ceq_tb_internal::gate_edges[i];
    end
  end

  // Groups that never loaded in the run were judged only idle. The list comes after BENCH PASS, so it is
  // printed only on request.
  final begin
    string idle = "";
    int count = 0;
    if (ceq_tb_internal::on && $test$plusargs("gate_loads")) begin
      for (int i = 0; i < GATES; i++) begin
        if (ceq_tb_internal::gate_bound[i] == 1 && loads[i] == 0) begin
          idle = {idle, " ", ceq_tb_internal::gate_names[i]};
          count++;
        end
      end
      $display("note: clock gates judged on loading edges for %0d groups, never loaded:%s", gates_loaded(), count == 0 ? " none" : idle);
    end
  end

  function automatic int gates_loaded();
    int count = 0;
    for (int i = 0; i < GATES; i++) count += int'(loads[i] != 0);
    return count;
  endfunction

endmodule

// Correlator from the head start to the head done
module ceq_tb_correlator_work (
  input logic clk,
  input logic reset_n,
  input logic head_start,
  input logic head_done
);

  bit open = 1;
  bit correlating = 0;

  always @(posedge clk) begin
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_CORRELATOR, correlating, open);
    open = !reset_n || ceq_tb.scan_en;
    correlating = reset_n && (head_start || (correlating && !head_done));
  end

endmodule

// Interpolator from the grant of a settings copy to its last half-difference tap
module ceq_tb_interpolator_work (
  input logic clk,
  input logic reset_n,
  input logic interp_grant,
  input logic tap_valid,
  input logic tap_ready,
  input logic tap_kind,
  input logic tap_last
);

  bit open = 1;
  bit running = 0;
  bit interpolating = 0;

  always @(posedge clk) begin
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_INTERPOLATOR, running, open);
    open = !reset_n || ceq_tb.scan_en;
    running = interpolating;
    if (interp_grant) interpolating = 1;
    else if (tap_valid && tap_ready && tap_kind && tap_last) interpolating = 0;
    if (!reset_n) interpolating = 0;
  end

endmodule

// Band builder from a response word to its weight write
module ceq_tb_band_work (
  input logic clk,
  input logic reset_n,
  input logic response_valid,
  input logic weight_write
);

  bit open = 1;
  bit busy = 0;
  int words = 0;

  always @(posedge clk) begin
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_BAND, busy, open);
    open = !reset_n || ceq_tb.scan_en;
    busy = response_valid || words != 0;
    words = reset_n ? words + int'(response_valid) - int'(weight_write) : 0;
  end

endmodule

// Input registers and frame control
module ceq_tb_frame_work (
  input logic clk,
  input logic reset_n,
  input logic dft_word_valid,
  input logic interp_grant,
  input logic interp_copy,
  input logic body_valid,
  input logic response_valid
);

  bit open = 1;
  bit sample = 0;
  bit dft_word = 0;
  int entry = -1;
  int words = 0;

  always @(posedge clk) begin
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_SAMPLE, sample, open);
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_DFT_WORD, dft_word, open);
    for (int i = 0; i < 4; i++)
      ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_INPUT_QUEUE + i, entry == i, open);

    // Shown after the edge
    for (int c = 0; c < 2; c++)
      ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_COPY + c, (interp_grant && interp_copy == c), open);
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_BODY, body_valid, open);
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_RESPONSE, response_valid, open);

    open = !reset_n || ceq_tb.scan_en;
    sample = ceq_tb.sync_valid && ceq_tb.sync_ready;
    dft_word = ceq_tb.dft_valid && ceq_tb.dft_ready;

    // Queue entries in turn
    entry = dft_word_valid ? words % 4 : -1;
    words = reset_n ? words + int'(dft_word_valid) : 0;
  end

endmodule

// Receive writer's lane word
module ceq_tb_writer_work (
  input logic clk,
  input logic reset_n,
  input logic body_valid
);

  bit open = 1;
  bit writing = 0;

  always @(posedge clk) begin
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_WRITER, writing, open);
    open = !reset_n || ceq_tb.scan_en;
    writing = body_valid;
  end

endmodule

// A skid buffer's output register loads when it is free or taken and a word is held or offered, its skid
// register when a word is taken while the output is held. in_ready low shows a held word.
module ceq_tb_skid_work (
  input logic clk,
  input logic reset_n,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready
);

  int output_gate = -1;
  int skid_gate = -1;
  bit open = 1;
  bit to_output = 0;
  bit to_skid = 0;

  initial begin
    if (ceq_tb_internal::contains($sformatf("%m"), "u_tap_skid")) begin
      output_gate = ceq_tb_internal::GATE_TAP_OUT;
      skid_gate = ceq_tb_internal::GATE_TAP_SKID;
    end
    if (ceq_tb_internal::contains($sformatf("%m"), "u_symbol_skid")) begin
      output_gate = ceq_tb_internal::GATE_SYMBOL_OUT;
      skid_gate = ceq_tb_internal::GATE_SYMBOL_SKID;
    end
  end

  always @(posedge clk) begin
    if (output_gate >= 0) begin
      ceq_tb_internal::expect_edge(output_gate, to_output, open);
      ceq_tb_internal::expect_edge(skid_gate, to_skid, open);
    end
    open = !reset_n || ceq_tb.scan_en;
    to_output = (out_ready || !out_valid) && (!in_ready || in_valid);
    to_skid = in_valid && in_ready && out_valid && !out_ready;
  end

endmodule

// Output queue entries in turn
module ceq_tb_output_work (
  input logic       clk,
  input logic       reset_n,
  input logic [1:0] symbol_valid
);

  bit open = 1;
  int entry = -1;
  int symbols = 0;

  always @(posedge clk) begin
    for (int i = 0; i < 10; i++)
      ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_OUTPUT_QUEUE + i, entry == i, open);
    open = !reset_n || ceq_tb.scan_en;
    entry = (symbol_valid != 0) ? symbols % 10 : -1;
    symbols = reset_n ? symbols + int'(symbol_valid != 0) : 0;
  end

endmodule

// Lane of the one-lane block, with its two SRAM banks
module ceq_tb_lane_work (
  input logic       clk,
  input logic       reset_n,
  input logic       test_mode,
  input logic       pass_start,
  input logic       pass_busy,
  input logic       body_write,
  input logic       weight_write,
  input logic       weight_owned,
  input logic       symbol_valid,
  input logic       issue,
  input logic       stage_5,
  input logic       stage_7,
  input logic [1:0] rx_a_select,
  input logic       rx_a_write,
  input logic [1:0] rx_b_select,
  input logic       rx_b_write,
  input logic [1:0] weight_select,
  input logic       weight_ram_write
);

  bit open = 1;
  bit lane = 0;
  bit symbol_sent = 0;
  bit [1:0] rx_a_read = '0;
  bit [1:0] rx_b_read = '0;
  bit [1:0] weight_read = '0;
  bit [1:0] rx_a_loads = '0;
  bit [1:0] rx_b_loads = '0;
  bit [1:0] weight_loads = '0;
  bit body_data = 0;
  bit weight_data = 0;
  bit [5:0] issued = '0;
  bit window = 0;
  bit window_imag = 0;
  bit [1:0] stages = '0;

  always @(posedge clk) begin
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_LANE, lane, open);
    for (int b = 0; b < 2; b++) begin
      ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_RX_A + b, rx_a_loads[b], open);
      ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_RX_B + b, rx_b_loads[b], open);
      ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_WEIGHT_READ + b, weight_loads[b], open);
    end
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_BODY_DATA, body_data, open);
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_WEIGHT_DATA, weight_data, open);
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_WINDOW, window, open);
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_WINDOW_IMAG, window_imag, open);
    for (int n = 0; n < 2; n++)
      ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_STAGE + n, stages[n], open);

    open = !reset_n || ceq_tb.scan_en;

    // A pass, a write into the lane, or an SRAM command at the macro pins. The output pass writes no
    // decision back, but the lane keeps the edge after each symbol, where that write-back was, since
    // the slot phase toggles on every lane edge and the later passes issue on it.
    lane = pass_start || pass_busy || body_write || weight_write || symbol_valid || symbol_sent
        || rx_a_select != 0 || rx_b_select != 0 || weight_select != 0;
    symbol_sent = reset_n && symbol_valid;

    // Read registers on the edge after their SRAM read
    rx_a_loads = rx_a_read;
    rx_b_loads = rx_b_read;
    weight_loads = weight_read;
    rx_a_read = (test_mode || rx_a_write) ? 2'b00 : rx_a_select;
    rx_b_read = (test_mode || rx_b_write) ? 2'b00 : rx_b_select;
    weight_read = (test_mode || weight_ram_write) ? 2'b00 : weight_select;

    // Write data
    body_data = body_write;
    weight_data = weight_write && weight_owned;

    // A slot enters the neighbour window four cycles after its issue. The newest imaginary leakage
    // loads only in the slot's second cycle, and shifts on with the rest of the window.
    window = pass_start || issued[3];
    window_imag = pass_start || issued[4];
    issued = reset_n ? {issued[4:0], issue} : '0;

    // Carrier stages
    stages = {stage_7, stage_5};
  end

endmodule

// Register file, a write performed on the aclk edge at which bvalid rises
module ceq_tb_register_work (
  input logic aclk,
  input logic reset_n,
  input logic s_axi_bvalid
);

  bit open = 1;
  bit responding = 0;

  always @(posedge aclk) begin
    ceq_tb_internal::expect_edge(ceq_tb_internal::GATE_REGISTERS, (s_axi_bvalid && !responding), open);
    open = !reset_n || ceq_tb.scan_en;
    responding = s_axi_bvalid;
  end

endmodule

bind ceq_tb ceq_tb_internal_monitor u_internal (.*);
bind ceq_tb ceq_tb_gate_monitor u_gate_monitor (.*);
bind RM_IHPSG13_1P_2048x64_c2_bm_bist ceq_tb_sram_check u_sram_check (
  .clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist ceq_tb_sram_check u_sram_check (
  .clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind sg13g2_slgcp_1 ceq_tb_gate_check u_gate_check (.gated_clock(GCLK));
bind ceq_clock_gate ceq_tb_clock_gate_check u_clock_check (.gated_clk(gated_clk));
bind ceq_band ceq_tb_band_check u_band_check (.*);
bind ceq_frame_ctrl ceq_tb_block_check u_block_check (.*);
bind ceq_interp ceq_tb_interp_check u_interp_check (.*);
bind ceq_hdr_corr ceq_tb_corr_check u_corr_check (.*);
bind ceq_hdr_corr ceq_tb_correlator_work u_gate_work (.*);
bind ceq_interp ceq_tb_interpolator_work u_gate_work (.*);
bind ceq_band ceq_tb_band_work u_gate_work (.*);
bind ceq_frame_ctrl ceq_tb_frame_work u_gate_work (.*);
bind ceq_rx_writer ceq_tb_writer_work u_gate_work (.*);
bind ceq_skid_buffer ceq_tb_skid_work u_gate_work (.*);
bind ceq_out ceq_tb_output_work u_gate_work (.*);
bind ceq_lane ceq_tb_lane_work u_gate_work (
  .clk, .reset_n, .test_mode, .pass_start, .pass_busy, .body_write, .weight_write, .weight_owned, .symbol_valid,
  .issue, .stage_5(stage[5]), .stage_7(stage[7]),
  .rx_a_select(rx_select[0]), .rx_a_write(rx_write[0]), .rx_b_select(rx_select[1]), .rx_b_write(rx_write[1]),
  .weight_select, .weight_ram_write);
bind ceq_axil_regs ceq_tb_register_work u_gate_work (.*);
