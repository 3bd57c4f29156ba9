# rqd_tile on ASAP7

RQD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export RQD_ROOT

export PLATFORM = asap7
export DESIGN_NAME = rqd_tile
export DESIGN_NICKNAME = rqd_tile

# sources
export VERILOG_FILES = $(addprefix $(RQD_ROOT)/rtl/, \
  rqd_pkg.sv \
  rqd_gf_multiply.sv \
  rqd_gf_inverse.sv \
  rqd_clock_gate.sv \
  rqd_stage.sv \
  rqd_tile.sv)
export SDC_FILE = $(RQD_ROOT)/constraints/rqd_tile.sdc
export RQD_SDC = $(SDC_FILE)

# synthesis
# Each stage and multiplier keeps its own module, so its cells keep its name.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC

# The GF(256) multiply-adds are AND arrays and XOR trees with no carry, and
# extract_fa finds no full or half adder in them. The stock adder map would only
# put FAx1 and HAxp5 (a cell on the platform's own dont-use list) into a few
# comparators, so it is left out. -noabc skips Yosys's generic ABC pass, which
# would rebuild the balanced XOR trees of the RTL before the mapping to cells.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# LVT for every cell from synthesis. SLVT is loaded for timing repair only, and
# synthesis gets it as dont-use from flow.mk.
export ASAP7_USE_VT = LVT SLVT

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The die is sized from the cell area in the PRE hook, which sets DIE_AREA and
# CORE_AREA before the floorplan is initialised.
export RQD_UTILIZATION = 58
export RQD_ASPECT = 0.875
export PRE_FLOORPLAN_TCL = $(RQD_ROOT)/flow/rqd_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RQD_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(RQD_ROOT)/flow/rqd_tile/pdn.tcl
export POST_PDN_TCL = $(RQD_ROOT)/flow/rqd_tile/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.66
export POST_DETAIL_PLACE_TCL = $(RQD_ROOT)/flow/common/stage_summary.tcl

# Settings from scan stitching on change nothing in the stages before it, and
# sit in a file of their own so that a change to them restarts the flow there.
include $(RQD_ROOT)/flow/rqd_tile/back_end.mk
