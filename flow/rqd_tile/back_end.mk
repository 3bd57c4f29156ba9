# rqd_tile settings from scan stitching to GDS

# scan
export RQD_SCAN_CHAINS = 10

# clock tree
# Repair waits for POST_CTS_TCL, which reads the SDC again once the clock
# arrivals are known. The tree is built from LVT buffers.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RQD_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(RQD_ROOT)/flow/common/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Hold is repaired 6 ps past zero, because hold inside a block reads 4 to 6 ps
# worse in flat timing of the top than in the block alone.
export HOLD_SLACK_MARGIN = 6
