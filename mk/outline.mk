# Outline from the synthesized netlist

OUTLINE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
OUTLINE_ARGS ?=

.PHONY: outline outline_bad

outline:
	$(PYTHON) $(CEQ_ROOT)/scripts/derive_outline.py --netlist $(OUTLINE_NETLIST) --config $(CEQ_ROOT)/flow/config.mk \
	  --dont-use "$(FLOW_DONT_USE)" $(OUTLINE_ARGS)

# A netlist without cells and one with a cell outside the kit must both be refused
outline_bad:
	mkdir -p $(CHECKS)
	for netlist in empty.v unknown_cell.v; do \
	  $(PYTHON) $(CEQ_ROOT)/scripts/derive_outline.py --netlist $(CEQ_ROOT)/tests/cases/outline/$$netlist \
	    --config $(CEQ_ROOT)/flow/config.mk > $(CHECKS)/outline_bad.log 2>&1; \
	  status=$$?; cat $(CHECKS)/outline_bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^ERROR outline: " $(CHECKS)/outline_bad.log; then \
	    echo "expected $$netlist to be refused with exit 1, got $$status"; exit 1; fi; \
	done
