# Run-time copy of the kit views changed by the late kit update

KIT_DIR = $(CEQ_ROOT)/build/kit

KIT_SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
KIT_TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
KIT_FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

KIT_SETRC = $(KIT_DIR)/setRC.tcl

# Sign-off scales these rules for its max and min corners only under this file name
KIT_RCX = $(KIT_DIR)/rcx/IHP_rcx_patterns.rules

KIT_BANNED = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_mux4_1
KIT_DONT_USE = $(FLOW_DONT_USE)

.PHONY: kit_update kit_update_bad

# KIT_READY=1 reuses the views already written, so that steps run side by side never rewrite them while
# another step reads them
kit_update:
ifeq ($(KIT_READY),1)
	@test -s $(KIT_RCX) && test -s $(KIT_SETRC) || { echo "KIT_READY=1 but $(KIT_DIR) is incomplete"; exit 1; }
else
	$(PYTHON) $(CEQ_ROOT)/scripts/kit_update.py --pdk-root "$(PDK_ROOT)" --flow-home "$(FLOW_HOME)" --out $(KIT_DIR)
endif

# A Liberty file without sg13g2_mux4_1 and rules without Metal3 must both be refused
kit_update_bad:
	mkdir -p $(CEQ_ROOT)/build/checks
	rm -rf $(CEQ_ROOT)/build/checks/kit_bad
	$(PYTHON) $(CEQ_ROOT)/scripts/kit_update.py --pdk-root "$(PDK_ROOT)" --flow-home "$(FLOW_HOME)" \
	  --liberty $(CEQ_ROOT)/tests/cases/kit_update/missing_mux4.lib \
	  --rules $(CEQ_ROOT)/tests/cases/kit_update/IHP_rcx_patterns.rules \
	  --out $(CEQ_ROOT)/build/checks/kit_bad > $(CEQ_ROOT)/build/checks/kit_update_bad.log 2>&1; \
	status=$$?; cat $(CEQ_ROOT)/build/checks/kit_update_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "sg13g2_mux4_1 not found in .*missing_mux4.lib" $(CEQ_ROOT)/build/checks/kit_update_bad.log \
	    || ! grep -q "no Metal3 pattern sections" $(CEQ_ROOT)/build/checks/kit_update_bad.log \
	    || [ -e $(CEQ_ROOT)/build/checks/kit_bad ]; then \
	  echo "expected the missing cell and the missing Metal3 rules to be refused, got exit $$status"; exit 1; fi
