# Physical flow targets, included by the top Makefile

CEQ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
N_LANES ?= 1
FLOW_VARIANT ?= lanes$(N_LANES)
FLOW_WORK = $(CEQ_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(FLOW_VARIANT)

# The platform bars the scan clock gate, and its list can only be replaced from the command line
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CEQ_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	N_LANES=$(N_LANES) \
	NUM_CORES=8 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place cts route final flow_clean check_floorplan check_floorplan_bad

# Each target starts again from the committed sources
synth floorplan place cts route: flow_clean
	$(ORFS) $@

final: flow_clean
	$(ORFS) finish

flow_clean:
	$(ORFS) clean_all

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
