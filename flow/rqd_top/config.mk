# rqd_top on ASAP7

RQD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export RQD_ROOT

export PLATFORM = asap7
export DESIGN_NAME = rqd_top
export DESIGN_NICKNAME = rqd_top

# sources
# The tile is the hard macro of its views. Synthesis takes its ports from the
# tile's Liberty, which the flow reads as a black box.
export VERILOG_FILES = $(addprefix $(RQD_ROOT)/rtl/, \
  rqd_pkg.sv \
  rqd_clock_gate.sv \
  rqd_reset_sync.sv \
  rqd_reset_register.sv \
  rqd_row_input.sv \
  rqd_chain_head.sv \
  rqd_beat_register.sv \
  rqd_rank_tracker.sv \
  rqd_formatter.sv \
  rqd_output_buffer.sv \
  rqd_top.sv)
export SDC_FILE = $(RQD_ROOT)/constraints/rqd_top.sdc
export RQD_SDC = $(SDC_FILE)

# tile views, written from the tile's final database
RQD_VIEWS ?= $(RQD_ROOT)/build/views
export ADDITIONAL_LEFS = $(RQD_VIEWS)/rqd_tile.lef
export ADDITIONAL_LIBS = $(RQD_VIEWS)/rqd_tile_slow.lib
export ADDITIONAL_GDS = $(RQD_VIEWS)/rqd_tile.gds

# synthesis
# Cells keep their module's name, which the fences of the floorplan select by.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ADDER_MAP_FILE =

# LVT for every cell from synthesis, SLVT for timing repair only. RVT cells
# (same footprints and pins, longer delays) are loaded for the hold ECO on the
# routed top and barred from every other step (DONT_USE in flow.mk).
export ASAP7_USE_VT = LVT SLVT RVT

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RQD_VIEWS)/rqd_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RQD_VIEWS)/rqd_tile_fast.lib
# the typical corner, for the hold ECO's session of that corner alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RQD_VIEWS)/rqd_tile_typical.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(RQD_ROOT)/flow/rqd_top/die.tcl
export POST_FLOORPLAN_TCL = $(RQD_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RQD_ROOT)/flow/rqd_top/tiles.tcl
export POST_MACRO_PLACE_TCL = $(RQD_ROOT)/flow/rqd_top/pins.tcl
export PRE_TAPCELL_TCL = $(RQD_ROOT)/flow/rqd_top/regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RQD_ROOT)/flow/rqd_top/pdn.tcl
export POST_PDN_TCL = $(RQD_ROOT)/flow/rqd_top/bumps.tcl

# The north strip's 1,521 scan flops take 3 of the top's 13 chains (run
# top-8), and those chains' ports stand on the north edge.
export RQD_SCAN_NORTH = 3

# routing layers
# M8 and M9 carry supply only. Global routing keeps the clock nets that
# drive no register or block clock pin (the H-tree and the upper levels of
# the strips' trees) on M5 to M7. With M4 to M7, run top-16 routed 95 um of
# clk_row_0_net on M2 beside the row input, where M4 was full; with M5 to
# M7, every row line of that database routed on M6 with no overflow
# (runs/top-closure.rst).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The output buffer's 4,096 flops and their read selects overflowed global
# routing in a south strip 30 um tall: at a target density of 0.60 they
# packed next to the out_* ports at up to twice the local capacity (run
# top-6), and spread out at 0.35 their west-east wiring exceeded the strip's
# whole cross-section (GRT-0228, run top-7). The strip is now 60 um tall, and
# the target sits between the two. In run top-10 the output buffer's cells
# came to 47% of the area of 10 um bins after global placement, and up to 68%
# after legalization and 87% after the clock tree and hold repair, where the
# detailed router left most of its violations. The target was lowered to
# 0.40. In run top-16 the output buffer (x 300 to 400 um, y 25 to 50 um) and
# the row input (x 75 to 125 um, y 425 um) still came to 44 to 50% of the
# area of 10 um bins after legalization, while the strips average 12%, and
# the detailed router spent its late passes there (3 h 18 min in all).
# Placement padding of those modules' cells left global placement unchanged
# (the placer takes only a global padding); a target of 0.30 took the
# densest bins of both from 58% and 45% to 41% after global placement, on
# run top-16's floorplan (runs/top-closure.rst).
export PLACE_DENSITY = 0.30
export PRE_DETAIL_PLACE_TCL = $(RQD_ROOT)/flow/rqd_top/pre_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(RQD_ROOT)/flow/rqd_top/summary.tcl

# Hold is repaired to zero at the top. Nearly every scan hop between two
# registers under different leaf buffers reads a few ps short at FF once the
# 5% derate is applied to the clock, and a margin of 10 ps took more than
# 7,000 buffers (the repair's limit) without closing.
export HOLD_SLACK_MARGIN = 0

# Design repair aims 20% under the slew limit (320 ps). In run top-10 the
# routed top had 32 pins over the limit, on the output buffer's scan-enable
# tree, and a scan input reached its tile pin with 356 ps of slew behind one
# repeater and missed setup by 26 ps at SS.
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 0

# Settings from scan stitching on change nothing in the stages before it.
include $(RQD_ROOT)/flow/rqd_top/back_end.mk
