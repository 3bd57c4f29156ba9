# rqd_top settings from scan stitching to GDS

# scan
# The top's own 13 chains follow the 160 tile chains on the scan ports. The
# north and south strips get chains of their own.
export RQD_SCAN_CHAINS = 13
export RQD_SCAN_FIRST = 160
export RQD_SCAN_SPLIT = 1

# clock tree
# clock_tree.tcl replaces the flow's step. It draws the H-tree, builds the
# strips' trees from these buffers, and repairs timing after it.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# global route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RQD_ROOT)/flow/rqd_top/post_grt.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(RQD_ROOT)/flow/rqd_top/final_rc.tcl
