# Register duty on the workload, and sign-off power by unit and register group

# POWER_RELEASE=v1.1 measures the duty of a tagged release's RTL and bench instead of the working tree, to go
# with that release's sign-off power. INSTANCES and NETLIST are a sign-off run's power/instances.tsv and the
# routed netlist it read.
POWER_RELEASE ?=
POWER_OUT = $(CEQ_ROOT)/build/power$(if $(POWER_RELEASE),/$(POWER_RELEASE))
POWER_ROOT = $(if $(POWER_RELEASE),$(POWER_OUT)/source,$(CEQ_ROOT))
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CEQ_ROOT)/design.json"))["macros"]))')
POWER_LIBERTY = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(POWER_MACROS),$(POWER_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_MODELS = $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/ceq_tb_cells.sv
POWER_RUN = +test=workload +period_ns=11.111
POWER_THREADS ?= 2
INSTANCES ?=
NETLIST ?=

.PHONY: power_duty power_tables power_tables_bad

power_duty:
	mkdir -p $(POWER_OUT)
	$(if $(POWER_RELEASE),rm -rf $(POWER_ROOT) && mkdir -p $(POWER_ROOT) && \
	  git -C $(CEQ_ROOT) archive $(POWER_RELEASE) design.json rtl tb tests/cases | tar -x -C $(POWER_ROOT))
	$(PYTHON) $(CEQ_ROOT)/scripts/power_monitor.py --root $(POWER_ROOT) $(addprefix --liberty ,$(POWER_LIBERTY)) \
	  --groups $(POWER_OUT)/groups.json --monitor $(POWER_OUT)/ceq_power_monitor.sv
	cd $(POWER_ROOT) && sources=$$($(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	  print(" ".join(d["files"] + d["bench"]["files"]))') && \
	nice verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
	  --top-module ceq_tb -j $(POWER_THREADS) -O1 --Mdir $(POWER_OUT)/obj -o bench $(POWER_MODELS) $$sources \
	  $(POWER_OUT)/ceq_power_monitor.sv > $(POWER_OUT)/build.log 2>&1 || { tail -40 $(POWER_OUT)/build.log; exit 1; }
	cd $(POWER_ROOT) && start=$$(date +%s); \
	timeout 300 nice $(POWER_OUT)/obj/bench $(POWER_RUN) > $(POWER_OUT)/workload.log 2>&1; status=$$?; \
	grep -E "^(FIGURE|BENCH)" $(POWER_OUT)/workload.log; \
	echo "power_duty: workload run ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

power_tables: power_duty
	mkdir -p $(CHECKS)
	$(PYTHON) $(CEQ_ROOT)/scripts/power_tables.py --groups $(POWER_OUT)/groups.json --run $(POWER_OUT)/workload.log \
	  $(if $(INSTANCES)$(NETLIST),--instances "$(INSTANCES)" --netlist "$(NETLIST)" $(addprefix --liberty ,$(POWER_LIBERTY))) \
	  --out $(CHECKS)/power_tables.rst

# A report without a power column, and one cut in the middle of a line, must each be refused. The report is
# read before anything else, so these runs need no bench or netlist.
POWER_BAD = no_power_column:no.total_w.*column truncated:fields.for.6.columns

power_tables_bad:
	mkdir -p $(CHECKS)
	status=0; \
	for entry in $(POWER_BAD); do \
	  name=$${entry%%:*}; message=$${entry#*:}; log=$(CHECKS)/power_tables_bad_$$name.log; \
	  $(PYTHON) $(CEQ_ROOT)/scripts/power_tables.py --groups none --run none --netlist none --liberty none \
	    --instances $(CEQ_ROOT)/tests/cases/power/$$name.tsv > $$log 2>&1; result=$$?; cat $$log; \
	  if [ $$result -ne 1 ] || ! grep -q "^ERROR power tables: .*$$message" $$log; then \
	    echo "power_tables_bad: $$name.tsv was not refused as expected, exit $$result"; status=1; fi; \
	done; \
	exit $$status
