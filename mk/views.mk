# Hand-off views of the signed-off block, and of the ECO database of release 1.0

VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The updated kit's standard cells (build/kit) and the kit's SRAMs, as flow/config.mk reads them
VIEWS_SLOW_LIB_FILES ?= $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
VIEWS_TYP_LIB_FILES ?= $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
VIEWS_FAST_LIB_FILES ?= $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(VIEWS_MACROS),$(VIEWS_KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
VIEWS_TECH_LEF ?= $(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

VIEWS_NAME ?= ceq
VIEWS_OUT ?= $(CEQ_ROOT)/build/views/$(VIEWS_NAME)
VIEWS_ODB ?= $(FIX_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FIX_RESULTS)/6_final.gds
VIEWS_SPEF_DIR ?= $(CEQ_ROOT)/build/signoff/$(VIEWS_NAME)/parasitics

# ECO database on the updated kit, whose Liberty files mk/kit.mk names
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_VIEWS_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(ECO_VARIANT)/6_final.odb
ECO_VIEWS_GDS ?= $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(ECO_VARIANT)/6_final.gds
ECO_VIEWS_SPEF_DIR ?= $(CEQ_ROOT)/build/signoff/ceq_eco/parasitics

# Views are built in a new folder, which replaces the old one only when every step has passed
VIEWS_NEW = $(VIEWS_OUT).new
VIEWS_SESSION = VIEWS_OUT=$(VIEWS_NEW) VIEWS_ODB=$(VIEWS_ODB) VIEWS_GDS=$(VIEWS_GDS) VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) \
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_ALL_LIBS="$(VIEWS_SLOW_LIB_FILES) $(VIEWS_TYP_LIB_FILES) $(VIEWS_FAST_LIB_FILES)" \
	timeout 3600 $(OPENROAD) -threads 2 -exit $(CEQ_ROOT)/scripts/views.tcl
views_time = TIMEFORMAT="views: $(1) session %1R s"

.PHONY: views eco_views views_bad

views:
	rm -rf $(VIEWS_NEW)
	mkdir -p $(VIEWS_NEW)/logs
	@set -o pipefail; $(call views_time,abstract); time VIEWS_STEP=abstract $(VIEWS_SESSION) 2>&1 | tee $(VIEWS_NEW)/logs/abstract.log
	@set -o pipefail; $(call views_time,slow_1p08V_125C); time VIEWS_STEP=liberty VIEWS_CORNER=slow_1p08V_125C VIEWS_LIBS="$(VIEWS_SLOW_LIB_FILES)" \
	  $(VIEWS_SESSION) 2>&1 | tee $(VIEWS_NEW)/logs/slow_1p08V_125C.log
	@set -o pipefail; $(call views_time,typ_1p20V_25C); time VIEWS_STEP=liberty VIEWS_CORNER=typ_1p20V_25C VIEWS_LIBS="$(VIEWS_TYP_LIB_FILES)" \
	  $(VIEWS_SESSION) 2>&1 | tee $(VIEWS_NEW)/logs/typ_1p20V_25C.log
	@set -o pipefail; $(call views_time,fast_1p32V_m40C); time VIEWS_STEP=liberty VIEWS_CORNER=fast_1p32V_m40C VIEWS_LIBS="$(VIEWS_FAST_LIB_FILES)" \
	  $(VIEWS_SESSION) 2>&1 | tee $(VIEWS_NEW)/logs/fast_1p32V_m40C.log
	@set -o pipefail; $(call views_time,check); time VIEWS_STEP=check $(VIEWS_SESSION) 2>&1 | tee $(VIEWS_NEW)/logs/check.log
	@TIMEFORMAT="views: copies of GDS, SDC and SPEF %1R s"; time { \
	  cp $(VIEWS_GDS) $(VIEWS_NEW)/ceq_top.gds && \
	  cp $(CEQ_ROOT)/constraints/ceq_func.sdc $(VIEWS_NEW)/ceq_top_func.sdc && \
	  cp $(CEQ_ROOT)/constraints/ceq_shift.sdc $(VIEWS_NEW)/ceq_top_shift.sdc && \
	  for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_NEW)/ceq_top_$$corner.spef || exit 1; done; }
	@for view in ceq_top.gds ceq_top_func.sdc ceq_top_shift.sdc $(foreach c,$(VIEWS_CORNERS),ceq_top_$(c).spef); do \
	  if [ ! -s $(VIEWS_NEW)/$$view ]; then echo "VIEWS FAIL nothing written to $(VIEWS_NEW)/$$view"; exit 1; fi; done
	rm -rf $(VIEWS_OUT)
	mv $(VIEWS_NEW) $(VIEWS_OUT)
	@ls -l $(VIEWS_OUT)

eco_views:
	@$(foreach name,KIT_SLOW_LIB_FILES KIT_TYP_LIB_FILES KIT_FAST_LIB_FILES,\
	  test -n "$(strip $($(name)))" || { echo "VIEWS FAIL $(name) is empty (mk/kit.mk, make kit_update)"; exit 1; };)
	$(MAKE) --no-print-directory views VIEWS_NAME=ceq_eco VIEWS_ODB=$(ECO_VIEWS_ODB) VIEWS_GDS=$(ECO_VIEWS_GDS) \
	  VIEWS_SPEF_DIR=$(ECO_VIEWS_SPEF_DIR) VIEWS_SLOW_LIB_FILES="$(KIT_SLOW_LIB_FILES)" \
	  VIEWS_TYP_LIB_FILES="$(KIT_TYP_LIB_FILES)" VIEWS_FAST_LIB_FILES="$(KIT_FAST_LIB_FILES)"

# A missing database and a missing SPEF folder must each be refused before any view is written
views_bad:
	mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory views VIEWS_OUT=$(CHECKS)/views_bad/odb \
	  VIEWS_ODB=$(CEQ_ROOT)/tests/cases/views/missing.odb > $(CHECKS)/views_bad_odb.log 2>&1; \
	status=$$?; cat $(CHECKS)/views_bad_odb.log; \
	if [ $$status -eq 0 ] || ! grep -q "^VIEWS FAIL missing input: .*/tests/cases/views/missing.odb" $(CHECKS)/views_bad_odb.log \
	    || [ -e $(CHECKS)/views_bad/odb.new/ceq_top.lef ]; then \
	  echo "expected the missing database to be refused, got exit $$status"; exit 1; fi
	$(MAKE) --no-print-directory views VIEWS_OUT=$(CHECKS)/views_bad/spef \
	  VIEWS_SPEF_DIR=$(CEQ_ROOT)/tests/cases/views/missing_parasitics > $(CHECKS)/views_bad_spef.log 2>&1; \
	status=$$?; cat $(CHECKS)/views_bad_spef.log; \
	if [ $$status -eq 0 ] || ! grep -q "^VIEWS FAIL missing input: .*SPEF folder .*/tests/cases/views/missing_parasitics" $(CHECKS)/views_bad_spef.log \
	    || [ -e $(CHECKS)/views_bad/spef.new/ceq_top.lef ]; then \
	  echo "expected the missing SPEF folder to be refused, got exit $$status"; exit 1; fi
