# Timing repair at global route
# Sourced as POST_GLOBAL_ROUTE_TCL with SKIP_INCREMENTAL_REPAIR = 1. The
# flow's own repair legalizes with no regard to the fences, and would push
# every new buffer out of the strip it serves, so the repair runs here with
# the fence step ahead of legalization.

# The port budgets follow the tree as global routing estimates it: the SDC is
# read again once the clock nets have their global routes, as the clock tree
# step read it on placement parasitics.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(RQD_SDC)

# Sign-off holds scan_en constant in both modes, so no path from it exists
# there. The flow's 0 ps budget on it keeps each tile's tree within a period,
# but the top's scan_en reaches the tiles across the die and cannot meet it,
# so the repair here leaves it out.
set_false_path -from [get_ports scan_en]

source $::env(RQD_ROOT)/flow/rqd_top/repair_design.tcl
rqd_repair_design

# The tiles' scan inputs cross the channels to the inner tiles. Flat timing
# of run top-15 read two of them 17.5 ps short of setup at SS (scan_in[62]
# and scan_in[26] into row 2, about 150 ps on the top's wire to the tile pin)
# where the top's own sign-off, on the tile's Liberty, read them met; the
# setup repair here therefore sees their budget RQD_GRT_SCAN_SETUP_MARGIN ps
# longer, until the SDC is read again after the hold repair.
if {![info exists scan_budget]} {
  error "post_grt: the SDC set no scan_budget"
}
set tile_scan_in {}
for {set bit 0} {$bit < $::env(RQD_SCAN_FIRST)} {incr bit} {
  set port [get_ports "scan_in\[$bit\]"]
  if {[llength $port] != 1} {
    error "post_grt: no port scan_in\[$bit\]"
  }
  lappend tile_scan_in $port
}
set_input_delay {*}[at_mean_arrival clk] -max \
  [expr {$scan_budget + $::env(RQD_GRT_SCAN_SETUP_MARGIN)}] $tile_scan_in

# Setup repair here spent over 900 passes on the north chains' scan_out
# paths in run top-8 (-238 ps) without gain. Those ports now stand on the
# north edge, and the pass count is bounded all the same.
repair_timing_helper -setup -max_passes 300

# Hold is repaired to a margin here (RQD_GRT_HOLD_MARGIN, back_end.mk), and
# the ports to wider ones by minimum port delays of minus their margin, set
# for this repair only: the top's own scan inputs, whose registers sign-off
# reads up to 26 ps short, and the scan and passing-bus ports of the tiles,
# whose paths flat timing reads 10 to 17 ps shorter than the tile's Liberty
# does (run top-12), inputs and outputs each with a margin of their own. The
# tiles' scan inputs take a wider one (RQD_GRT_TILE_SCAN_IN_HOLD_MARGIN),
# since the reference of their budgets arrives later here than once routed
# (back_end.mk).
# The SDC is read again after the repair.
source $::env(RQD_ROOT)/flow/rqd_top/repair_hold.tcl
set top_scan_in {}
for {set bit $::env(RQD_SCAN_FIRST)} \
    {$bit < $::env(RQD_SCAN_FIRST) + $::env(RQD_SCAN_CHAINS)} {incr bit} {
  set port [get_ports "scan_in\[$bit\]"]
  if {[llength $port] != 1} {
    error "post_grt: no port scan_in\[$bit\]"
  }
  lappend top_scan_in $port
}
if {[llength $tile_scan_in] + [llength $top_scan_in] != [llength [get_ports scan_in*]]} {
  error "post_grt: the scan inputs are not all tile or top chains"
}
set reference [at_mean_arrival clk]
set input_margin [expr {-$::env(RQD_GRT_PORT_HOLD_MARGIN)}]
set output_margin [expr {-$::env(RQD_GRT_OUTPUT_HOLD_MARGIN)}]
set_input_delay {*}$reference -min [expr {-$::env(RQD_GRT_SCAN_IN_HOLD_MARGIN)}] $top_scan_in
# out_ready (flat timing of run clean-4 read it into the output buffer's
# out_last at -2.7 ps at FF) takes its margin in the ECO only: with the top
# scan inputs' margin here, a trial of this stage from clean-4's clock tree
# inserted 564 hold buffers in the step with HB2xp67 where 143 did without
# it, across the output buffer's registers that out_ready reaches.
set_input_delay {*}$reference -min [expr {-$::env(RQD_GRT_TILE_SCAN_IN_HOLD_MARGIN)}] $tile_scan_in
set_input_delay {*}$reference -min $input_margin [get_ports pbus_in*]
set_output_delay {*}$reference -min $output_margin [get_ports {scan_out* pbus_out*}]
# The repair stops with RSZ-0060 at its buffer cap, and the flow goes on from
# there with the buffers it has inserted.
if {[catch {rqd_repair_hold $::env(RQD_GRT_HOLD_MARGIN) \
      -max_buffer_percent $::env(RQD_GRT_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "Hold: the repair stopped at its cap of $::env(RQD_GRT_HOLD_BUFFER_PERCENT)% of the instances"
}
source $::env(RQD_SDC)
set_false_path -from [get_ports scan_en]

global_route -start_incremental
source $::env(RQD_ROOT)/flow/rqd_top/pre_legalize.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# hold endpoints still short after the repair, for the run record
set short [sta::endpoint_violation_count min]
puts "Hold: $short endpoints under 0 ps after the repair at global route"
report_checks -path_delay min -group_path_count 10 -format end -slack_max 0

set ::env(RQD_STAGE) 5_1_grt
source $::env(RQD_ROOT)/flow/rqd_top/summary.tcl
