# Hold phases of the ECO on the routed top (eco_hold.tcl), in a session of
# the fast corner with the port margins set.
#
# A swap is allowed only where the slow corner left room for it: every
# guarded pin has RQD_ECO_SETUP_GUARD ps of setup slack in the map that the
# map phase wrote before any swap. The guarded pins are the cell's outputs
# and, for a capturing register, its inputs, and for a clock buffer the
# inputs of every register below it. The setup phase then reads the slow
# corner itself and mends what the guard let through. In the recheck and
# typical phases (step 1 only) no cell that the setup phase changed is
# swapped again.

# setup slack map of the slow corner, before any swap
set setup_map [dict create]
set handle [open $map_file]
foreach line [split [read -nonewline $handle] \n] {
  lassign [split $line \t] name slack
  dict set setup_map $name $slack
}
close $handle
if {[dict size $setup_map] == 0} {
  error "ECO: the setup map $map_file is empty"
}

proc room {pins} {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $::setup_map $name] && [dict get $::setup_map $name] < $::guard} {
      return 0
    }
  }
  return 1
}

# cells that this phase may not change
set tried [dict create]
foreach entry [journal_read] {
  lassign $entry name old new entry_phase
  if {$entry_phase eq "setup"} {
    dict set tried $name 1
  }
}

set swaps 0
set no_room 0
proc swap {inst cell guarded} {
  if {![room $guarded]} {
    incr ::no_room
    return 0
  }
  set old [get_lib_cells -of_objects $inst]
  replace_cell $inst $cell
  journal_add $inst $old $cell
  incr ::swaps
  return 1
}

# The instances of the worst hold path to an endpoint, endpoint excluded:
# cells that drive only that path first, then the others by fanout, the
# launching register last.
proc swap_candidates {end_pin} {
  set path_ends [find_timing_paths -path_delay min -to $end_pin -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return {}
  }
  # An output port has no instance.
  if {[catch {$end_pin instance} end_inst]} {
    set end_inst ""
  }
  set single {}
  set shared {}
  set launch {}
  set seen [dict create]
  set first 1
  foreach point [get_property [lindex $path_ends 0] points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {[$pin is_top_level_port] || $inst eq $end_inst || [dict exists $seen $inst]} {
      set first 0
      continue
    }
    dict set seen $inst 1
    if {[rvt_twin $inst] eq ""} {
      set first 0
      continue
    }
    if {$first} {
      lappend launch $inst
    } else {
      set fanout [fanout_of $inst]
      if {$fanout <= 1} {
        lappend single $inst
      } else {
        lappend shared [list $fanout $inst]
      }
    }
    set first 0
  }
  set ordered $single
  foreach item [lsort -integer -index 0 $shared] {
    lappend ordered [lindex $item 1]
  }
  return [concat $ordered $launch]
}

# the endpoints under the margin, worst first
proc under_margin {} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_property [get_property $path_end endpoint] full_name]
  }
  return $names
}

# Step 1: the cells of an endpoint's data path to RVT, one at a time, until
# the endpoint has the margin or no cell is left. Returns the endpoints left
# short.
proc step1 {names} {
  set short {}
  foreach name $names {
    set end_pin [find_end_pin $name]
    set slack [slack_of $end_pin min]
    while {$slack < $::margin} {
      set changed 0
      foreach inst [swap_candidates $end_pin] {
        set inst_name [get_full_name $inst]
        if {[dict exists $::tried $inst_name]} {
          continue
        }
        dict set ::tried $inst_name 1
        if {[swap $inst [rvt_twin $inst] [pins_of $inst output]]} {
          set changed 1
          break
        }
      }
      set slack [slack_of $end_pin min]
      if {!$changed} {
        break
      }
    }
    if {$slack < $::margin} {
      lappend short $name
    }
  }
  return $short
}

# Step 2, for an endpoint whose data path has no cell left: the capturing
# register to RVT (its hold time is shorter), then up to three buffers above
# its clock pin, not past the clock gate, to SLVT, which clocks it and the
# registers below them earlier. The buffers go only until the endpoint
# meets 0 ps, not the margin: in run clean-7 three levels over one status
# entry's 64 port registers took them 50 ps from the mean at SS, past the
# port skew limit. A swap stands if the endpoint gains and the
# worst hold slack does not drop; registers below that fall short are
# repaired by step 1 in the next round, and a round that ends with more
# endpoints under 0 ps or a worse worst slack is undone. A clock buffer's
# swap also stands only if no register below it then clocks earlier than
# the top's earliest register did when the phase began, so that the span
# that the latency phase drew at SS does not widen at its early end.
proc global_hold {} {
  list [sta::endpoint_violation_count min] [sta::worst_slack_cmd min]
}

proc clock_arrival {register} {
  set arrival [get_property [get_pins "[get_full_name $register]/CLK"] arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "ECO: no clock arrival at [get_full_name $register]/CLK"
  }
  return $arrival
}
set floor 1e30
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set floor [expr {min($floor, [clock_arrival [$pin instance]])}]
  }
}
puts [format "ECO: the top's earliest register clocks at %.1f ps at this corner" $floor]

set undo {}
set below_floor 0
proc try_step2 {end_pin inst cell guarded {registers {}}} {
  if {[dict exists $::tried [get_full_name $inst]]} {
    return 0
  }
  set slack [slack_of $end_pin min]
  lassign [global_hold] count worst
  set old [get_lib_cells -of_objects $inst]
  if {![swap $inst $cell $guarded]} {
    return 0
  }
  lassign [global_hold] new_count new_worst
  set gain [expr {[slack_of $end_pin min] - $slack}]
  set early 0
  foreach register $registers {
    # clock gates below the buffer are not registers
    if {[string match ICG* [get_name [get_lib_cells -of_objects $register]]]} {
      continue
    }
    if {[clock_arrival $register] < $::floor} {
      set early 1
      incr ::below_floor
      break
    }
  }
  if {$gain <= 0 || $new_worst < $worst - 1e-15 || $early} {
    replace_cell $inst $old
    journal_add $inst $cell $old
    return 0
  }
  lappend ::undo [list $inst $old $cell]
  puts "ECO: step 2, [get_full_name $inst] to [get_name $cell], endpoint [format %+.1f $gain] ps, $new_count endpoints under 0 (were $count)"
  return 1
}

proc step2 {names} {
  foreach name $names {
    set end_pin [get_pins -quiet $name]
    if {$end_pin eq "" || [[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} {
      continue
    }
    set flop [$end_pin instance]
    set cell [rvt_twin $flop]
    if {$cell ne ""} {
      try_step2 $end_pin $flop $cell [concat [pins_of $flop input] [pins_of $flop output]]
    }
    set pin [get_pins -quiet "[get_full_name $flop]/CLK"]
    set level 0
    while {[slack_of $end_pin min] < 0 && $pin ne "" && $level < 3} {
      incr level
      set driver [lindex [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] 0]
      if {$driver eq ""} {
        break
      }
      set buffer [$driver instance]
      set cell [sl_twin $buffer]
      if {$cell eq "" || ![string match BUF* [get_name $cell]]} {
        break
      }
      set guarded {}
      set registers [clock_registers $driver]
      foreach register $registers {
        lappend guarded {*}[pins_of $register input]
      }
      try_step2 $end_pin $buffer $cell $guarded $registers
      set pin [get_pins -quiet "[get_full_name $buffer]/A"]
    }
  }
}

puts "ECO: [llength [under_margin]] endpoints under $margin ps"
for {set round 1} {$round <= $::env(RQD_ECO_ROUNDS)} {incr round} {
  lassign [global_hold] count worst
  set undo {}
  set short [step1 [under_margin]]
  eco_figures "round $round, step 1 ($swaps swaps so far, $no_room refused by the setup map), with port margins"
  if {[llength $short] == 0 || $phase ne "hold"} {
    break
  }
  step2 $short
  step1 [under_margin]
  lassign [global_hold] new_count new_worst
  eco_figures "round $round, step 2, with port margins"
  if {[llength $undo] > 0 && ($new_count > $count || $new_worst < $worst - 1e-15)} {
    foreach entry [lreverse $undo] {
      lassign $entry inst old cell
      replace_cell $inst $old
      journal_add $inst $cell $old
    }
    eco_figures "round $round's step 2 undone, with port margins"
    break
  }
  if {[llength $undo] == 0} {
    break
  }
}
set count 0
foreach name [under_margin] {
  incr count
  if {$count <= 20} {
    puts [format "ECO:   %-60s %6.1f ps" $name [slack_of [find_end_pin $name] min]]
  }
}
puts "ECO: $swaps swaps in this phase; $count endpoints left under $margin ps with port margins"
puts "ECO: $below_floor clock buffer swaps undone for clocking a register before [format %.1f $floor] ps"
