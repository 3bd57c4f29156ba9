# Function-mode timing of the placed top at one corner, with the tile's view of that corner
# Run by 'make run' of the flow with RQD_CORNER (slow or fast) and
# SIGNOFF_MODE=func. RQD_CHECK_ODB names another database.

set corner $::env(RQD_CORNER)
set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(RQD_CHECK_ODB)]} {
  set odb_file $::env(RQD_CHECK_ODB)
}
set stage [file rootname [file tail $odb_file]]

source $::env(PLATFORM_TCL)
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
set clock "ideal clock"
if {[regexp {^([0-9])_} $stage -> number] && $number >= 4} {
  set ::clock_tree_built 1
  set clock "propagated clock"
}
read_sdc $::env(RQD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set prefix $::env(REPORTS_DIR)/rqd_top_${stage}_func_$corner
set report $prefix.rpt
close [open $report w]
set lines [list "stage $stage, mode func, corner $corner, parasitics estimated from placement, $clock"]

# worst slack of one report, appended to the report file
proc worst {label args} {
  global report lines
  utl::teeStringBegin
  report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [utl::teeStringEnd]
  set handle [open $report a]
  puts $handle $text
  close $handle
  set slack none
  regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
  lappend lines [format "%-44s %s" $label $slack]
}

proc pins_of {instance_name pattern} {
  set pins {}
  set cell [get_cells [string map {[ \\[ ] \\]} $instance_name]]
  foreach pin [get_pins -of_objects $cell] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[string match $pattern [lindex [split $name /] end]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no pins $pattern on $instance_name"
  }
  return $pins
}

proc register_pins {prefix kind} {
  set pins {}
  foreach pin [all_registers -$kind] {
    if {[string first $prefix [string map {\\ ""} [get_full_name $pin]]] == 0} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no registers under $prefix"
  }
  return $pins
}

# whole design
foreach {label command} {
  "setup WNS" {report_worst_slack -max -digits 1}
  "setup TNS" {report_tns -max -digits 1}
  "hold worst" {report_worst_slack -min -digits 1}
} {
  utl::teeStringBegin
  {*}$command
  lappend lines [format "%-44s %s" $label [string trim [utl::teeStringEnd]]]
}

# returns
# Tile (3, c) to the south register, the south register up the channel to the
# north register, and the north register to tile (0, c + 1).
for {set c 0} {$c < 3} {incr c} {
  set south_clock [register_pins "g_return\[$c\].u_south/" clock_pins]
  set south_data [register_pins "g_return\[$c\].u_south/" data_pins]
  set north_clock [register_pins "g_return\[$c\].u_north/" clock_pins]
  set north_data [register_pins "g_return\[$c\].u_north/" data_pins]
  set next [expr {$c + 1}]
  foreach delay {max min} {
    worst "return $c tile (3,$c) to south register $delay" -path_delay $delay \
      -through [pins_of "g_row\[3\].g_col\[$c\].u_tile" {chain_out*}] -to $south_data
    worst "return $c south to north register $delay" -path_delay $delay \
      -from $south_clock -to $north_data
    worst "return $c north register to tile (0,$next) $delay" -path_delay $delay \
      -from $north_clock -through [pins_of "g_row\[0\].g_col\[$next\].u_tile" {chain_in*}]
  }
}

# passing bus, ports to the edge tiles and tile to tile
for {set r 0} {$r < 4} {incr r} {
  foreach delay {max min} {
    worst "bus row $r pbus_in to tile ($r,0) $delay" -path_delay $delay \
      -from [get_ports pbus_in*] -through [pins_of "g_row\[$r\].g_col\[0\].u_tile" {bus_in*}]
    worst "bus row $r tile ($r,3) to pbus_out $delay" -path_delay $delay \
      -through [pins_of "g_row\[$r\].g_col\[3\].u_tile" {bus_out*}] -to [get_ports pbus_out*]
    for {set c 0} {$c < 3} {incr c} {
      worst "bus tile ($r,$c) to ($r,[expr {$c + 1}]) $delay" -path_delay $delay \
        -through [pins_of "g_row\[$r\].g_col\[$c\].u_tile" {bus_out*}] \
        -through [pins_of "g_row\[$r\].g_col\[[expr {$c + 1}]\].u_tile" {bus_in*}]
    }
  }
}

# chain down each column, tile to tile
for {set c 0} {$c < 4} {incr c} {
  for {set r 0} {$r < 3} {incr r} {
    foreach delay {max min} {
      worst "chain tile ($r,$c) to ([expr {$r + 1}],$c) $delay" -path_delay $delay \
        -through [pins_of "g_row\[$r\].g_col\[$c\].u_tile" {chain_out*}] \
        -through [pins_of "g_row\[[expr {$r + 1}]\].g_col\[$c\].u_tile" {chain_in*}]
    }
  }
}

set handle [open $prefix.txt w]
foreach line $lines {
  puts "Timing: $line"
  puts $handle $line
}
close $handle
