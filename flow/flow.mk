# Physical flow rules, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Runs repeat exactly only at a fixed thread count. The tile's detailed
# routing runs alone (the top waits for the tile's views), so it takes
# nearly every core: at 8 threads it took 106 minutes of run tile-8.
FLOW_THREADS := 8
TILE_ROUTE_THREADS := 14

# The platform sets DONT_USE_CELLS itself, so the list is passed on make's
# command line. DFFHQx4 has no scan twin, and SDF* stays barred because the
# scan flops are placed by scan_swap.tcl. Synthesis also bars SLVT, which only
# timing repair may use. RVT is barred too: the top loads it for its hold ECO
# alone, which frees it (flow/rqd_top/eco_hold.tcl).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# The flow's own make runs its goals one after another (-j 1): under the
# jobserver of a parallel make it would start synthesis steps side by side.

# tile
TILE_WORK := $(CURDIR)/build/rqd_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/rqd_tile/base
TILE_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rqd_tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(FLOW_THREADS)

TILE_RTL := $(addprefix rtl/, rqd_pkg.sv rqd_gf_multiply.sv rqd_gf_inverse.sv \
  rqd_clock_gate.sv rqd_stage.sv rqd_tile.sv)

.PHONY: tile-synth tile-floorplan tile-gp tile-check tile-place tile-scan tile-cts tile-grt \
  tile-route tile-final tile-gds tile-summary tile-targets tile-targets-final tile-image tile-ci

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-gp: $(TILE_WORK)/check_placed.pass
tile-place: $(TILE_RESULTS)/3_5_place_dp.odb
tile-scan: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb
tile-gds: $(TILE_RESULTS)/6_final.gds


# Each stage reruns when the content of its inputs or its own scripts changes
# (make's content stamps), and starts from the database that the stage before
# it saved.
STAMP_INPUTS_tile_synth = $(TILE_RTL) constraints/rqd_tile.sdc flow/rqd_tile/config.mk
$(TILE_RESULTS)/1_synth.odb: $(call stamp,tile_synth)
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

STAMP_INPUTS_tile_floorplan = flow/rqd_tile/floorplan.tcl flow/common/scan_swap.tcl flow/rqd_tile/pdn.tcl \
  flow/rqd_tile/pins.tcl
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(call stamp,tile_floorplan)
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement goes on only once the globally placed tile passes its check.
STAMP_INPUTS_tile_check = flow/common/check_placed.tcl
$(TILE_WORK)/check_placed.pass: $(TILE_RESULTS)/3_3_place_gp.odb $(call stamp,tile_check)
	$(MAKE) --no-print-directory tile-check
	touch $@

$(TILE_RESULTS)/3_5_place_dp.odb: $(TILE_WORK)/check_placed.pass
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_4_place_resized do-3_5_place_dp

# The chains are stitched on the detailed placement, and the flow's clock tree
# step reads the stitched database under its usual name.
STAMP_INPUTS_tile_scan = flow/common/scan_stitch.tcl flow/rqd_tile/back_end.mk
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_5_place_dp.odb $(call stamp,tile_scan)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan_stitch \
	  RQD_STITCH_IN=$(TILE_RESULTS)/3_5_place_dp.odb RQD_STITCH_OUT=$(TILE_RESULTS)/3_6_scan_stitch.odb
	cp $(TILE_RESULTS)/3_6_scan_stitch.odb $@
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_place.sdc

STAMP_INPUTS_tile_cts = flow/common/pre_cts.tcl flow/common/post_cts.tcl
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(call stamp,tile_cts)
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-4_1_cts do-4_cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt

# Detailed routing starts only by hand, once global routing has no overflow
# and timing there is close to met.
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) NUM_CORES=$(TILE_ROUTE_THREADS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell \
	  do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds

STAMP_INPUTS_tile_targets = flow/rqd_tile/check_targets.tcl
$(TILE_WORK)/check_targets.pass: $(TILE_RESULTS)/3_place.odb $(call stamp,tile_targets)
	$(MAKE) --no-print-directory tile-targets
	touch $@

# figures of a saved stage for the run record, e.g. make tile-summary STAGE=5_1_grt
tile-summary:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_summary.tcl RUN_LOG_NAME_STEM=summary_$(STAGE) \
	  RQD_SUMMARY_STAGE=$(STAGE)

# checks, run on what the flow holds now
tile-check:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

tile-targets:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_tile/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

tile-targets-final: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rqd_tile/check_targets.tcl RUN_LOG_NAME_STEM=check_targets_final \
	  RQD_TARGETS_ODB=$(TILE_RESULTS)/6_final.odb

tile-image: $(TILE_RESULTS)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/layout_image.py \
	  --def $(TILE_RESULTS)/6_final.def --out build/rqd_tile/rqd_tile_routed.png

# CI: the tile through placement and scan stitching, with both checks
tile-ci: $(TILE_WORK)/check_targets.pass
