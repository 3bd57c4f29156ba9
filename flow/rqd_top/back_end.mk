# rqd_top settings from scan stitching to GDS

# scan
# The top's own 13 chains follow the 160 tile chains on the scan ports. The
# north and south strips get chains of their own.
export RQD_SCAN_CHAINS = 13
export RQD_SCAN_FIRST = 160
export RQD_SCAN_SPLIT = 1

# After the stitch, scan_order.tcl orders each of the top's chains anew by
# nearest neighbour, counting a hop to another clock net this many um
# longer. In the top's south strip a clock gate's flops lie about 7 um apart
# inside a chain's slice. On run top-13's stitched placement, 10 um took the
# hops between clock nets from 5,740 to 2,059 for 28.5 mm of chain wire
# (12.9 mm before), and 20 um to 973 for 42.4 mm.
export RQD_SCAN_NET_PENALTY = 10

# clock tree
# clock_tree.tcl replaces the flow's step. It draws the H-tree, builds the
# strips' trees from these buffers, and repairs timing after it.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# sinks a leaf of the strips' trees, at most (clock_tree.tcl)
export RQD_CTS_MAX_FANOUT = 5
# longest leaf, in um of half perimeter with its driver, before it is split
# in two (clock_tree.tcl)
export RQD_CTS_LEAF_SPAN = 40

# longest unbuffered wire, in um, for design repair at the clock tree step
# and at global route (repair_design.tcl; derived in the specification,
# section "Long wires")
export RQD_MAX_WIRE_LENGTH = 100

# global route
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(RQD_ROOT)/flow/rqd_top/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(RQD_ROOT)/flow/rqd_top/post_grt.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(RQD_ROOT)/flow/rqd_top/final_rc.tcl

# hold repair at global route (post_grt.tcl)
# In run top-11 global routing's repair left hold at -7.6 ps (estimate). In
# run top-12 sign-off read -20.8 ps at FF on 221 endpoints of the routed top
# (0.33 ns in all, about 1.5 ps each) and -25.8 ps at SS on the top's own scan
# inputs into the north strip, and flat timing read hold at FF 10 to 17 ps
# shorter than the tile's Liberty on the passing-bus ports (-10.3 ps) and on
# the tiles' scan ports (-17.2 ps). The repair there aims 4 ps past zero.
# With 25 ps on the top's own scan inputs and 12 ps on the tiles' scan and
# bus ports, flat timing of run top-15 still read hold at FF -7.7 ps on
# pbus_in (78 endpoints), -7.5 ps on the tiles' scan inputs and -4.6 ps on
# scan_in[164]: the input margins are 10 and 5 ps wider now, and the
# outputs, which met, keep 12 ps.
# The tiles' scan inputs take a margin of their own. In run clean-3 sign-off
# read hold at FF -2.6 ps from scan_in[47] into tile (0,1), a path that the
# estimate here read +45.5 ps: the port budgets count from the register
# nearest the mean clock arrival, which the estimate put at 398.6 ps at FF
# and the routed top at 345.2 ps, where the tile's clock pin moved only from
# 288.7 to 279.8 ps. A path from an input port into a tile thus loses about
# 44 ps between this estimate and sign-off; with the hold ECO's port margin
# of 22 ps (RQD_ECO_PORT_HOLD_MARGIN) on top, and the repair's own 4 ps,
# that gives 44 + 22 - 4 = 62 ps. The passing-bus inputs into the tiles
# lose the same, and flat timing of clean-3's routed top read them at
# -15.4 ps (-4.7 ps once the ECO's skew phase had brought tiles (0,0) and
# (0,1) back), so they take 62 ps too. Trial top-22t (this repair from run
# clean-4's clock tree) gave them +83.0 ps of hold at FF by the estimate
# (clean-3: +43.4) with their setup at SS above 3 ps, and inserted 1,405 hold
# buffers (clean-4: 771), hence a cap of 5% of the instances.
export RQD_GRT_HOLD_MARGIN = 4
export RQD_GRT_SCAN_IN_HOLD_MARGIN = 30
export RQD_GRT_TILE_SCAN_IN_HOLD_MARGIN = 62
export RQD_GRT_PORT_HOLD_MARGIN = 62
export RQD_GRT_OUTPUT_HOLD_MARGIN = 12
# setup margin on the tiles' scan inputs at global route (post_grt.tcl)
# Flat timing of clean-3's routed top, after the ECO's skew phase moved tile
# (2,2)'s clock 3.5 ps earlier, read scan_in[103] into it at -0.9 ps at SS
# with 25 ps here; 35 ps gave the scan inputs +3.0 ps at SS by the estimate
# in trial top-22t (clean-3's global routing: -6.8 ps).
export RQD_GRT_SCAN_SETUP_MARGIN = 35

# In run top-13 that repair brought hold from -4,262 ps in all to -58 ps with
# its first 1,230 buffers, then inserted a buffer at each of its next 300
# iterations with neither the worst slack (-8.8 ps on an output buffer scan
# hop) nor the total changing, until it was stopped. Its buffers are capped
# at 5% of the instances (about 2,100; 3% until trial top-22t).
export RQD_GRT_HOLD_BUFFER_PERCENT = 5

# detailed route
# The flow's arguments, with the router's report written after every pass
# (in place of every fifth), so that the place of each pass's violations can
# be read while the router runs.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# the ECO on the routed top
include $(RQD_ROOT)/flow/rqd_top/eco.mk
