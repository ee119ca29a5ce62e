# Layout picture and cell count by unit

UNIT_NETLIST ?= $(FIX_RESULTS)/1_2_yosys.v
UNIT_SIZE_OUT ?= $(CEQ_ROOT)/build/checks/unit_size.rst
LAYOUT_ODB ?= $(FIX_RESULTS)/6_final.odb
LAYOUT_NETLIST ?= $(UNIT_NETLIST)
LAYOUT_PNG ?= build/checks/layout.png

.PHONY: unit_size layout_picture layout_picture_bad

unit_size:
	mkdir -p $(dir $(UNIT_SIZE_OUT))
	$(PYTHON) $(CEQ_ROOT)/scripts/unit_size.py $(UNIT_NETLIST) --config $(CEQ_ROOT)/flow/config.mk --out $(UNIT_SIZE_OUT)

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
