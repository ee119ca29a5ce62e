# Testbench builds outside sign-off: the two-lane configuration, and the checks inside the block

BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_KIT)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $(BENCH_KIT)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CEQ_ROOT)/tb/ceq_tb_cells.sv
BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CEQ_ROOT)/design.json"))["files"]))')
BENCH_TB = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CEQ_ROOT)/design.json"))["bench"]["files"]))')
BENCH_OUT ?= $(CEQ_ROOT)/build/bench

# Shell functions of the recipes: build FOLDER DEFINES-AND-SOURCES, from the project root, and passed LOG,
# which needs BENCH PASS as the last line before Verilator's report and no BENCH FAIL
BENCH_SHELL = build() { \
	  mkdir -p "$$1" && (cd $(CEQ_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	    -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL --top-module ceq_tb -j 2 -O1 --Mdir "$$1/obj" -o bench \
	    $(BENCH_MODELS) $${@:2} > "$$1/build.log" 2>&1) || { tail -40 "$$1/build.log"; return 1; }; }; \
	passed() { [ "$$(grep -v '^- ' "$$1" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$$1"; }

.PHONY: vectors_lanes2 bench_lanes2_build bench_lanes2 bench_lanes2_bad bench_internal_build bench_internal \
	bench_internal_bad bench_gates_bad recip_check recip_check_bad band_vectors band_vectors_bad band_check band_check_bad

# Two lanes

BENCH_LANES2_CASES = workload boundary

vectors_lanes2:
	cd $(CEQ_ROOT) && $(PYTHON) model/gen_vectors.py --out tests/cases/lanes2 --lanes 2 --only $(BENCH_LANES2_CASES)

bench_lanes2_build:
	$(BENCH_SHELL); build $(BENCH_OUT)/lanes2 -DCEQ_TB_LANES=2 $(BENCH_RTL) $(BENCH_TB)

# The workload runs all four bodies
bench_lanes2: bench_lanes2_build
	$(BENCH_SHELL); cd $(CEQ_ROOT); status=0; \
	for name in $(BENCH_LANES2_CASES); do \
	  log=$(BENCH_OUT)/lanes2/$$name.log; \
	  bodies=""; [ $$name = workload ] && bodies=+bodies=4; \
	  start=$$(date +%s); \
	  $(BENCH_OUT)/lanes2/obj/bench +test=$$name +case=lanes2/$$name $$bodies > $$log 2>&1; \
	  grep -E "^(case|symbols|FIGURE|BENCH)" $$log; \
	  if passed $$log && grep -q "vectors for 2 lanes" $$log; then \
	    echo "bench_lanes2: $$name passed in $$(( $$(date +%s) - start )) s"; \
	  else echo "bench_lanes2: $$name FAILED, see $$log"; status=1; fi; \
	done; \
	exit $$status

# The one-lane boundary vectors differ from the two-lane output in body 1, which the bench must refuse
bench_lanes2_bad: bench_lanes2_build
	$(BENCH_SHELL); cd $(CEQ_ROOT); log=$(BENCH_OUT)/lanes2/bad.log; \
	$(BENCH_OUT)/lanes2/obj/bench +test=boundary +case=boundary > $$log 2>&1; \
	grep -E "^(case|symbols|BENCH)" $$log; \
	if passed $$log || ! grep -q "differs from its expected symbols" $$log; then \
	  echo "expected the one-lane vectors to mismatch, see $$log"; exit 1; fi

# Checks inside the block, on every sign-off run

# Sign-off's twelve runs and the one-lane directed runs below
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(CEQ_ROOT)/design.json"))["bench"]["plusargs"]))') \
	$(patsubst 1:%,%,$(filter 1:%,$(BENCH_DEFECT_RUNS)))

bench_internal_build:
	$(BENCH_SHELL); build $(BENCH_OUT)/internal $(BENCH_RTL) $(BENCH_TB) tb/ceq_tb_internal.sv

bench_internal: bench_internal_build
	$(BENCH_SHELL); cd $(CEQ_ROOT); status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_OUT)/internal/$${run//[+=,]/_}.log; \
	  $(BENCH_OUT)/internal/obj/bench $${run//,/ } +period_ns=11.111 > $$log 2>&1; \
	  if passed $$log && grep -q "^internal checks: " $$log; then echo "bench_internal: $$run passed"; \
	  else grep "BENCH\|note" $$log; echo "bench_internal: $$run FAILED, see $$log"; status=1; fi; \
	done; \
	exit $$status

# Each mutant in tests/cases/mutants, applied to a copy of rtl/, must fail its run through the check named
BENCH_MUTANTS = 13_weight_read_in_write:+test=workload:read.enable.high.during.a.write \
	92_compare_valid_stall:+test=backpressure,+seed=3:valid.tags.in.the.interpolator.pipeline \
	94_accumulator_idle:+test=workload:changed.to.*without.a.valid.sample \
	95_in_block_after_skip:+test=malformed_dft:follows.dft_last.but.was.taken.as.part.of.the.block.before.it \
	97_band_gate_open:+test=workload:band.builder.clock.running \
	98_read_gate_open:+test=workload:clock.gate.u_lane_0.g_read.1..u_gate_rx_a.passed.an.edge \
	99_queue_gate_open:+test=workload:clock.gate.u_out.g_queue.3..u_gate.passed.an.edge \
	band_carrier_wrap:+test=malformed_dft:written.to.carrier \
	17_behind_high_bit:+test=pairing_held_taps:STATUS.has.BODY_DROPPED,.expected.none \
	100_done_and_pop:+test=pairing_at_tap_end:of.4.bodies.came.out.equal.to.their.expected.symbols

bench_internal_bad:
	$(BENCH_SHELL); status=0; \
	for entry in $(BENCH_MUTANTS); do \
	  IFS=: read -r name run message <<< "$$entry"; \
	  folder=$(BENCH_OUT)/mutants/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(CEQ_ROOT)/rtl $$folder/; \
	  patch -s -p0 -d $$folder < $(CEQ_ROOT)/tests/cases/mutants/$$name.diff || { status=1; continue; }; \
	  build $$folder $$(echo $(BENCH_RTL) | sed "s|rtl/|$$folder/rtl/|g") $(BENCH_TB) tb/ceq_tb_internal.sv \
	    || { status=1; continue; }; \
	  (cd $(CEQ_ROOT) && $$folder/obj/bench $${run//,/ } +period_ns=11.111 > $$folder/run.log 2>&1); \
	  grep -m 1 "BENCH FAIL" $$folder/run.log; \
	  if passed $$folder/run.log || ! grep -q "BENCH FAIL: .*$$message" $$folder/run.log; then \
	    echo "bench_internal_bad: mutant $$name was not refused by its check"; status=1; fi; \
	done; \
	exit $$status

# Every clock gate held open in turn, in the one internal build, must be refused by its own check. A run
# stops at its first failure, which must be the check naming that gate. The bench lists the gates it checks.
BENCH_GATE_RUN = +test=workload +period_ns=11.111 +max_errors=1

bench_gates_bad: bench_internal_build
	$(BENCH_SHELL); cd $(CEQ_ROOT); folder=$(BENCH_OUT)/gates; rm -rf $$folder; mkdir -p $$folder; \
	$(BENCH_OUT)/internal/obj/bench +gate_list > $$folder/list.log 2>&1; \
	sed -n 's/^clock gate: //p' $$folder/list.log > $$folder/gates.txt; \
	total=$$(wc -l < $$folder/gates.txt); \
	[ "$$total" -gt 0 ] || { echo "bench_gates_bad: the bench listed no clock gates, see $$folder/list.log"; exit 1; }; \
	held_open() { \
	  log=$$folder/$$(echo "$$1" | tr '[].' '___').log; \
	  timeout 120 $(BENCH_OUT)/internal/obj/bench $(BENCH_GATE_RUN) +gate_open="$$1" > $$log 2>&1; \
	  first=$$(grep -m 1 "BENCH FAIL" $$log); \
	  if [[ "$$first" == "BENCH FAIL: clock gate $$1 passed an edge"* ]] && ! passed $$log; then \
	    cycle=$${first##* }; echo "bench_gates_bad: $$1 held open, refused at cycle $${cycle%)}"; \
	  else echo "bench_gates_bad: $$1 held open, NOT refused by its check, see $$log"; return 1; fi; }; \
	export -f held_open passed; export folder; \
	xargs -P 3 -n 1 bash -c 'held_open "$$1"' _ < $$folder/gates.txt > $$folder/summary.txt; \
	sort $$folder/summary.txt; refused=$$(grep -c ", refused at" $$folder/summary.txt); \
	echo "bench_gates_bad: $$refused of $$total clock gates held open were refused by their check"; \
	[ "$$refused" -eq "$$total" ]

# Reciprocal, every divisor from 2^15 to 2^16 - 1 against floor(2^31 / Dn), at the latency that the band
# builder's delay lines assume

RECIP_LATENCY = $(shell sed -n 's/^ *localparam int RECIP_LATENCY = \([0-9]*\);.*/\1/p' $(CEQ_ROOT)/rtl/ceq_band.sv)
RECIP_SHELL = recip() { \
	  [ -n "$(RECIP_LATENCY)" ] || { echo "no RECIP_LATENCY in rtl/ceq_band.sv"; return 1; }; \
	  mkdir -p "$$1" && (cd $(CEQ_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ceq_recip_tb -GLATENCY=$(RECIP_LATENCY) -j 2 --Mdir "$$1/obj" -o recip \
	    tests/cases/recip/ceq_recip_tb.sv "$$2" > "$$1/build.log" 2>&1) || { tail -40 "$$1/build.log"; return 1; }; \
	  "$$1/obj/recip" > "$$1/run.log" 2>&1; grep "^RECIP\|^divisor" "$$1/run.log"; \
	  [ "$$(grep -v '^- ' "$$1/run.log" | tail -n 1 | cut -d: -f1)" = "RECIP PASS" ]; }

recip_check:
	$(RECIP_SHELL); recip $(BENCH_OUT)/recip $(CEQ_ROOT)/rtl/ceq_recip.sv

# Without its case for Dn = 2^15 the first stage is wrong for that divisor alone
recip_check_bad:
	$(RECIP_SHELL); folder=$(BENCH_OUT)/recip_bad; rm -rf $$folder; mkdir -p $$folder; cp -r $(CEQ_ROOT)/rtl $$folder/; \
	patch -s -p0 -d $$folder < $(CEQ_ROOT)/tests/cases/mutants/recip_minimum_divisor.diff || exit 1; \
	if recip $$folder $$folder/rtl/ceq_recip.sv || ! grep -q "^RECIP FAIL: 2 of 65536" $$folder/run.log; then \
	  echo "recip_check_bad: the mutant was not refused as expected, see $$folder/run.log"; exit 1; fi

# Band builder against the model, with words that reach every saturation and shift branch of its arithmetic.
# The check first regenerates the vectors, which must equal those in tests/cases/band.

BAND_SHELL = band() { \
	  mkdir -p "$$1" && (cd $(CEQ_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	    -Wno-style --top-module ceq_band_tb -j 2 --Mdir "$$1/obj" -o band -y "$$2" +libext+.sv \
	    -v tb/ceq_tb_cells.sv tests/cases/band/ceq_band_tb.sv > "$$1/build.log" 2>&1) \
	    || { tail -40 "$$1/build.log"; return 1; }; \
	  (cd $(CEQ_ROOT) && timeout 120 "$$1/obj/band" > "$$1/run.log" 2>&1); grep "^BAND\|^word\|^  " "$$1/run.log"; \
	  [ "$$(grep -v '^- ' "$$1/run.log" | tail -n 1 | cut -d: -f1)" = "BAND PASS" ]; }

band_vectors:
	cd $(CEQ_ROOT) && $(PYTHON) model/gen_band_cases.py --out tests/cases/band

# Without the words that shift left by more than 14 the generator must refuse to write any vectors
band_vectors_bad:
	cd $(CEQ_ROOT); folder=$(BENCH_OUT)/band_vectors_bad; rm -rf $$folder; mkdir -p $(BENCH_OUT); \
	$(PYTHON) model/gen_band_cases.py --out $$folder --omit "s < -14" > $$folder.log 2>&1; status=$$?; \
	tail -n 1 $$folder.log; \
	if [ $$status -ne 1 ] || [ -e $$folder ] || [ "$$(tail -n 1 $$folder.log)" != "unreached: s < -14" ]; then \
	  echo "band_vectors_bad: expected the generator to refuse, got exit $$status, see $$folder.log"; exit 1; fi

band_check:
	$(BAND_SHELL); cd $(CEQ_ROOT); start=$$(date +%s); folder=$(BENCH_OUT)/band; rm -rf $$folder; \
	$(PYTHON) model/gen_band_cases.py --out $$folder/vectors || exit 1; \
	for name in blocks responses weights; do \
	  cmp -s $$folder/vectors/$$name.hex tests/cases/band/$$name.hex \
	    || { echo "band_check: tests/cases/band/$$name.hex differs from the model's, see make band_vectors"; exit 1; }; \
	done; \
	band $$folder rtl || { echo "band_check: FAILED, see $$folder/run.log"; exit 1; }; \
	echo "band_check: passed in $$(( $$(date +%s) - start )) s"

# With sat12 low giving -2047 the slope terms at the lower limit are wrong, and only those
band_check_bad:
	$(BAND_SHELL); start=$$(date +%s); folder=$(BENCH_OUT)/band_bad; rm -rf $$folder; mkdir -p $$folder; \
	cp -r $(CEQ_ROOT)/rtl $$folder/; \
	patch -s -p0 -d $$folder < $(CEQ_ROOT)/tests/cases/mutants/band_slope_low_limit.diff || exit 1; \
	if band $$folder $$folder/rtl || ! grep -q "^BAND FAIL: [0-9]* of " $$folder/run.log; then \
	  echo "band_check_bad: the mutant was not refused as expected, see $$folder/run.log"; exit 1; fi; \
	echo "band_check_bad: the mutant was refused in $$(( $$(date +%s) - start )) s"

# Directed runs of the header chips, response pairing, a stray response and a head lost with its sof, in
# the one-lane and two-lane builds. Each entry is LANES:PLUSARGS, with commas for spaces. Two lanes end
# the passes sooner, so with the four bodies of the vectors a tap block falls behind the next body only
# above a turnaround of about 104,000 cycles, and that build also runs 110,000. The runs of
# pairing_at_tap_end offer each response's first word from 6 cycles before to 2 cycles after the last tap
# of the next tap block, three cycles a run.

BENCH_DEFECT_RUNS = 1:+test=pn_header 1:+test=pn_header,+pn_phase=17 1:+test=pairing_turnaround \
	1:+test=pairing_malformed 1:+test=stray_response 1:+test=stray_response,+taps_after_hold \
	1:+test=lost_sof 1:+test=lost_sof,+lost_at_frame \
	2:+test=pn_header 2:+test=pn_header,+pn_phase=17 2:+test=pairing_turnaround,+case=lanes2/workload \
	2:+test=pairing_turnaround,+turnaround=110000,+case=lanes2/workload \
	2:+test=pairing_malformed,+case=lanes2/workload 2:+test=stray_response,+case=lanes2/workload \
	2:+test=stray_response,+taps_after_hold,+case=lanes2/workload 2:+test=lost_sof,+case=lanes2/workload \
	2:+test=lost_sof,+lost_at_frame,+case=lanes2/workload \
	1:+test=pairing_held_taps 1:+test=pairing_at_tap_end,+response_offset=-6 1:+test=pairing_at_tap_end \
	1:+test=pairing_at_tap_end,+response_offset=0 2:+test=pairing_held_taps,+case=lanes2/workload \
	2:+test=pairing_at_tap_end,+response_offset=-6,+case=lanes2/workload \
	2:+test=pairing_at_tap_end,+case=lanes2/workload \
	2:+test=pairing_at_tap_end,+response_offset=0,+case=lanes2/workload

.PHONY: bench_defects_build bench_defects

bench_defects_build: bench_lanes2_build
	$(BENCH_SHELL); build $(BENCH_OUT)/lanes1 $(BENCH_RTL) $(BENCH_TB)

# A run that crashes or runs out of time has no BENCH PASS, and a run on vectors for another lane count
# fails too
bench_defects: bench_defects_build
	$(BENCH_SHELL); cd $(CEQ_ROOT); status=0; \
	for entry in $(BENCH_DEFECT_RUNS); do \
	  lanes=$${entry%%:*}; run=$${entry#*:}; \
	  log=$(BENCH_OUT)/lanes$$lanes/defect$$(echo "$$run" | tr '+=,/' '____').log; \
	  start=$$(date +%s); \
	  timeout 120 $(BENCH_OUT)/lanes$$lanes/obj/bench $${run//,/ } > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && passed $$log && { ! grep -q "^case " $$log || grep -q "vectors for $$lanes lanes" $$log; }; \
	  then echo "bench_defects: $$lanes-lane $$run passed in $$(( $$(date +%s) - start )) s"; \
	  else grep -m 1 "BENCH FAIL" $$log; \
	    echo "bench_defects: $$lanes-lane $$run FAILED (exit $$code) in $$(( $$(date +%s) - start )) s, see $$log"; \
	    status=1; fi; \
	done; \
	exit $$status
