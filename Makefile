# Duxbury-RQD decoder partition

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all model model-check bench bench-top bench-tile mutants ci

all: bench

# reference model and test cases
model:
	$(PYTHON) model/rqd_model.py --out tests/cases

model-check:
	$(PYTHON) model/rqd_model.py --check

# testbench on the RTL, both levels
bench: bench-tile bench-top

bench-top:
	$(SIGNOFF) run signoff/rqd_top.toml --only lock,design,bench --out build/signoff/bench-top

bench-tile:
	$(SIGNOFF) run signoff/rqd_tile.toml --only lock,design,bench --out build/signoff/bench-tile

-include flow/flow.mk
