# Ecossaise-CEQ build

SHELL := /bin/bash
CEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all vectors model_check model_check_bad ci ci_function ci_flow ci_early signoff

all: final

include flow/flow.mk

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model_check:
	$(PYTHON) model/check_model.py

# A perturbed model must be refused
model_check_bad:
	! $(PYTHON) model/check_model.py --perturb

# Checks run on every landing
ci_function:
	$(SIGNOFF) run signoff/ceq.toml --only lock,design,bench,mutants

ci_flow: place check_floorplan

ci_early:
	$(SIGNOFF) run signoff/ceq.toml --early $(FLOW_RESULTS)/3_place.odb

ci:
	@bash scripts/run_ci.sh

# Full sign-off from a clean checkout
signoff: final
	$(SIGNOFF) run signoff/ceq.toml --record
