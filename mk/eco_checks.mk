# ECO checks of release 1.0: changed share, macro places, and banned cells by stage. The banned-cell count is
# one of the block's own checks (Makefile).

ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_START ?= $(FIX_RESULTS)/6_final.odb
ECO_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/ceq/$(ECO_VARIANT)
ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_CHANGE_LIMIT ?= 5
ECO_CHECK_DIR ?= $(CEQ_ROOT)/build/checks
ECO_CHANGE_LIST ?= $(ECO_CHECK_DIR)/eco_changes_$(ECO_VARIANT).txt
ECO_CHECKS = openroad -no_init -no_splash -threads 1 -python $(CEQ_ROOT)/scripts/eco_checks.py
ECO_BAD = openroad -no_init -no_splash -threads 1 -python $(CEQ_ROOT)/tests/cases/eco_checks/make_bad_eco.py

.PHONY: eco_changes eco_changes_bad banned_by_stage

eco_changes:
	mkdir -p $(ECO_CHECK_DIR)
	$(ECO_CHECKS) changes $(ECO_START) $(ECO_ODB) --limit $(ECO_CHANGE_LIMIT) --list $(ECO_CHANGE_LIST)

# Copies of the start database with 6.25 % of the cells moved, and with one macro moved
eco_changes_bad:
	mkdir -p $(ECO_CHECK_DIR)
	$(ECO_BAD) moved $(ECO_START) $(ECO_CHECK_DIR)/eco_moved.odb
	$(ECO_CHECKS) changes $(ECO_START) $(ECO_CHECK_DIR)/eco_moved.odb --limit $(ECO_CHANGE_LIMIT) \
	  --list $(ECO_CHECK_DIR)/eco_moved.txt > $(ECO_CHECK_DIR)/eco_moved.log; \
	status=$$?; cat $(ECO_CHECK_DIR)/eco_moved.log; \
	if [ $$status -ne 1 ] || ! grep -q "^ECO-CHANGES FAIL share .* above the limit" $(ECO_CHECK_DIR)/eco_moved.log; then \
	  echo "expected the moved cells to be refused, got exit $$status"; exit 1; fi
	$(ECO_BAD) macro $(ECO_START) $(ECO_CHECK_DIR)/eco_macro.odb
	$(ECO_CHECKS) changes $(ECO_START) $(ECO_CHECK_DIR)/eco_macro.odb --limit $(ECO_CHANGE_LIMIT) \
	  --list $(ECO_CHECK_DIR)/eco_macro.txt > $(ECO_CHECK_DIR)/eco_macro.log; \
	status=$$?; cat $(ECO_CHECK_DIR)/eco_macro.log; \
	if [ $$status -ne 1 ] || ! grep -q "^ECO-MACROS FAIL .* moved from" $(ECO_CHECK_DIR)/eco_macro.log; then \
	  echo "expected the moved macro to be refused, got exit $$status"; exit 1; fi
	rm -f $(ECO_CHECK_DIR)/eco_moved.odb $(ECO_CHECK_DIR)/eco_macro.odb

banned_by_stage:
	mkdir -p $(ECO_CHECK_DIR)
	$(ECO_CHECKS) stages $(FLOW_RESULTS) $(FIX_RESULTS) > $(ECO_CHECK_DIR)/banned_by_stage.txt; \
	status=$$?; cat $(ECO_CHECK_DIR)/banned_by_stage.txt; exit $$status
