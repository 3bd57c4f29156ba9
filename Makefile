# Duxbury-RQD decoder partition

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all model model-check bench bench-top bench-tile ci

all: bench

# reference model and test cases
model:
	$(PYTHON) model/rqd_model.py --out tests/cases

model-check:
	$(PYTHON) model/rqd_model.py --check

# four-state reset simulation, and the same check on a broken copy
.PHONY: reset-x
reset-x:
	checks/reset_x.sh
	checks/reset_x_bad.sh

# testbench on the RTL, both levels
bench: bench-tile bench-top

bench-top:
	$(SIGNOFF) run signoff/rqd_top.toml --only lock,design,bench --out build/signoff/bench-top

bench-tile:
	$(SIGNOFF) run signoff/rqd_tile.toml --only lock,design,bench --out build/signoff/bench-tile

# Content stamps. A flow stage depends on the stamp of its source files, and a
# stamp is rewritten only when their content changes, so a new checkout with
# new file dates reruns nothing that its content has not changed.
STAMP_DIR := $(CURDIR)/build/stamps
stamp = $(STAMP_DIR)/$(1).sha1

$(STAMP_DIR)/%.sha1: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha1sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include flow/flow.mk
include flow/rqd_top.mk

# CI: the checks that every landing must pass. The bench and mutant runs go
# side by side with the tile flow, so they stay near 20 minutes on 15 cores.
.PHONY: ci-model ci-views ci-bench-top ci-bench-tile ci-tile ci-tile-early ci-top

ci:
	$(MAKE) -j 5 ci-model ci-views ci-bench-top ci-bench-tile ci-tile-early ci-top

ci-model:
	$(MAKE) model-check
	$(MAKE) reset-x

# the views' OCV on a small block, and the same check on its model without it
ci-views:
	checks/view_ocv.sh
	checks/view_ocv.sh bad

ci-bench-top:
	$(SIGNOFF) run signoff/rqd_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-top

ci-bench-tile:
	$(SIGNOFF) run signoff/rqd_tile.toml --only lock,design,bench,coverage -j 2 --out build/signoff/ci-tile

ci-tile:
	$(MAKE) tile-ci

ci-tile-early: ci-tile
	$(SIGNOFF) run signoff/rqd_tile.toml --early $(TILE_RESULTS)/3_place.odb -j 2 --out build/signoff/ci-tile-early

# the top through global placement on the placed tile's views, pin alignment,
# and the early sign-off of its synthesized netlist
ci-top: ci-tile
	$(MAKE) top-ci
	$(SIGNOFF) run signoff/rqd_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 2 --out build/signoff/ci-top-early

# Sign-off: both levels to GDS, the sign-off command on each, then the
# project's own checks and the hand-off views. A miss fails unless
# signoff/pending lists it.
.PHONY: signoff signoff-tile signoff-top own-checks stage-times

# The tile's sign-off run goes beside the top's flow once the tile's views
# exist: it took 22 minutes at 6 jobs, and the top's stages before detailed
# routing keep few cores busy. The top's sign-off run reads the tile's run
# (its levels check), so it starts only after both, and runs
# at 12 jobs: run top-17's took 58 minutes, 57 of them in drc. The own
# checks go beside it, one at a time (about 20 minutes in run top-17, on
# one or two cores). Each sign-off run writes its figures to
# runs/signoff.csv. The hand-off views are written even when a check
# misses, and make still fails then.
TILE_SIGNOFF_JOBS := 6
SIGNOFF_JOBS := 12

# Release: the sign-off command's release bars, under which an open item
# fails too, on the databases of 'make signoff'. A release run compares its
# figures with the ones that the sign-off runs wrote to runs/signoff.csv, so
# it cannot write that record itself (the command refuses --release with
# --record): 'make release' runs 'make signoff' first, and 'make
# release-runs' the two release runs alone on a build that has them.
.PHONY: release release-runs release-tile release-top
release:
	$(MAKE) signoff
	$(MAKE) release-runs

release-runs:
	$(MAKE) -k -j 2 release-tile release-top

release-tile:
	$(SIGNOFF) run signoff/rqd_tile.toml -j $(TILE_SIGNOFF_JOBS) --release --out build/signoff/release-rqd_tile

release-top:
	$(SIGNOFF) run signoff/rqd_top.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-rqd_top

signoff:
	$(MAKE) tile-gds
	$(MAKE) tile-views
	$(MAKE) -k -j 2 signoff-tile top-gds
	$(MAKE) -k -j 2 signoff-top own-checks; status=$$?; $(MAKE) handoff && $(MAKE) stage-times && exit $$status

signoff-tile: $(TILE_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/rqd_tile.toml -j $(TILE_SIGNOFF_JOBS) --record --out build/signoff/rqd_tile

signoff-top: $(TOP_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/rqd_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/rqd_top

# wall time of every flow stage and sign-off run that the build holds
stage-times:
	$(PYTHON) flow/stage_times.py --build build --out build/stage_times.txt
	cat build/stage_times.txt

# One target a check, so that 'make -k' runs every check after a miss and
# still fails.
OWN_CHECKS := reset_x tile_scan_shift top_scan_shift tile_shares top_shares tile_targets \
  pin_alignment flat_timing
.PHONY: $(addprefix own-,$(OWN_CHECKS))
own-checks: $(addprefix own-,$(OWN_CHECKS))

own-reset_x:
	checks/own_check.sh reset_x checks/reset_x.sh
own-tile_scan_shift: $(VIEWS_DIR)/rqd_tile.v
	checks/own_check.sh tile_scan_shift checks/scan_shift.sh tile $(VIEWS_DIR)/rqd_tile.v build/checks/scan_tile
own-top_scan_shift: $(VIEWS_DIR)/rqd_tile.v
	checks/own_check.sh top_scan_shift checks/scan_shift.sh top $(TOP_RESULTS)/6_final.v build/checks/scan_top \
	  $(VIEWS_DIR)/rqd_tile.v
own-tile_shares:
	checks/own_check.sh tile_shares checks/cell_shares.sh rqd_tile $(TILE_RESULTS)/6_final.odb
own-top_shares:
	checks/own_check.sh top_shares checks/cell_shares.sh rqd_top $(TOP_RESULTS)/6_final.odb
own-tile_targets:
	checks/own_check.sh tile_targets $(MAKE) --no-print-directory tile-targets-final
own-pin_alignment:
	checks/own_check.sh pin_alignment $(MAKE) --no-print-directory top-pins-final
own-flat_timing: $(VIEWS_DIR)/rqd_tile.v $(VIEWS_DIR)/rqd_tile.spef
	checks/own_check.sh flat_timing checks/flat_timing.sh $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(VIEWS_DIR)/rqd_tile.v $(VIEWS_DIR)/rqd_tile.spef build/checks/flat
