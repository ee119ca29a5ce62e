# Physical flow targets, included by the top Makefile

CEQ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
N_LANES ?= 1
FLOW_VARIANT ?= lanes$(N_LANES)
FLOW_WORK = $(CEQ_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(FLOW_VARIANT)

# The platform bars the scan clock gate, and its list can only be replaced from the command line. The updated kit
# bans four more cells (mk/kit.mk).
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 $(KIT_BANNED)

# Threads of each flow step. A routed result repeats exactly only at one thread count, and the release 1.2
# runs use 6.
FLOW_CORES ?= 6

# The platform sets its synthesis buffer (sg13g2_buf_1) and extraction rules outright, so both are given here too
ORFS_SETTINGS = DESIGN_CONFIG=$(CEQ_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	N_LANES=$(N_LANES) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	MIN_BUF_CELL_AND_PORTS="sg13g2_buf_2 A X" \
	RCX_RULES=$(KIT_RCX)
ORFS = $(MAKE) -C $(FLOW_HOME) $(ORFS_SETTINGS) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route final flow_clean check_floorplan check_floorplan_bad fix

# Every step reads the updated kit's copy under build/kit
synth floorplan place cts route final fix: kit_update

# Each target starts again from the committed sources
synth floorplan place cts route: flow_clean
	$(ORFS) $@

final: flow_clean
	$(ORFS) finish

flow_clean:
	$(ORFS) clean_all

# ECO fix stage
# It repairs the routed database into the variant FIX_VARIANT, where the flow's own report and stream steps then
# write 6_final.odb, .v, .spef and .gds. FIX_SPEF names a folder of per-corner SPEF files from a sign-off run;
# without it the flow's SPEF serves every corner.
# FIX_INPUT_VARIANT is the routed database that the stage starts from.
FIX_VARIANT = $(FLOW_VARIANT)_fix
FIX_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(FIX_VARIANT)
FIX_INPUT_VARIANT = $(FLOW_VARIANT)
FIX_INPUT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(FIX_INPUT_VARIANT)
FIX_SPEF ?=
FIX_ORFS = $(MAKE) -C $(FLOW_HOME) $(ORFS_SETTINGS) FLOW_VARIANT=$(FIX_VARIANT)

fix:
	$(FIX_ORFS) clean_all
	mkdir -p $(FIX_RESULTS)
	cp $(FIX_INPUT_RESULTS)/1_2_yosys.v $(FIX_INPUT_RESULTS)/6_final.sdc $(FIX_RESULTS)/
	cp $(FIX_INPUT_RESULTS)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	CEQ_FIX_INPUT=$(FIX_INPUT_RESULTS)/6_final.odb CEQ_FIX_SPEF=$(FIX_SPEF) \
		$(FIX_ORFS) RUN_SCRIPT=$(CEQ_ROOT)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=7_fix run
	$(FIX_ORFS) do-6_report do-gds

check_floorplan:
	python3 $(CEQ_ROOT)/scripts/check_floorplan.py \
		--config $(CEQ_ROOT)/flow/config.mk \
		--odb $(FLOW_RESULTS)/3_place.odb

# The small bad floorplan must be refused with its misses listed
check_floorplan_bad:
	python3 $(CEQ_ROOT)/scripts/check_floorplan.py \
		--config $(CEQ_ROOT)/flow/config.mk \
		--def $(CEQ_ROOT)/tests/cases/floorplan/bad.def; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 from the bad floorplan, got $$status"; exit 1; fi
