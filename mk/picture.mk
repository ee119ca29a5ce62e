# Layout picture and cell count by unit

UNIT_NETLIST ?= $(FIX_RESULTS)/1_2_yosys.v
UNIT_SIZE_OUT ?= $(CEQ_ROOT)/build/checks/unit_size.rst
LAYOUT_ODB ?= $(FIX_RESULTS)/6_final.odb
LAYOUT_NETLIST ?= $(UNIT_NETLIST)
LAYOUT_PNG ?= build/checks/layout.png
UNIT_RTLIL ?= $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil
UNIT_OPERATORS_WORK ?= $(CEQ_ROOT)/build/unit_operators
UNIT_OPERATORS_OUT ?= $(CEQ_ROOT)/build/checks/unit_operators.rst
# The flow's Liberty files (empty), cells barred from mapping and synthesis buffer
UNIT_LIB_FILES ?=
UNIT_DONT_USE ?= $(FLOW_DONT_USE)
UNIT_MIN_BUFFER ?= sg13g2_buf_2 A X
UNIT_OPERATORS = $(PYTHON) $(CEQ_ROOT)/scripts/unit_operators.py --netlist $(UNIT_NETLIST) \
	--config $(CEQ_ROOT)/flow/config.mk $(if $(UNIT_LIB_FILES),--lib-files "$(UNIT_LIB_FILES)") \
	--dont-use "$(UNIT_DONT_USE)" --min-buffer "$(UNIT_MIN_BUFFER)" --flow-home $(FLOW_HOME)

.PHONY: unit_size unit_operators unit_operators_bad layout_picture layout_picture_bad

unit_size:
	mkdir -p $(dir $(UNIT_SIZE_OUT))
	$(PYTHON) $(CEQ_ROOT)/scripts/unit_size.py $(UNIT_NETLIST) --config $(CEQ_ROOT)/flow/config.mk --out $(UNIT_SIZE_OUT)

# Cells and area by unit and operator kind, from the synthesis input of the same run
unit_operators:
	mkdir -p $(dir $(UNIT_OPERATORS_OUT))
	$(UNIT_OPERATORS) $(UNIT_RTLIL) --work $(UNIT_OPERATORS_WORK) --out $(UNIT_OPERATORS_OUT)

# A register whose name matches no role pattern must stop the run
unit_operators_bad:
	mkdir -p $(CHECKS)
	$(UNIT_OPERATORS) $(CEQ_ROOT)/tests/cases/unit_operators/stray_register.rtlil \
	  --work $(CHECKS)/unit_operators_bad > $(CHECKS)/unit_operators_bad.log 2>&1; \
	status=$$?; cat $(CHECKS)/unit_operators_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^ERROR unit operators: registers that match no role pattern of their unit: u_band.stray_count" \
	  $(CHECKS)/unit_operators_bad.log; then \
	  echo "expected the stray register to stop the run with exit 1, got $$status"; exit 1; fi

layout_picture:
	mkdir -p $(dir $(LAYOUT_PNG))
	$(PYTHON) $(CEQ_ROOT)/scripts/layout_picture.py $(LAYOUT_ODB) --netlist $(LAYOUT_NETLIST) \
	  --config $(CEQ_ROOT)/flow/config.mk --png $(LAYOUT_PNG)

# A missing database and one without placed standard cells must both be refused
layout_picture_bad:
	mkdir -p $(CHECKS)
	for database in missing.odb unplaced.def; do \
	  $(PYTHON) $(CEQ_ROOT)/scripts/layout_picture.py $(CEQ_ROOT)/tests/cases/layout_picture/$$database \
	    --netlist $(LAYOUT_NETLIST) --config $(CEQ_ROOT)/flow/config.mk --png $(CHECKS)/layout_bad.png \
	    > $(CHECKS)/layout_picture_bad.log 2>&1; \
	  status=$$?; cat $(CHECKS)/layout_picture_bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^ERROR layout picture: no" $(CHECKS)/layout_picture_bad.log; then \
	    echo "expected $$database to be refused with exit 1, got $$status"; exit 1; fi; \
	done
