# Timing model of a small block against flat timing with the derates
# VIEW_OCV_STEP=write times blk flat and writes its model through the flow's
# procedures. VIEW_OCV_STEP=compare times the model, VIEW_OCV_LIB, inside
# wrap and fails if any slack differs from the flat one by more than 0.25 ps,
# but for a setup slack, which may read lower by the driving cell's delay, and
# for the early arrival at an output, which may read later by up to the spread
# that the listing gives.

set root $::env(RQD_ROOT)
set cases $root/tests/cases/view_ocv
set out $::env(VIEW_OCV_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/views/check_ocv.tcl

foreach lib {INVBUF_LVT_FF_nldm_220122.lib.gz SEQ_LVT_FF_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}

# worst slack at each output, with the derates set now
proc output_slacks {} {
  set slacks [dict create]
  foreach port [all_outputs] {
    foreach min_max {min max} {
      set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "no $min_max path to [get_full_name $port]"
      }
      dict set slacks [get_full_name $port] $min_max [[lindex $ends 0] slack]
    }
  }
  return $slacks
}

switch $::env(VIEW_OCV_STEP) {
  write {
    read_verilog $cases/blk.v
    link_design blk
    read_sdc $cases/blk.sdc
    set derated [input_slacks]
    set outputs [output_slacks]
    foreach type {-cell_delay -net_delay} {
      set_timing_derate -early 1.0 $type
      set_timing_derate -late 1.0 $type
    }
    set nominal [input_slacks]
    set spreads [output_spreads]
    set handle [open $out/flat.txt w]
    puts $handle [list $derated $outputs $spreads]
    close $handle

    write_timing_model -library_name blk_model -cell_name blk $out/blk_raw.lib
    file copy -force $out/blk_raw.lib $out/blk.lib
    set count [add_check_ocv $out/blk.lib $nominal $derated $spreads $out/blk_ocv.txt]
    puts "view_ocv: model written, OCV added to $count check arcs"
  }
  compare {
    read_liberty $::env(VIEW_OCV_LIB)
    read_verilog $cases/wrap.v
    link_design wrap
    read_sdc $cases/blk.sdc
    set handle [open $out/flat.txt]
    lassign [read $handle] flat_inputs flat_outputs spreads
    close $handle

    # The driving cell sees the model's pin capacitance in wrap and the real
    # net in blk, so its delay differs by about 0.1 ps between the two.
    set tolerance 0.25
    set failures 0
    set compared 0
    proc compare {kind route flat_slack model_slack allowed {pessimism 0.0}} {
      global failures compared
      incr compared
      set difference [expr {($model_slack - $flat_slack) * 1e12}]
      set status ok
      if {$difference < -$pessimism - $::tolerance || $difference > $allowed + $::tolerance} {
        set status FAIL
        incr failures
      }
      puts [format "view_ocv: %-6s %-14s flat %9.3f ps model %9.3f ps, may read %.3f ps higher or %.3f lower: %s" \
        $kind $route [expr {$flat_slack * 1e12}] [expr {$model_slack * 1e12}] $allowed $pessimism $status]
    }

    # A setup arc keeps the driving cell's delay, so it may read lower by that.
    set model_inputs [input_slacks]
    foreach port [dict keys $flat_inputs] {
      foreach edge {rise fall} {
        foreach min_max {min max} {
          lassign [dict get $flat_inputs $port $edge $min_max] flat_slack drive
          set pessimism [expr {$min_max eq "max" ? $drive * 1e12 : 0.0}]
          compare input "$port $edge $min_max" $flat_slack [lindex [dict get $model_inputs $port $edge $min_max] 0] \
            0.0 $pessimism
        }
      }
    }

    # An output's early arrival may lie later in the model by its listed
    # spread, which the level above adds as hold margin.
    set model_outputs [output_slacks]
    foreach port [dict keys $flat_outputs] {
      set spread [expr {[tcl::mathfunc::max {*}[dict values [dict get $spreads $port]]] * 1e12}]
      compare output "$port min" [dict get $flat_outputs $port min] [dict get $model_outputs $port min] $spread
      compare output "$port max" [dict get $flat_outputs $port max] [dict get $model_outputs $port max] 0.0
    }

    if {$compared != 6 || $failures > 0} {
      puts "view_ocv: FAIL ($compared compared, $failures failed)"
      exit 1
    }
    puts "view_ocv: PASS ($compared compared)"
  }
  default {
    error "unknown step $::env(VIEW_OCV_STEP)"
  }
}
