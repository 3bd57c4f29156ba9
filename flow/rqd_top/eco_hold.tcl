# Hold ECO on the routed top: threshold-voltage swaps
# Run by the flow's 'run' target after the filler step, once for each phase
# (RQD_ECO_PHASE), each phase in a session of one corner (CORNERS):
#
#   map      slow  extracts 5_3_fillcell.odb once (5_4_eco.spef, which every
#                  later phase reads) and writes the setup slack of every pin
#   skew     fast  brings the 16 tile clock pins together by swapping the
#                  cells of late or early branches (eco_skew_steps.tcl);
#                  writes 5_4_eco_skew.odb
#   latency  slow  brings the top's own registers within a span of clock
#                  arrival by swapping the buffers above the latest or
#                  earliest (eco_latency_steps.tcl); 5_4_eco_latency.odb
#   hold     fast  swaps cells on short paths; writes 5_4_eco_hold.odb
#   setup    slow  mends the setup that the swaps took; 5_4_eco_setup.odb
#   recheck  fast  repairs hold again where that mending took it;
#                  5_4_eco_recheck.odb
#   typical  typ.  the same at the typical corner; writes 5_4_eco_typical.odb,
#                  which the flow copies to 5_route.odb
#   report   slow  setup and latency figures of the result, no change
#
# Why: hold is repaired at the clock tree step and at global routing on
# estimated parasitics. Run top-13's routed and extracted top read hold
# -14.5 ps at FF on 406 endpoints in sign-off, where global routing's
# estimate had read -5.7 ps on 32: the routed clock wires of the gated trees
# decide the output buffer's scan hops, and the estimate does not see them.
#
# How: a cell on a short path changes from LVT (or SLVT) to the RVT cell of
# the same name, which has the same footprint and pins and a longer delay.
# No wire and no cell position changes, so the routing stands and the
# extracted parasitics stay valid. Where a data path has no cell left, its
# capturing register goes to RVT and the buffers above its clock pin to
# SLVT. Where setup then falls short, the swaps on the path are undone and
# its cells go to SLVT. Inserting hold buffers and routing their nets was
# tried on top-13 and stopped (runs/top-eco.rst).
#
# One corner a session: in a session with the slow and fast corners both
# loaded, the fast corner read a tile-to-register hold path of top-13's ECO
# 6.6 ps longer than a session of the fast corner alone, which equals
# sign-off (runs/top-eco.rst).
#
# The RVT cells are barred from every other step of the flow (DONT_USE in
# flow.mk) and freed here.

source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(RQD_ECO_PHASE)
set inputs {map 5_3_fillcell.odb skew 5_3_fillcell.odb latency 5_4_eco_skew.odb hold 5_4_eco_latency.odb
  setup 5_4_eco_hold.odb
  recheck 5_4_eco_setup.odb typical 5_4_eco_recheck.odb report 5_4_eco_typical.odb}
if {![dict exists $inputs $phase]} {
  error "ECO: unknown phase $phase"
}
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "ECO: phase $phase needs a session of one corner, not '$corner'"
}
load_design [dict get $inputs $phase] 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
set map_file $::env(OBJECTS_DIR)/5_4_eco_setup_map.tsv
set journal_file $::env(OBJECTS_DIR)/5_4_eco_journal.tsv

set margin $::env(RQD_ECO_HOLD_MARGIN)
set guard $::env(RQD_ECO_SETUP_GUARD)
set setup_margin $::env(RQD_ECO_SETUP_MARGIN)

proc eco_figures {label} {
  set path_delay [expr {$::corner eq "slow" ? "max" : "min"}]
  set worst [sta::worst_slack_cmd $path_delay]
  set kind [expr {$path_delay eq "min" ? "hold" : "setup"}]
  puts [format "ECO: %s (%s corner), %s worst %.1f ps, %d endpoints under 0" \
    $label $::corner $kind [sta::time_sta_ui $worst] \
    [sta::endpoint_violation_count $path_delay]]
}

# the constraints as sign-off reads them, on the routed tree
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(RQD_SDC)
  # scan_en is constant in both sign-off modes (post_grt.tcl).
  set_false_path -from [get_ports scan_en]
}

# Port margins for the hold repair only. Flat timing of run top-13 counts
# the port budgets from the mean clock arrival of every register of the
# partition, the tiles' included, and read the top's own scan inputs 8.7 ps
# shorter than sign-off (-23.1 against -14.4 ps on scan_in[164]), the
# tiles' scan inputs at -11.2 ps and the passing bus at -9.0 ps. Minimum
# port delays of minus RQD_ECO_PORT_HOLD_MARGIN (inputs) and
# RQD_ECO_OUTPUT_HOLD_MARGIN (outputs) stand for that. out_ready takes the
# input margin too since run clean-4, whose flat timing read it into
# out_last at -2.7 ps at FF, and the row port since run clean-7, whose flat
# timing read row_data[29] at -1.1 ps.
proc port_margins {} {
  set reference [at_mean_arrival clk]
  set input_margin [expr {-$::env(RQD_ECO_PORT_HOLD_MARGIN)}]
  set output_margin [expr {-$::env(RQD_ECO_OUTPUT_HOLD_MARGIN)}]
  set_input_delay {*}$reference -min $input_margin \
    [get_ports {scan_in* pbus_in* out_ready row_valid row_data* row_type* row_last}]
  set_output_delay {*}$reference -min $output_margin [get_ports {scan_out* pbus_out*}]
}

# RVT cells. A database built before the RVT abstract joined the flow's LEF
# files (run top-13) reads it here.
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

proc twin {inst from to} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {![regexp "^(.*)_ASAP7_75t_($from)\$" [$master getName] -> base]} {
    return ""
  }
  set cells [get_lib_cells -quiet "*/${base}_ASAP7_75t_$to"]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}
proc rvt_twin {inst} { twin $inst L|SL R }
proc sl_twin {inst} { twin $inst L SL }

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

proc find_end_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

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

# journal of the swaps: instance, cell before, cell after, phase
proc journal_read {} {
  set entries {}
  if {[file exists $::journal_file]} {
    set handle [open $::journal_file]
    foreach line [split [read -nonewline $handle] \n] {
      lappend entries [split $line \t]
    }
    close $handle
  }
  return $entries
}
proc journal_add {inst old new} {
  set handle [open $::journal_file a]
  puts $handle [join [list [get_full_name $inst] [get_name $old] [get_name $new] $::phase] \t]
  close $handle
}

# Slacks from get_property are in ps, those of sta::worst_slack_cmd in seconds.
proc slack_of {pin path_delay} {
  set slack [get_property $pin slack_$path_delay]
  if {$slack eq "" || ![string is double $slack]} {
    return 1e30
  }
  return $slack
}

switch $phase {
  map {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    eco_constraints
    eco_figures "before"
    set handle [open $map_file w]
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {[sta::pin_direction $pin] ni {input output}} {
        continue
      }
      set slack [slack_of $pin max]
      if {$slack < 1e29} {
        puts $handle "[get_full_name $pin]\t$slack"
        incr count
      }
    }
    close $handle
    puts "ECO: setup slack of $count pins written"
    if {$count == 0} {
      error "ECO: no pin has a setup slack"
    }
  }
  skew {
    # The skew phase starts the journal.
    file delete -force $journal_file
    read_spef $spef
    eco_constraints
    eco_figures "before this phase"
    source $::env(RQD_ROOT)/flow/rqd_top/eco_skew_steps.tcl
  }
  latency {
    read_spef $spef
    eco_constraints
    eco_figures "before this phase"
    source $::env(RQD_ROOT)/flow/rqd_top/eco_latency_steps.tcl
  }
  hold - recheck - typical {
    read_spef $spef
    eco_constraints
    eco_figures "before this phase"
    port_margins
    eco_figures "before this phase, with port margins"
    source $::env(RQD_ROOT)/flow/rqd_top/eco_hold_steps.tcl
  }
  setup {
    read_spef $spef
    eco_constraints
    eco_figures "before this phase"
    source $::env(RQD_ROOT)/flow/rqd_top/eco_setup_steps.tcl
  }
  report {
    read_spef $spef
    eco_constraints
    eco_figures "result"
    report_checks -path_delay max -group_path_count 10 -format end -slack_max $setup_margin
    report_tns
    source $::env(RQD_ROOT)/flow/rqd_top/eco_latency_steps.tcl
  }
}

if {$phase ne "map" && $phase ne "report"} {
  eco_constraints
  eco_figures "after this phase"
  if {[catch {orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$phase.odb} message]} {
    puts "ECO: writing the database failed: $::errorInfo"
    error $message
  }
}
