# Hold ECO on the routed top: threshold-voltage swap
# Run by the flow's 'run' target on 5_3_fillcell.odb (routed, fillers in
# place); writes 5_4_eco.odb, which the flow copies to 5_route.odb.
#
# Why: hold is repaired at the clock tree step and at global routing on
# estimated parasitics. Run top-13's routed and extracted top read hold
# -14.4 ps at FF on 412 endpoints in the flow's final report and -14.5 ps on
# 406 in sign-off, where global routing's estimate had read -5.7 ps on 32:
# the routed clock wires of the gated trees decide the output buffer's scan
# hops, and the estimate does not see them.
#
# How: cells on the short paths change from LVT (or SLVT) to the RVT cell of
# the same name, which has the same footprint and pins and a longer delay.
# No wire and no cell position changes, so the routing stands as it is and
# the extracted parasitics stay valid. Inserting hold buffers here instead
# was tried on top-13 (runs/top-eco.rst): the router, which keeps the wires
# of nets without guides, read over 400,000 violations in its first pass.
#
# For each endpoint under the margin, worst first, the cells of its worst
# hold path are swapped one at a time: cells that drive only that path
# first, then the others by fanout, the launching register last. A swap
# stands only if every output pin of the cell keeps RQD_ECO_SETUP_FLOOR ps
# of setup slack at every corner. The RVT cells are barred from every
# other step of the flow (DONT_USE in flow.mk) and freed here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set margin $::env(RQD_ECO_HOLD_MARGIN)
set floor $::env(RQD_ECO_SETUP_FLOOR)

proc eco_figures {label} {
  set hold [sta::worst_slack_cmd min]
  set setup [sta::worst_slack_cmd max]
  puts [format "ECO: %s, hold worst %.1f ps (%d endpoints under 0), setup worst %.1f ps" \
    $label [sta::time_sta_ui $hold] [sta::endpoint_violation_count min] \
    [sta::time_sta_ui $setup]]
}

# the constraints as sign-off reads them, on the routed tree
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(RQD_SDC)
  # scan_en is constant in both sign-off modes (post_grt.tcl).
  set_false_path -from [get_ports scan_en]
}

# extraction of the routed top, as the flow's final report does it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef $spef
eco_constraints
eco_figures "before"

# Port margins for this repair only. Flat timing of run top-13 counts the
# port budgets from the mean clock arrival of every register of the
# partition, the tiles' included, and read the top's own scan inputs 8.7 ps
# shorter than sign-off (-23.1 against -14.4 ps on scan_in[164]), the
# tiles' scan inputs at -11.2 ps and the passing bus at -9.0 ps. Minimum
# port delays of minus RQD_ECO_PORT_HOLD_MARGIN stand for that.
set reference [at_mean_arrival clk]
set port_margin [expr {-$::env(RQD_ECO_PORT_HOLD_MARGIN)}]
set_input_delay {*}$reference -min $port_margin [get_ports {scan_in* pbus_in*}]
set_output_delay {*}$reference -min $port_margin [get_ports {scan_out* pbus_out*}]
eco_figures "with port margins"

# RVT cells, freed for the swap. A database built before the RVT abstract
# joined the flow's LEF files (run top-13) reads it here.
set rvt_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *_R_1x_*.lef]
if {$rvt_lef eq ""} {
  error "ECO: no RVT abstract among the LEF files"
}
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef $rvt_lef
}
set rvt_cells [get_lib_cells */*_ASAP7_75t_R]
if {[llength $rvt_cells] == 0} {
  error "ECO: no RVT cells in the loaded libraries"
}
unset_dont_use $rvt_cells

proc rvt_twin {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} {
    return ""
  }
  set twin [get_lib_cells -quiet "*/${base}_ASAP7_75t_R"]
  if {[llength $twin] == 0} {
    return ""
  }
  return [lindex $twin 0]
}

proc sl_twin {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet "*/${base}_ASAP7_75t_SL"]
  if {[llength $twin] == 0} {
    return ""
  }
  return [lindex $twin 0]
}

proc pins_of {inst direction} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq $direction} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc fanout_of {inst} {
  set count 0
  foreach pin [pins_of $inst output] {
    set net [$pin net]
    if {$net ne "NULL"} {
      incr count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
  }
  return $count
}

# the output pins of the cells that drive an instance's inputs
proc driver_pins {inst} {
  set pins {}
  foreach pin [pins_of $inst input] {
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $pins
}

# Slacks from get_property are in ps, those of sta::worst_slack_cmd in seconds.
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double $slack]} {
    return 1e30
  }
  return $slack
}

# the output pins of the registers on the clock net of a register: a new
# clock pin capacitance moves their launch
proc clock_neighbours {inst} {
  set pins {}
  set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
  if {$clock_pin eq "" || [$clock_pin net] eq "NULL"} {
    return {}
  }
  foreach sink [get_pins -quiet -of_objects [$clock_pin net] -filter "direction == input"] {
    lappend pins {*}[pins_of [$sink instance] output]
  }
  return $pins
}

# Swaps an instance to a cell and keeps the swap if setup allows it: no
# guarded pin may end under the floor with less setup slack than before.
# The guarded pins are the cell's outputs, the outputs that drive its inputs
# (its input capacitance changes), the outputs of the registers that share
# its clock net, and those in 'also'.
proc try_swap {inst cell {also {}}} {
  set guarded [concat [pins_of $inst output] [driver_pins $inst] [clock_neighbours $inst] $also]
  set before {}
  foreach pin $guarded {
    lappend before [setup_slack $pin]
  }
  set old_cell [get_lib_cells -of_objects $inst]
  replace_cell $inst $cell
  set ok 1
  foreach pin $guarded slack $before {
    set after [setup_slack $pin]
    if {$after < $::floor && $after < $slack - 0.001} {
      set ok 0
      break
    }
  }
  if {!$ok} {
    replace_cell $inst $old_cell
  }
  return $ok
}

# The instances of the worst hold path to an endpoint, endpoint excluded,
# in the order they are tried.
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
  set points [get_property [lindex $path_ends 0] points]
  set first 1
  foreach point $points {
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

proc find_end_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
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

# Every swap that stands is written to the journal, so that a round can be
# undone.
set journal {}
proc journal_swap {inst old_cell} {
  lappend ::journal [list $inst $old_cell]
}

# Step 1: the cells of an endpoint's data path to RVT, one at a time, until
# the endpoint has the margin or no cell is left. Returns the endpoints left
# short, with their slacks.
set swapped 0
set refused 0
set tried [dict create]
proc step1 {names} {
  set short {}
  foreach name $names {
    set end_pin [find_end_pin $name]
    set slack [get_property $end_pin slack_min]
    while {$slack < $::margin} {
      set changed 0
      foreach inst [swap_candidates $end_pin] {
        set inst_name [get_full_name $inst]
        if {[dict exists $::tried $inst_name]} {
          continue
        }
        dict set ::tried $inst_name 1
        set old_cell [get_lib_cells -of_objects $inst]
        if {![try_swap $inst [rvt_twin $inst]]} {
          incr ::refused
          continue
        }
        journal_swap $inst $old_cell
        incr ::swapped
        set changed 1
        break
      }
      set slack [get_property $end_pin slack_min]
      if {!$changed} {
        break
      }
    }
    if {$slack < $::margin} {
      lappend short [list $name $slack]
    }
  }
  return $short
}

# Step 2, for an endpoint whose data path has no cell left to swap: the
# capturing register to RVT (its hold time is shorter there), then the
# buffers that drive its clock pin, up to three and not past the clock gate,
# to SLVT, which clocks it and the other registers below them earlier. A
# swap stands if the endpoint gains, the worst hold slack does not drop and
# setup keeps the floor at the inputs and outputs of every register below.
# The registers below that fall short are repaired by step 1 in the next
# round, and a round that ends worse than it began is undone whole.

# the registers that a clock buffer's output reaches through buffers
proc clock_registers {driver} {
  set registers {}
  set frontier [list $driver]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      foreach sink [get_pins -quiet -of_objects [$pin net] -filter "direction == input"] {
        set inst [$sink instance]
        set cell [get_name [get_lib_cells -of_objects $inst]]
        if {[string match BUF* $cell]} {
          lappend next {*}[pins_of $inst output]
        } elseif {[get_pins -quiet "[get_full_name $inst]/CLK"] ne ""} {
          lappend registers $inst
        }
      }
    }
    set frontier $next
  }
  return $registers
}

proc global_hold {} {
  list [sta::endpoint_violation_count min] [sta::worst_slack_cmd min]
}

set step2_swaps 0
proc try_step2 {end_pin inst cell also} {
  set slack [get_property $end_pin slack_min]
  lassign [global_hold] count worst
  set old_cell [get_lib_cells -of_objects $inst]
  if {![try_swap $inst $cell $also]} {
    return 0
  }
  lassign [global_hold] new_count new_worst
  set gain [expr {[get_property $end_pin slack_min] - $slack}]
  if {$gain <= 0 || $new_worst < $worst - 1e-15} {
    replace_cell $inst $old_cell
    return 0
  }
  journal_swap $inst $old_cell
  incr ::step2_swaps
  puts "ECO: step 2, [get_full_name $inst] to [get_name $cell], endpoint [format %+.1f $gain] ps, $new_count endpoints under 0 (were $count)"
  return 1
}

proc step2 {short} {
  foreach item $short {
    set name [lindex $item 0]
    set end_pin [get_pins -quiet $name]
    if {$end_pin eq "" || [[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} {
      continue
    }
    set flop [$end_pin instance]
    set twin [rvt_twin $flop]
    if {$twin ne ""} {
      try_step2 $end_pin $flop $twin [pins_of $flop input]
    }
    set pin [get_pins -quiet "[get_full_name $flop]/CLK"]
    set level 0
    while {[get_property $end_pin slack_min] < $::margin && $pin ne "" && $level < 3} {
      incr level
      set driver [lindex [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] 0]
      if {$driver eq ""} {
        break
      }
      set buffer [$driver instance]
      set twin [sl_twin $buffer]
      if {$twin eq "" || ![string match BUF* [get_name $twin]]} {
        break
      }
      set also {}
      foreach sink [clock_registers $driver] {
        lappend also {*}[pins_of $sink input] {*}[pins_of $sink output]
      }
      try_step2 $end_pin $buffer $twin $also
      set pin [get_pins -quiet "[get_full_name $buffer]/A"]
    }
  }
}

set names [under_margin]
puts "ECO: [llength $names] endpoints under $margin ps"
for {set round 1} {$round <= $::env(RQD_ECO_ROUNDS)} {incr round} {
  lassign [global_hold] count worst
  set mark [llength $journal]
  set short [step1 [under_margin]]
  eco_figures "round $round, step 1 ($swapped cells to RVT so far, $refused refused for setup), with port margins"
  if {[llength $short] == 0} {
    break
  }
  set before_step2 $step2_swaps
  step2 $short
  set short [step1 [under_margin]]
  lassign [global_hold] new_count new_worst
  eco_figures "round $round, step 2 ($step2_swaps clock and capture swaps so far), with port margins"
  if {$new_count > $count || $new_worst < $worst - 1e-15} {
    foreach entry [lreverse [lrange $journal $mark end]] {
      replace_cell {*}$entry
    }
    set journal [lrange $journal 0 [expr {$mark - 1}]]
    eco_figures "round $round undone, with port margins"
    break
  }
  if {$step2_swaps == $before_step2} {
    break
  }
}
set count 0
foreach name [under_margin] {
  incr count
  if {$count <= 20} {
    puts [format "ECO:   %-60s %6.1f ps" $name [get_property [find_end_pin $name] slack_min]]
  }
}
puts "ECO: [llength $journal] swaps; $count endpoints left under $margin ps with port margins"
eco_figures "after the swaps, with port margins"

# figures on the constraints alone
eco_constraints
eco_figures "after the swaps"
report_checks -path_delay min -group_path_count 10 -format end -slack_max 0
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
