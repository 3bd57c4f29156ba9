# Figures of a top stage for the run record
# Timing here is the flow's, with scan_en free. Function-mode timing and the
# return and bus paths are reported by timing.tcl.

set stage 3_place
if {[info exists ::env(RQD_STAGE)]} {
  set stage $::env(RQD_STAGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  return [expr {double($width) * $height / $dbu / $dbu}]
}

proc entry {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# places of the top's own cells
# A cell is counted in the first place whose box holds its centre: a fence,
# a channel between tiles, or elsewhere (the west and east strips and the
# port bands).
source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]
set places {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend places [list [$region getName] $box]
  }
}
set origins [dict get $geometry origins]
set tile_width [dict get $geometry tile_width]
set tile_height [dict get $geometry tile_height]
for {set c 0} {$c < [dict get $geometry columns] - 1} {incr c} {
  set left [expr {[lindex [dict get $origins 0,$c] 0] + $tile_width}]
  set right [lindex [dict get $origins 0,[expr {$c + 1}]] 0]
  lappend places [list channels [odb::new_Rect $left [dict get $geometry array_bottom] \
    $right [dict get $geometry array_top]]]
}
for {set r 0} {$r < [dict get $geometry rows] - 1} {incr r} {
  set bottom [expr {[lindex [dict get $origins [expr {$r + 1}],0] 1] + $tile_height}]
  set top [lindex [dict get $origins $r,0] 1]
  lappend places [list channels [odb::new_Rect [dict get $geometry array_left] $bottom \
    [dict get $geometry array_right] $top]]
}

set counts [dict create]
set areas [dict create]
set kinds [dict create]
set top_cells 0
set top_area 0.0
set flops 0
set slvt 0
set taps 0
set tiles 0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    incr tiles
    set tile_area [expr {$tile_area + [area_um2 $box]}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr top_cells
  set area [area_um2 $box]
  set top_area [expr {$top_area + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }

  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set place other
  foreach candidate $places {
    if {[inside [lindex $candidate 1] $x $y]} {
      set place [lindex $candidate 0]
      break
    }
  }
  dict incr counts $place
  dict set areas $place [expr {[entry $areas $place] + $area}]
  if {$place eq "channels"} {
    regexp {^([A-Z]+)} $name -> kind
    dict incr kinds $kind
  }
}

set lines {}
lappend lines "stage $stage"
set die [$block getDieArea]
lappend lines [format "die %.3f x %.3f um, %d tiles %.1f um2, top cells %d (taps %d apart) %.1f um2, flops %d, SLVT %.1f%%" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  $tiles \
  $tile_area $top_cells $taps $top_area $flops [expr {100.0 * $slvt / max($top_cells, 1)}]]

# utilization of each fence over its rows' area
foreach region [$block getRegions] {
  set name [$region getName]
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + [area_um2 $box]}]
  }
  lappend lines [format "%s: %d cells, %.1f um2 in %.1f um2, utilization %.1f%%" $name \
    [entry $counts $name] [entry $areas $name] $region_area \
    [expr {100.0 * [entry $areas $name] / $region_area}]]
}
set channel_kinds {}
dict for {kind count} $kinds {
  lappend channel_kinds "$kind $count"
}
lappend lines [format "channels: %d cells, %.1f um2 (%s)" [entry $counts channels] \
  [entry $areas channels] [join $channel_kinds ", "]]
lappend lines [format "strips and port bands: %d cells, %.1f um2" [entry $counts other] \
  [entry $areas other]]

# timing over both corners
foreach {label command} {
  "setup WNS" {report_worst_slack -max -digits 1}
  "setup TNS" {report_tns -max -digits 1}
  "hold worst" {report_worst_slack -min -digits 1}
} {
  utl::teeStringBegin
  {*}$command
  set text [string trim [utl::teeStringEnd]]
  lappend lines "$label: $text"
}

set summary [open $::env(REPORTS_DIR)/rqd_top_${stage}_summary.txt w]
foreach line $lines {
  puts "Summary: $line"
  puts $summary $line
}
close $summary

# worst paths overall
set fields {-fields {slew cap fanout} -digits 1 -format full_clock_expanded}
report_checks -path_delay max -group_path_count 10 {*}$fields \
  > $::env(REPORTS_DIR)/rqd_top_${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 {*}$fields \
  > $::env(REPORTS_DIR)/rqd_top_${stage}_hold.rpt
