# SLVT share, hold-buffer area and tile utilization of one database

# limits, in percent
set slvt_limit 32.0             ;# at most, of logic cells at each level
set hold_limit 8.0              ;# under, of standard-cell area
set target_utilization 58.0     ;# tile at the start, cells and taps over core
set utilization_tolerance 1.0

set level $::env(SHARES_LEVEL)
set odb_file $::env(SHARES_ODB)
set lines {}
set failures {}

# Macros, taps and fill are told apart by LEF type as well as by name, and a
# master of any other type stops the check rather than being counted.
proc kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[regexp {^(FILL|DECAP)} $name] || $type eq "CORE_SPACER"} {
    return fill
  }
  if {[string match CORE* $type]} {
    return logic
  }
  return unknown
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[kind [$inst getMaster]] in {logic tap}} {
      set area [expr {$area + [area_um2 [$inst getMaster] $dbu]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  error "$odb_file holds [$block getName], not $level"
}
lappend lines "database $odb_file, block $level"

# cell counts and areas
set counts [dict create logic 0 slvt 0 tap 0 fill 0 macro 0 hold 0]
set logic_area 0.0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind [kind $master]
  if {$kind eq "unknown"} {
    error "[$inst getName] is a $name of type [$master getType], which the check cannot class"
  }
  dict incr counts $kind
  if {$kind ne "logic"} {
    continue
  }
  set area [area_um2 $master $dbu]
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict incr counts hold
    dict incr hold_masters $name
    set hold_area [expr {$hold_area + $area}]
    if {![regexp {^(BUF|HB)} $name]} {
      lappend failures "[$inst getName] is a $name, not a buffer, so hold<number> does not name hold buffers here"
    }
  }
}
if {[dict get $counts logic] == 0} {
  error "$odb_file holds no logic cells"
}

# routing state
set nets 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set routed [expr {$wired > 0}]
lappend lines "routed signal nets: $wired of $nets"

lappend lines "counted as logic: every CORE cell, tie cells and hold buffers included"
lappend lines [format "left out: %d taps, %d fill and decap cells, %d macros" \
  [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
lappend lines "SLVT: logic cells whose master ends in _SL, over all logic cells"
lappend lines "hold buffers: logic cells named hold<number>, their area over the area of logic cells (taps left out)"
lappend lines "hold buffer masters: [expr {[dict size $hold_masters] ? $hold_masters : {none}}]"

# SLVT share
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]
lappend lines "FIGURE logic_cells [dict get $counts logic]"
lappend lines "FIGURE slvt_cells [dict get $counts slvt]"
lappend lines [format "FIGURE slvt_share_pct %.2f" $slvt_share]
if {$slvt_share > $slvt_limit} {
  lappend failures [format "slvt_share_pct %.2f, limit %.0f" $slvt_share $slvt_limit]
}

# hold-buffer share
set hold_share [expr {100.0 * $hold_area / $logic_area}]
lappend lines [format "FIGURE logic_area_um2 %.1f" $logic_area]
lappend lines "FIGURE hold_buffers [dict get $counts hold]"
lappend lines [format "FIGURE hold_area_um2 %.1f" $hold_area]
lappend lines [format "FIGURE hold_area_share_pct %.2f" $hold_share]
if {$hold_share >= $hold_limit} {
  lappend failures [format "hold_area_share_pct %.2f, limit under %.0f" $hold_share $hold_limit]
}
# A routed block of this design always needs hold repair, so none found means
# the naming has changed and the share would read a false zero.
if {$routed && [dict get $counts hold] == 0} {
  lappend failures "no hold<number> instances in a routed database"
}

# tile utilization
# The start is read from 2_floorplan.odb beside the database, or from the
# flow's base variant when the database is an ECO's.
if {$level eq "rqd_tile"} {
  set start_file [file join [file dirname $odb_file] 2_floorplan.odb]
  if {![file exists $start_file]} {
    set start_file [file join [file dirname [file dirname $odb_file]] base 2_floorplan.odb]
  }
  if {![file exists $start_file]} {
    error "no $start_file for the starting utilization"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_utilization [utilization [[$start_db getChip] getBlock]]
  lappend lines "utilization: cells and taps over the core area, start from $start_file"
  lappend lines [format "FIGURE utilization_start_pct %.2f" $start_utilization]
  lappend lines [format "FIGURE utilization_final_pct %.2f" [utilization $block]]
  if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
    lappend failures [format "utilization_start_pct %.2f, target %.0f within %.0f" \
      $start_utilization $target_utilization $utilization_tolerance]
  }
}

# verdict
foreach failure $failures {
  lappend lines "MISS $failure"
}
set verdict [expr {[llength $failures] ? "CELL SHARES FAIL" : "CELL SHARES PASS"}]
if {!$routed} {
  set verdict "$verdict (not routed, so the figures are not final)"
}
lappend lines $verdict

set report [open $::env(SHARES_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $failures]} {
  exit 1
}
