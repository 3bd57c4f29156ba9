# Top level physical flow and the tile's views for it, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Runs repeat exactly only at a fixed thread count. Detailed routing, the
# longest step, runs alone and takes nearly every core.
TOP_THREADS := 7
TOP_ROUTE_THREADS := 14

# tile views
# Written from the tile's final database.
VIEWS_DIR := $(CURDIR)/build/views
TILE_FINAL := $(CURDIR)/build/rqd_tile/results/asap7/rqd_tile/base
TILE_VIEW_DB ?= $(TILE_FINAL)/6_final.odb
TECH_LEF_FILE := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEW_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rqd_tile/config.mk \
  WORK_HOME=$(VIEWS_DIR)/work \
  NUM_CORES=$(TOP_THREADS) \
  VIEW_DB=$(TILE_VIEW_DB) \
  VIEW_DIR=$(VIEWS_DIR)
VIEW_CORNERS := fast typical slow
TILE_VIEWS := $(VIEWS_DIR)/rqd_tile.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rqd_tile_$(corner).lib)

# The tile's database is a target of the tile flow. It is compared here by
# date only, so that building the top never starts the tile flow.
VIEW_FORCE := $(shell [ -f $(TILE_VIEW_DB) ] && { [ ! -f $(VIEWS_DIR)/rqd_tile.lef ] || \
  [ $(TILE_VIEW_DB) -nt $(VIEWS_DIR)/rqd_tile.lef ]; } && echo view-force)

.PHONY: tile-views view-force
tile-views: $(TILE_VIEWS)

STAMP_INPUTS_views_abstract = flow/views/abstract.tcl flow/views/abstract_obs.py
$(VIEWS_DIR)/rqd_tile.lef: $(call stamp,views_abstract) $(VIEW_FORCE)
	@test -f $(TILE_VIEW_DB) || { echo "no tile database $(TILE_VIEW_DB)"; exit 1; }
	$(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(PYTHON_EXE) flow/views/abstract_obs.py --tech $(TECH_LEF_FILE) \
	  $(VIEWS_DIR)/rqd_tile.raw.lef $@

# layout and parasitics of the final tile, for the top's GDS and flat timing
$(VIEWS_DIR)/rqd_tile.gds: $(TILE_FINAL)/6_final.gds
	cp $< $@

$(VIEWS_DIR)/rqd_tile.spef $(VIEWS_DIR)/rqd_tile.v &: $(TILE_FINAL)/6_final.gds
	cp $(TILE_FINAL)/6_final.spef $(VIEWS_DIR)/rqd_tile.spef
	cp $(TILE_FINAL)/6_final.v $(VIEWS_DIR)/rqd_tile.v

# one session for each corner
STAMP_INPUTS_views_timing = flow/views/timing.tcl flow/views/check_ocv.tcl constraints/rqd_tile.sdc
$(VIEWS_DIR)/rqd_tile_%.lib: $(call stamp,views_timing) $(VIEW_FORCE)
	@test -f $(TILE_VIEW_DB) || { echo "no tile database $(TILE_VIEW_DB)"; exit 1; }
	$(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  VIEW_CORNER=$*

# top
TOP_WORK := $(CURDIR)/build/rqd_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rqd_top/base
TOP_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rqd_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS)

TOP_RTL := $(addprefix rtl/, rqd_pkg.sv rqd_clock_gate.sv rqd_reset_sync.sv rqd_reset_register.sv \
  rqd_row_input.sv rqd_chain_head.sv rqd_beat_register.sv rqd_rank_tracker.sv \
  rqd_formatter.sv rqd_output_buffer.sv rqd_top.sv)
TOP_SCRIPTS := $(addprefix flow/rqd_top/, geometry.tcl die.tcl tiles.tcl pins.tcl regions.tcl \
  pdn.tcl bumps.tcl)

.PHONY: top-synth top-floorplan top-gp top-place top-scan top-cts top-grt top-droute top-route top-final top-gds top-check top-pins top-pins-final top-pins-on top-pins-bad top-timing top-image top-ci

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gp: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_5_place_dp.odb
top-scan: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-droute: $(TOP_RESULTS)/5_3_fillcell.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# Each stage reruns when its inputs or its own scripts change, and starts from
# the database that the stage before it saved.
STAMP_INPUTS_top_synth = $(TOP_RTL) constraints/rqd_top.sdc flow/rqd_top/config.mk
$(TOP_RESULTS)/1_synth.odb: $(call stamp,top_synth) $(TILE_VIEWS)
	$(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

STAMP_INPUTS_top_floorplan = $(TOP_SCRIPTS) flow/common/scan_swap.tcl
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call stamp,top_floorplan)
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(call stamp,top_place)
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_4_place_resized do-3_5_place_dp

STAMP_INPUTS_top_place = flow/rqd_top/pre_legalize.tcl flow/rqd_top/summary.tcl

# The top's own chains are stitched like the tile's, on the detailed placement,
# and then put in order of clock net (scan_order.tcl).
STAMP_INPUTS_top_scan = flow/common/scan_stitch.tcl flow/rqd_top/scan_order.tcl flow/rqd_top/back_end.mk
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_5_place_dp.odb $(call stamp,top_scan)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan_stitch \
	  RQD_STITCH_IN=$(TOP_RESULTS)/3_5_place_dp.odb RQD_STITCH_OUT=$(TOP_RESULTS)/3_6_scan_stitch.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_top/scan_order.tcl RUN_LOG_NAME_STEM=3_7_scan_order \
	  RQD_ORDER_IN=$(TOP_RESULTS)/3_6_scan_stitch.odb RQD_ORDER_OUT=$(TOP_RESULTS)/3_7_scan_order.odb
	cp $(TOP_RESULTS)/3_7_scan_order.odb $@
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_place.sdc

# The top's clock tree step is its own script, in place of the flow's.
STAMP_INPUTS_top_cts = flow/rqd_top/clock_tree.tcl flow/common/pre_cts.tcl flow/rqd_top/repair_hold.tcl \
  flow/rqd_top/repair_design.tcl
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,top_cts)
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/rqd_top/clock_tree.tcl \
	  RUN_LOG_NAME_STEM=4_1_cts
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-4_cts

STAMP_INPUTS_top_grt = flow/rqd_top/pre_grt.tcl flow/rqd_top/post_grt.tcl flow/rqd_top/repair_hold.tcl \
  flow/rqd_top/repair_design.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,top_grt)
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell

# ECO on the routed top: the tile clock pins brought together, the top's
# registers' clock arrivals drawn within a span, then cells on short paths
# swapped to RVT, with no wire or position changed (eco_hold.tcl), in eight
# phases, each in a session of one corner. Its database stands for the flow's 5_route.odb.
STAMP_INPUTS_top_eco = flow/rqd_top/eco_hold.tcl flow/rqd_top/eco_hold_steps.tcl \
  flow/rqd_top/eco_setup_steps.tcl flow/rqd_top/eco_skew_steps.tcl flow/rqd_top/eco_latency_steps.tcl \
  flow/rqd_top/eco.mk constraints/rqd_top.sdc
ECO_PHASES := map:slow skew:fast latency:slow hold:fast setup:slow recheck:fast typical:typical report:slow
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(call stamp,top_eco)
	$(foreach step,$(ECO_PHASES),$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' run \
	  RUN_SCRIPT=$(CURDIR)/flow/rqd_top/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_$(word 1,$(subst :, ,$(step))) \
	  RQD_ECO_PHASE=$(word 1,$(subst :, ,$(step))) CORNERS=$(word 2,$(subst :, ,$(step))) && ) true
	cp $(TOP_RESULTS)/5_4_eco_typical.odb $@
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_route.sdc

STAMP_INPUTS_top_final = flow/rqd_top/final_rc.tcl
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(call stamp,top_final)
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(VIEWS_DIR)/rqd_tile.gds
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds

# checks on the placed top
top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Tiles and ports are fixed in the floorplan, so the globally placed database
# already shows the final alignment.
top-pins: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_top/pin_alignment.tcl RUN_LOG_NAME_STEM=pin_alignment \
	  RQD_CHECK_ODB=$<

top-pins-final: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_top/pin_alignment.tcl RUN_LOG_NAME_STEM=pin_alignment_final \
	  RQD_CHECK_ODB=$<

# on any top database, e.g. make top-pins-on RQD_CHECK_ODB=... RQD_CHECK_REPORT=...
top-pins-on:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_top/pin_alignment.tcl RUN_LOG_NAME_STEM=pin_alignment_on \
	  RQD_CHECK_ODB=$(RQD_CHECK_ODB) RQD_CHECK_REPORT=$(RQD_CHECK_REPORT)

# the same check on a copy with every tile mirrored, which must fail
top-pins-bad: $(TOP_RESULTS)/3_3_place_gp.odb
	checks/pin_alignment_bad.sh $<

# CI: the top through global placement and its checks, on views of the
# placed tile, since CI builds the tile through placement only
top-ci:
	$(MAKE) --no-print-directory top-gp top-pins top-pins-bad \
	  TILE_VIEW_DB=$(CURDIR)/build/rqd_tile/results/asap7/rqd_tile/base/3_place.odb

# layout picture of the placed top
top-image: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) 3_place.odb.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/rqd_top/layout_image.py \
	  --def $(TOP_RESULTS)/3_place.odb.def --tile-lef $(VIEWS_DIR)/rqd_tile.lef \
	  --out $(TOP_WORK)/rqd_top_placed.png

# function-mode timing of the placed top, one session for each corner
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_top/timing.tcl RUN_LOG_NAME_STEM=timing_slow \
	  RQD_CORNER=slow SIGNOFF_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_top/timing.tcl RUN_LOG_NAME_STEM=timing_fast \
	  RQD_CORNER=fast SIGNOFF_MODE=func

# hand-off views
# Layout, netlist and parasitics of both levels, the tile's abstract and
# Liberty as the top was built on them, the top's own abstract and Liberty,
# one session for each corner, and the constraints of each level written out
# for each mode. The kit has one set of extraction rules, so one SPEF serves
# every corner, as in sign-off. MANIFEST lists the files with the commit.
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(CURDIR)/build/handoff_work
VIEW_MODES := func shift
TOP_VIEW_ARGS = VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_DIR) RQD_VIEWS=$(VIEWS_DIR)
HANDOFF_TILE := $(addprefix $(HANDOFF_DIR)/rqd_tile, .gds .v .spef .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
HANDOFF_TOP := $(addprefix $(HANDOFF_DIR)/rqd_top, .gds .v .spef .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_DIR)/hold_margins.txt flow/views/manifest.py
	$(PYTHON) flow/views/manifest.py --out $@ $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_DIR)/hold_margins.txt

# the hold margin that each output group's clock-to-output arcs leave to the chip
$(HANDOFF_DIR)/hold_margins.txt: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/rqd_top_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rqd_tile_$(corner).lib) flow/views/hold_margins.py
	$(PYTHON) flow/views/hold_margins.py --views $(VIEWS_DIR) --handoff $(HANDOFF_DIR) --out $@

$(HANDOFF_DIR)/rqd_tile.%: $(VIEWS_DIR)/rqd_tile.%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/rqd_tile_%.lib: $(VIEWS_DIR)/rqd_tile_%.lib
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/rqd_tile_%.sdc: $(TILE_FINAL)/6_final.odb constraints/rqd_tile.sdc flow/views/mode_sdc.tcl
	$(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  VIEW_DIR=$(HANDOFF_DIR) VIEW_NAME=rqd_tile VIEW_MODE=$*

$(HANDOFF_DIR)/rqd_top_%.sdc: $(TOP_RESULTS)/6_final.odb constraints/rqd_top.sdc flow/views/mode_sdc.tcl \
  $(TILE_VIEWS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  $(TOP_VIEW_ARGS) VIEW_NAME=rqd_top VIEW_MODE=$*

$(HANDOFF_DIR)/rqd_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/rqd_top.v $(HANDOFF_DIR)/rqd_top.spef &: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/rqd_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/rqd_top.spef

$(HANDOFF_DIR)/rqd_top.lef: $(TOP_RESULTS)/6_final.odb flow/views/top_abstract.tcl flow/views/top_abstract_obs.py
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/top_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) flow/views/top_abstract_obs.py --tech $(TECH_LEF_FILE) --macro rqd_top \
	  $(HANDOFF_WORK)/rqd_top.raw.lef $@

$(HANDOFF_DIR)/rqd_top_%.lib: $(TOP_RESULTS)/6_final.odb $(VIEWS_DIR)/rqd_tile_%.lib flow/views/timing.tcl \
  flow/views/check_ocv.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$* \
	  $(TOP_VIEW_ARGS) VIEW_NAME=rqd_top VIEW_CORNER=$*

# The pin map in the integration notes, from the top's hand-off abstract.
.PHONY: doc-pin-map
doc-pin-map: $(HANDOFF_DIR)/rqd_top.lef
	$(PYTHON) flow/views/pin_map.py --lef $< --out doc/pin_map.rst
