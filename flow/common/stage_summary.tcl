# Figures of a stage for the run record, written to REPORTS_DIR

set stage 3_place
if {[info exists ::env(RQD_STAGE)]} {
  set stage $::env(RQD_STAGE)
}

# standalone on a saved stage
# A routed stage is timed with the flow's extracted SPEF, read for each corner.
if {[info exists ::env(RQD_SUMMARY_STAGE)]} {
  set stage $::env(RQD_SUMMARY_STAGE)
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stage.odb $stage.sdc
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {[string match 6_* $stage] && [file exists $spef]} {
    foreach scene [sta::scenes] {
      read_spef -corner $scene $spef
    }
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by kind
set counts [dict create all 0 flops 0 gates 0 buffers 0 inverters 0 taps 0 slvt 0 hold 0]
set cell_area 0.0
set logic_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts all
  set logic_area [expr {$logic_area + $area}]
  switch -glob $name {
    SDF* - DFF* { dict incr counts flops }
    ICG* { dict incr counts gates }
    BUF* { dict incr counts buffers }
    INV* { dict incr counts inverters }
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

# timing at each corner
proc slack_ps {side scene} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}
set lines {}
lappend lines "stage $stage"
lappend lines [format "die %.3f x %.3f um, core %.1f um2, cell area %.1f um2, utilization %.1f%%" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area $cell_area \
  [expr {100.0 * $cell_area / $core_area}]]
lappend lines [format "cells %d (taps %d apart): flops %d, clock gates %d, buffers %d, inverters %d, hold buffers %d" \
  [dict get $counts all] [dict get $counts taps] [dict get $counts flops] [dict get $counts gates] \
  [dict get $counts buffers] [dict get $counts inverters] [dict get $counts hold]]
lappend lines [format "SLVT cells %d, %.1f%%" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
lappend lines [format "hold buffer area %.1f um2, %.2f%% of %.1f um2 of cells (taps and fill apart)" \
  $hold_area [expr {100.0 * $hold_area / $logic_area}] $logic_area]
foreach scene [sta::scenes] {
  lappend lines "setup WNS $scene [slack_ps max $scene] ps, hold worst $scene [slack_ps min $scene] ps"
}
lappend lines [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set summary [open $::env(REPORTS_DIR)/rqd_${stage}_summary.txt w]
foreach line $lines {
  puts "Summary: $line"
  puts $summary $line
}
close $summary

# worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/rqd_${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/rqd_${stage}_hold.rpt
