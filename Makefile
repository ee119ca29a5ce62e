# Ecossaise-CEQ build

SHELL := /bin/bash
CEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all design vectors model_check model_check_bad ci ci_function ci_flow ci_early signoff

all: design

include flow/flow.mk

# Targets of the ECO, the hand-off views and the further checks
-include $(sort $(wildcard $(CEQ_ROOT)/mk/*.mk))

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model_check:
	$(PYTHON) model/check_model.py

# A perturbed model must be refused by its checks, not by a usage error
model_check_bad:
	$(PYTHON) model/check_model.py --perturb slicer; test $$? -eq 1

# Checks run on every landing
# Sign-off loads the updated kit's Liberty and rules for its corners, so each run needs build/kit first.
ci_function: kit_update
	$(SIGNOFF) run signoff/ceq.toml --only lock,design,bench,coverage,mutants --out $(CEQ_ROOT)/build/signoff_function

ci_flow: place check_floorplan

ci_early: kit_update
	$(SIGNOFF) run signoff/ceq.toml --early $(FLOW_RESULTS)/3_place.odb --out $(CEQ_ROOT)/build/signoff_early

ci:
	@bash scripts/run_ci.sh

# The routed design: the flow to GDS, then the scripted ECO fix stage into the variant FIX_VARIANT
design:
	$(MAKE) final
	$(MAKE) fix

# Second fix round into AGAIN_VARIANT, on the fixed database timed with sign-off's own extraction of it. The
# first round times new nets by estimate, and in the first release 1.2 run the routed hold buffers took a lane
# path from +0.167 ns in that estimate to -0.229 ns in sign-off.
SIGNOFF_CORES ?= 8
AGAIN_VARIANT = $(FIX_VARIANT)_fix
AGAIN_SIGNOFF = $(CEQ_ROOT)/build/signoff_fix_again
fix_again:
	$(SIGNOFF) run signoff/ceq.toml -D variant=$(FIX_VARIANT) -j $(SIGNOFF_CORES) --only parasitics --out $(AGAIN_SIGNOFF)
	$(MAKE) fix FIX_INPUT_VARIANT=$(FIX_VARIANT) FIX_VARIANT=$(AGAIN_VARIANT) FIX_SPEF=$(AGAIN_SIGNOFF)/parasitics

# Full sign-off from a clean checkout: the block on the updated kit, then its own checks. The run renews
# runs/signoff.csv.
signoff: design
	$(MAKE) --no-print-directory fix_again
	$(MAKE) --no-print-directory signoff_block FIX_VARIANT=$(AGAIN_VARIANT)

signoff_block:
	$(SIGNOFF) run signoff/ceq.toml -D variant=$(FIX_VARIANT) -j $(SIGNOFF_CORES) --record; status=$$?; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

# Kit-update ECO of release 1.0
# These targets serve release 1.0 only, whose routed database the ECO changed (tag v1.0). They stay out of
# signoff, release and CI, because release 1.1 is built from the RTL on the updated kit.
signoff_eco: eco
	$(SIGNOFF) run signoff/ceq_eco.toml -D variant=$(ECO_VARIANT) -D start=$(FIX_VARIANT) -j $(SIGNOFF_CORES) \
		--record; status=$$?; \
	$(MAKE) --no-print-directory eco_own_checks || status=1; \
	exit $$status

# After make signoff: the block under the release bars, compared with the figures just recorded, then its
# hand-off views
release:
	$(MAKE) --no-print-directory release_block FIX_VARIANT=$(AGAIN_VARIANT)
	$(MAKE) --no-print-directory views FIX_VARIANT=$(AGAIN_VARIANT)

release_block:
	$(SIGNOFF) run signoff/ceq.toml -D variant=$(FIX_VARIANT) -j $(SIGNOFF_CORES) --release

# Release 1.0 only, like signoff_eco
release_eco:
	$(SIGNOFF) run signoff/ceq_eco.toml -D variant=$(ECO_VARIANT) -D start=$(FIX_VARIANT) -j $(SIGNOFF_CORES) --release

# Own checks of what sign-off does not measure
SCAN_ODB ?= $(FIX_RESULTS)/6_final.odb
CLOCK_ODB ?= $(FIX_RESULTS)/6_final.odb
HOLD_ODB ?= $(FIX_RESULTS)/6_final.odb
BANNED_ODB ?= $(FIX_RESULTS)/6_final.odb
CHECKS = $(CEQ_ROOT)/build/checks
OPENROAD = openroad -no_init -no_splash

.PHONY: scan_sim scan_sim_placed scan_sim_bad clock_report clock_report_bad hold_area hold_area_bad reset_x reset_x_bad \
	banned_cells banned_cells_bad clock_power clock_power_bad own_checks eco_own_checks signoff_block signoff_eco release release_block release_eco

scan_sim:
	bash $(CEQ_ROOT)/scripts/scan_shift_sim.sh $(SCAN_ODB)

# Chains are stitched after global placement, so CI checks them on the placed database
scan_sim_placed:
	bash $(CEQ_ROOT)/scripts/scan_shift_sim.sh $(FLOW_RESULTS)/3_place.odb

scan_sim_bad:
	mkdir -p $(CHECKS)
	bash $(CEQ_ROOT)/scripts/scan_shift_sim.sh --cut $(FLOW_RESULTS)/3_place.odb > $(CHECKS)/scan_sim_bad.log; \
	status=$$?; cat $(CHECKS)/scan_sim_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^SCAN-TRACE FAIL chain 3 broken" $(CHECKS)/scan_sim_bad.log \
	    || ! grep -q "^SCAN-SIM FAIL" $(CHECKS)/scan_sim_bad.log; then \
	  echo "expected the cut chain to be refused by trace and simulation, got exit $$status"; exit 1; fi

# Cells and layer RC of the updated kit, as the flow reads them
CLOCK_REPORT_KIT = CLOCK_REPORT_CELL_LIBS=$(KIT_DIR)/lib CLOCK_REPORT_SETRC=$(KIT_SETRC) CLOCK_REPORT_RCX=$(KIT_RCX)

clock_report:
	CLOCK_REPORT_ODB=$(CLOCK_ODB) $(CLOCK_REPORT_KIT) $(OPENROAD) -threads 4 -exit $(CEQ_ROOT)/scripts/clock_report.tcl

clock_report_bad:
	mkdir -p $(CHECKS)
	CLOCK_REPORT_ODB=$(FLOW_RESULTS)/3_place.odb CLOCK_REPORT_CORNERS=slow $(CLOCK_REPORT_KIT) \
	  $(OPENROAD) -threads 4 -exit $(CEQ_ROOT)/scripts/clock_report.tcl > $(CHECKS)/clock_report_bad.log; \
	status=$$?; cat $(CHECKS)/clock_report_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "the database is from before CTS" $(CHECKS)/clock_report_bad.log; then \
	  echo "expected the placed database to be refused, got exit $$status"; exit 1; fi

# Clock network power after the tree, each gate open for its share of the workload (make power_duty)
CLOCK_POWER_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_POWER_RUN ?= $(CEQ_ROOT)/build/power/workload.log
CLOCK_POWER = CLOCK_POWER_CELL_LIBS=$(KIT_DIR)/lib CLOCK_POWER_SETRC=$(KIT_SETRC) \
	$(OPENROAD) -threads 4 -exit $(CEQ_ROOT)/scripts/clock_power.tcl

clock_power:
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_RUN=$(CLOCK_POWER_RUN) $(CLOCK_POWER)

# A workload log that counts no gate must be refused, on the placed database that CI builds
clock_power_bad:
	mkdir -p $(CHECKS)
	CLOCK_POWER_ODB=$(FLOW_RESULTS)/3_place.odb CLOCK_POWER_RUN=$(CEQ_ROOT)/tests/cases/power/clk_only.log $(CLOCK_POWER) \
	  > $(CHECKS)/clock_power_bad.log; status=$$?; cat $(CHECKS)/clock_power_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^CLOCK-POWER FAIL gate .* has no count" $(CHECKS)/clock_power_bad.log; then \
	  echo "expected the log without gate counts to be refused, got exit $$status"; exit 1; fi

hold_area:
	HOLD_AREA_ODB=$(HOLD_ODB) $(OPENROAD) -threads 1 -exit $(CEQ_ROOT)/scripts/hold_area.tcl

hold_area_bad:
	mkdir -p $(CHECKS)
	HOLD_AREA_ODB=$(HOLD_ODB) HOLD_AREA_LIMIT=0 \
	  $(OPENROAD) -threads 1 -exit $(CEQ_ROOT)/scripts/hold_area.tcl > $(CHECKS)/hold_area_bad.log; \
	status=$$?; cat $(CHECKS)/hold_area_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^HOLD-AREA FAIL .* limit 0 %" $(CHECKS)/hold_area_bad.log; then \
	  echo "expected a limit of zero to be refused, got exit $$status"; exit 1; fi

reset_x:
	bash $(CEQ_ROOT)/scripts/reset_x_sim.sh $(FLOW_RESULTS)/1_2_yosys.v

# Without a reset the control outputs stay unknown, which must be refused
reset_x_bad:
	bash $(CEQ_ROOT)/scripts/reset_x_sim.sh --skip-reset $(FLOW_RESULTS)/1_2_yosys.v; test $$? -eq 1

# Cells that the updated kit bans
BANNED_CHECK = $(OPENROAD) -threads 1 -python $(CEQ_ROOT)/scripts/eco_checks.py banned

banned_cells:
	$(BANNED_CHECK) $(BANNED_ODB)

# A copy of the database with one buffer made a sg13g2_buf_1 must be refused
banned_cells_bad:
	mkdir -p $(CHECKS)
	$(OPENROAD) -threads 1 -python $(CEQ_ROOT)/tests/cases/eco_checks/make_bad_eco.py banned $(BANNED_ODB) \
	  $(CHECKS)/banned_bad.odb
	$(BANNED_CHECK) $(CHECKS)/banned_bad.odb > $(CHECKS)/banned_cells_bad.log; \
	status=$$?; cat $(CHECKS)/banned_cells_bad.log; rm -f $(CHECKS)/banned_bad.odb; \
	if [ $$status -ne 1 ] || ! grep -q "^BANNED-CELLS FAIL 1 banned instances .*sg13g2_buf_1 1)" \
	    $(CHECKS)/banned_cells_bad.log; then \
	  echo "expected the copy with one sg13g2_buf_1 to be refused, got exit $$status"; exit 1; fi

own_checks: scan_sim clock_report hold_area reset_x check_floorplan banned_cells

# On the ECO database of release 1.0, with the updated kit's views. The four-state reset simulation and the
# floorplan check read the synthesized netlist and the placed database, which the ECO leaves as they are.
eco_own_checks:
	status=0; \
	$(MAKE) --no-print-directory scan_sim SCAN_ODB=$(ECO_RESULTS)/6_final.odb \
		SCAN_SIM_OUT=build/checks/scan_eco || status=1; \
	CLOCK_REPORT_CELL_LIBS=$(KIT_DIR)/lib CLOCK_REPORT_SETRC=$(KIT_SETRC) CLOCK_REPORT_RCX=$(KIT_RCX) \
		CLOCK_REPORT_OUT=$(CHECKS)/clock_eco \
		$(MAKE) --no-print-directory clock_report CLOCK_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory hold_area HOLD_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory banned_cells BANNED_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory eco_changes || status=1; \
	exit $$status

# Worst paths per mode and corner from a sign-off run's timing reports
PATHS_FROM ?= $(CEQ_ROOT)/build/signoff/ceq/timing
PATHS_LABEL ?= $(FIX_VARIANT)
PATHS_OUT ?= $(CEQ_ROOT)/build/checks/paths.txt
.PHONY: path_excerpts path_excerpts_bad
path_excerpts:
	mkdir -p $(dir $(PATHS_OUT))
	$(PYTHON) scripts/path_excerpts.py $(PATHS_FROM) --label $(PATHS_LABEL) --out $(PATHS_OUT)

# A report cut before its slack line, and a missing hold report, must be refused
path_excerpts_bad:
	$(PYTHON) scripts/path_excerpts.py tests/cases/path_excerpts/bad --label bad --out $(CEQ_ROOT)/build/checks/paths_bad.txt; \
	test $$? -eq 1
