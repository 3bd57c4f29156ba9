# Skew phase of the ECO on the routed top (eco_hold.tcl), in a session of the
# fast corner, before the hold phases.
#
# Why: the clock tree step balances the 16 tile clock pins on placement
# parasitics (within 5.9 ps at FF in run clean-3), but the routed and
# extracted top read them from 251.3 to 282.2 ps at FF in flat timing: the
# routed wires of row 0's west branch (clk_row_0 to its first delay cell,
# clk_pin_0_1 to its tile) came out slower than the estimate, and those of
# every other branch faster. Tiles (0,0) and (0,1) missed the 20 ps limit
# between adjacent tiles by up to 10.6 ps, and their late clock took the
# hold of pbus_in and of the tiles' scan inputs into them below 0 in flat
# timing.
#
# How: the cells of a branch (delay cells, branch buffer, pin buffer) swap
# to the SLVT cell of the same name where every tile below them is late, or
# to the RVT cell where every tile below them is early, one cell at a time,
# latest or earliest tile first, until each tile pin is within
# RQD_ECO_SKEW_TOLERANCE ps of the median pin or no cell of its branch is
# left. No wire and no cell position changes.

set tolerance $::env(RQD_ECO_SKEW_TOLERANCE)
set tile_pins {}
for {set row 0} {$row < 4} {incr row} {
  for {set col 0} {$col < 4} {incr col} {
    set pin [get_pins -quiet "g_row\[$row\].g_col\[$col\].u_tile/clk"]
    if {[llength $pin] != 1} {
      error "ECO: no clock pin for tile ($row,$col)"
    }
    lappend tile_pins $pin
  }
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "ECO: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}
proc median_arrival {} {
  set values [lsort -real [lmap pin $::tile_pins {pin_arrival $pin}]]
  return [expr {([lindex $values 7] + [lindex $values 8]) / 2.0}]
}
proc skew_figures {label} {
  set values [lmap pin $::tile_pins {pin_arrival $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "ECO: %s, tile clock pins from %.1f to %.1f ps at FF (spread %.1f ps)" \
    $label $low $high [expr {$high - $low}]]
  foreach pin $::tile_pins {
    puts [format "ECO:   %-36s %.1f ps" [get_full_name $pin] [pin_arrival $pin]]
  }
}

# the tile clock pins that a buffer's output reaches through buffers
proc tiles_below {inst} {
  set tiles {}
  set frontier [pins_of $inst output]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      foreach sink [get_pins -quiet -of_objects [$pin net] -filter "direction == input"] {
        set name [get_full_name $sink]
        if {[regexp {^g_row\[\d\]\.g_col\[\d\]\.u_tile/clk$} $name]} {
          lappend tiles $name
          continue
        }
        set cell [get_name [get_lib_cells -of_objects [$sink instance]]]
        if {[string match BUF* $cell]} {
          lappend next {*}[pins_of [$sink instance] output]
        }
      }
    }
    set frontier $next
  }
  return $tiles
}

# the buffers of a tile pin's branch, from the pin up, as far as the tree's
# buffers reach
proc branch_cells {pin} {
  set cells {}
  set net [$pin net]
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver instance]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    if {![string match BUF* $cell]} {
      break
    }
    lappend cells $inst
    set input [get_pins -quiet "[get_full_name $inst]/A"]
    if {$input eq ""} {
      break
    }
    set net [$input net]
  }
  return $cells
}

set skew_swaps 0
set done [dict create]
set skew_tried [dict create]
skew_figures "before this phase"
for {set pass 0} {$pass < 64} {incr pass} {
  set median [median_arrival]
  # the tile furthest from the median that is out of tolerance
  set worst ""
  set worst_gap 0.0
  foreach pin $tile_pins {
    set gap [expr {[pin_arrival $pin] - $median}]
    if {abs($gap) > $tolerance && abs($gap) > abs($worst_gap) && \
        ![dict exists $done [get_full_name $pin]]} {
      set worst $pin
      set worst_gap $gap
    }
  }
  if {$worst eq ""} {
    break
  }
  set late [expr {$worst_gap > 0}]
  set swapped 0
  foreach inst [branch_cells $worst] {
    set cell [expr {$late ? [sl_twin $inst] : [rvt_twin $inst]}]
    if {$cell eq "" || [dict exists $skew_tried [get_full_name $inst]]} {
      continue
    }
    # every tile below the cell on the same side of the median
    set same 1
    foreach name [tiles_below $inst] {
      set gap [expr {[pin_arrival [get_pins $name]] - $median}]
      if {($late && $gap <= 0) || (!$late && $gap >= 0)} {
        set same 0
        break
      }
    }
    dict set skew_tried [get_full_name $inst] 1
    if {!$same} {
      continue
    }
    set old [get_lib_cells -of_objects $inst]
    replace_cell $inst $cell
    journal_add $inst $old $cell
    incr skew_swaps
    set swapped 1
    puts [format "ECO: %s to %s for %s (%+.1f ps from the median)" \
      [get_full_name $inst] [get_name $cell] [get_full_name $worst] $worst_gap]
    break
  }
  if {!$swapped} {
    dict set done [get_full_name $worst] 1
  }
}
puts "ECO: $skew_swaps swaps in this phase"
skew_figures "after this phase"
