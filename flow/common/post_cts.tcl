# Timing repair after the clock tree
# Sourced as POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING = 1. The port budgets
# count from the mean clock arrival, which is known only once the tree is
# built, so the SDC is read again before repair. SDC_FILE is unset at this
# step, and the flow passes the path as RQD_SDC.

set ::clock_tree_built 1
source $::env(RQD_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::env(RQD_STAGE) 4_cts
source $::env(RQD_ROOT)/flow/common/stage_summary.tcl
