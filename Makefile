# Escalante-SVU build. `make test` is what CI runs; `make signoff` rebuilds everything and runs the full sign-off.

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: help test cases model-test function clean

help:
	@echo "make test          model tests, sign-off function checks, flow through placement, floorplan check, early sign-off,"
	@echo "                   GDS antenna check cases"
	@echo "make cases         regenerate test images and expected results from tests/cases/*.S"
	@echo "make model         Murphi models of the verification protocol and pipeline (outside CI)"
	@echo "make synth | floorplan | place | check-floorplan | early | cts | route | finish | views"
	@echo "make own-checks    own checks on the final layout, GDS antenna ratios included"
	@echo "make signoff       full sign-off from a clean checkout (hours, outside CI)"

include flow/flow.mk
include flow/backend_targets.mk
include flow/views.mk
include model/murphi/model.mk
include scripts/own_checks.mk

# test programs
cases:
	$(PYTHON) model/generate_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# sign-off's function checks on the sources
function:
	$(SIGNOFF) run signoff/escalante.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

test:
	bash scripts/test_all.sh

clean:
	rm -rf build/*
