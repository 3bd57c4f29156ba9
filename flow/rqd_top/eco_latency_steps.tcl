# Latency phase of the ECO on the routed top (eco_hold.tcl), in a session of
# the slow corner, after the skew phase and before the hold phases.
#
# Why: the limit on clock skew, 100 ps across tiles and top, is read at SS
# over every register clock pin of the partition. In trial top-24e the top's
# own registers spread from 568.3 ps (the status entries of the output
# buffer, whose gated trees have three levels) to 672.1 ps (data entries 14,
# 42 and 43, whose gated trees have four, and whose third level drives leaves
# up to 115 um apart, so that a leaf's input slew reached 115 ps). The tiles'
# registers lay inside that range (600.9 to 636.2 ps), so the top's own
# registers set the block skew: 103.8 ps.
#
# How: while the top's registers spread over more than RQD_ECO_LATENCY_SPAN
# ps, the register at the end further from their median clocks closer to it:
# the buffers above its clock pin, from the leaf up to the clock gate, swap
# to the SLVT cell of the same name (late end) or the RVT cell (early end),
# one cell at a time, and only a cell whose every register below lies on the
# same side of the median. A swap stands if the slow corner's worst setup
# slack stays at or above the lower of its value before and
# RQD_ECO_SETUP_GUARD, and its worst hold slack at or above the lower of its
# value before and 0 ps; the fast corner's hold follows in the hold phases.
# No wire and no cell position changes.
#
# The tiles' registers are not seen in this session (the tile is a timing
# view); the flat timing check reads all of them.

set span $::env(RQD_ECO_LATENCY_SPAN)

# the top's own register clock pins
set latency_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  lappend latency_pins $pin
}
if {[llength $latency_pins] == 0} {
  error "ECO: no register clock pins in the top"
}

proc latency_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "ECO: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# name and arrival of every pin, earliest first
proc latencies {} {
  set items {}
  foreach pin $::latency_pins {
    lappend items [list $pin [latency_of $pin]]
  }
  return [lsort -real -index 1 $items]
}

proc latency_figures {label} {
  set items [latencies]
  lassign [lindex $items 0] early_pin low
  lassign [lindex $items end] late_pin high
  puts [format "ECO: %s, top registers from %.1f ps (%s) to %.1f ps (%s) at SS, spread %.1f ps over %d" \
    $label $low [get_full_name $early_pin] $high [get_full_name $late_pin] [expr {$high - $low}] [llength $items]]
}

# the clock buffers above a register clock pin, leaf first, up to the first
# cell that is not a buffer (the clock gate or the strip's tap)
proc buffers_above {pin} {
  set cells {}
  while {$pin ne ""} {
    set driver [lindex [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver instance]
    if {![string match BUF* [get_name [get_lib_cells -of_objects $inst]]]} {
      break
    }
    lappend cells $inst
    set pin [get_pins -quiet "[get_full_name $inst]/A"]
  }
  return $cells
}

# The report phase only gives the figures.
if {$phase ne "latency"} {
  latency_figures "result"
  return
}

proc slow_worst {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set latency_swaps 0
set latency_refused 0
set latency_tried [dict create]
set side_done [dict create]
latency_figures "before this phase"
for {set pass 0} {$pass < 400} {incr pass} {
  set items [latencies]
  set low [lindex $items 0 1]
  set high [lindex $items end 1]
  if {$high - $low <= $span} {
    break
  }
  set median [lindex $items [expr {[llength $items] / 2}] 1]
  set late [expr {$high - $median >= $median - $low}]
  if {[dict exists $side_done $late]} {
    set late [expr {!$late}]
  }
  if {[dict exists $side_done $late]} {
    break
  }
  set pin [lindex [expr {$late ? [lindex $items end] : [lindex $items 0]}] 0]
  set swapped 0
  foreach inst [buffers_above $pin] {
    set name [get_full_name $inst]
    if {[dict exists $latency_tried $name]} {
      continue
    }
    dict set latency_tried $name 1
    set cell [expr {$late ? [sl_twin $inst] : [rvt_twin $inst]}]
    if {$cell eq ""} {
      continue
    }
    set same 1
    foreach register [clock_registers [lindex [pins_of $inst output] 0]] {
      set arrival [latency_of [get_pins "[get_full_name $register]/CLK"]]
      if {($late && $arrival <= $median) || (!$late && $arrival >= $median)} {
        set same 0
        break
      }
    }
    if {!$same} {
      continue
    }
    lassign [slow_worst] setup_before hold_before
    set old [get_lib_cells -of_objects $inst]
    replace_cell $inst $cell
    lassign [slow_worst] setup_after hold_after
    if {$setup_after < min($setup_before, $guard) || $hold_after < min($hold_before, 0.0)} {
      replace_cell $inst $old
      incr latency_refused
      puts [format "ECO: %s to %s refused: setup %.1f ps, hold %.1f ps at SS" \
        $name [get_name $cell] $setup_after $hold_after]
      continue
    }
    journal_add $inst $old $cell
    incr latency_swaps
    set swapped 1
    puts [format "ECO: %s to %s for %s (%.1f ps, median %.1f ps)" \
      $name [get_name $cell] [get_full_name $pin] [expr {$late ? $high : $low}] $median]
    break
  }
  if {!$swapped} {
    # the end register has no cell left: that end stands
    dict set side_done $late 1
  }
}
puts "ECO: $latency_swaps swaps in this phase, $latency_refused refused"
latency_figures "after this phase"
