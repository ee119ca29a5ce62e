# Kit-update ECO of release 1.0 on its signed-off database

ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_START_VARIANT ?= $(FIX_VARIANT)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(ECO_VARIANT)
ECO_START_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(ECO_START_VARIANT)
ECO_WORK = $(CEQ_ROOT)/build/eco/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) $(ORFS_SETTINGS) FLOW_VARIANT=$(ECO_VARIANT) \
	DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SLOW_LIB_FILES="$(KIT_SLOW_LIB_FILES)" TYP_LIB_FILES="$(KIT_TYP_LIB_FILES)" \
	FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)" LIB_FILES="$(KIT_SLOW_LIB_FILES)" \
	RCX_RULES=$(KIT_RCX)

.PHONY: eco eco_parasitics eco_signoff

# Sign-off's own extraction of the start database on the updated kit, one SPEF a corner
eco_parasitics: kit_update
	$(SIGNOFF) run signoff/ceq_eco.toml -D variant=$(ECO_START_VARIANT) -D start=$(ECO_START_VARIANT) --only parasitics \
		--out $(ECO_WORK)/start_signoff
	ls $(ECO_WORK)/start_signoff/parasitics/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef

# The ECO writes 6_1_fill.odb of its own variant, where the flow's report and stream steps then run. They run
# one after the other: under make signoff's -j 2, a single call ran both at once and the stream step found no DEF.
eco: eco_parasitics
	$(ECO_ORFS) clean_all
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_RESULTS)/1_2_yosys.v $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	CEQ_ECO_INPUT=$(ECO_START_RESULTS)/6_final.odb CEQ_ECO_SPEF=$(ECO_WORK)/start_signoff/parasitics \
		CEQ_KIT_SETRC=$(KIT_SETRC) CEQ_KIT_BANNED="$(KIT_BANNED)" \
		$(ECO_ORFS) RUN_SCRIPT=$(CEQ_ROOT)/flow/eco_kit.tcl RUN_LOG_NAME_STEM=8_eco run
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
