# OCV on the setup and hold arcs of a timing model

# Worst slack from each input, by data edge, with the derates set now, and
# the arrival at the first load behind the port, less the input delay: the
# SDC's driving cell and the port's wire.
proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach min_max {min max} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $min_max \
          -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $ends] == 0} {
          continue
        }
        set path [[lindex $ends 0] path]
        set external [[$path start_path] arrival]
        set load [lindex [$path pins] end-1]
        set drive ""
        foreach vertex [$load vertices] {
          if {$vertex ne "NULL"} {
            set drive [expr {[[sta::vertex_worst_arrival_path_rf $vertex $edge $min_max] arrival] - $external}]
          }
        }
        if {$drive eq ""} {
          error "no arrival at [get_full_name $load], the first load of $name"
        }
        dict set slacks $name $edge $min_max [list [[lindex $ends 0] slack] $drive]
      }
    }
  }
  return $slacks
}

# Clock-to-output arcs carry one delay, from the late analysis, which the
# early analysis above also reads. Returns, for each output and edge, how much
# the early arrival lies before the late one here.
proc output_spreads {} {
  set spreads [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      # A path end lives only until the next search, so read it at once.
      set arrival [dict create]
      foreach min_max {min max} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $min_max \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] > 0} {
          dict set arrival $min_max [[lindex $ends 0] data_arrival_time]
        }
      }
      if {[dict size $arrival] == 2} {
        dict set spreads $name $edge [expr {[dict get $arrival max] - [dict get $arrival min]}]
      }
    }
  }
  return $spreads
}

# Adds to each check arc of the Liberty file the slack that the derates take
# from the worst path behind its pin and edge, adds the driver's delay to the
# hold arcs, and lists what was added.
# The listing also gives each output's spread, which a hold check at the level
# above must add. Returns the number of arcs changed.
proc add_check_ocv {lib_file nominal derated spreads listing_file} {
  set handle [open $lib_file]
  set lines [split [read $handle] "\n"]
  close $handle

  set time_unit ""
  foreach line $lines {
    if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> time_unit]} {
      break
    }
  }
  if {$time_unit eq ""} {
    error "no time unit in $lib_file"
  }
  set scale [dict get {ps 1e12 ns 1e9} $time_unit]

  set checks {setup_rising max hold_rising min setup_falling max hold_falling min
    recovery_rising max removal_rising min recovery_falling max removal_falling min}
  set delays {combinational rising_edge falling_edge min_clock_tree_path max_clock_tree_path
    three_state_enable three_state_disable}
  set pin ""
  set timing_type ""
  set edge ""
  set shift 0.0
  set in_values 0
  set listing {}
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
      if {![dict exists $checks $timing_type] && $timing_type ni $delays} {
        error "unknown timing type $timing_type on $pin in $lib_file"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      if {![dict exists $checks $timing_type]} {
        error "constraint in a $timing_type group on $pin in $lib_file"
      }
      set min_max [dict get $checks $timing_type]
      if {![dict exists $nominal $pin $edge $min_max] || ![dict exists $derated $pin $edge $min_max]} {
        error "$pin has a $timing_type arc in $lib_file but no $min_max path from its $edge edge"
      }
      lassign [dict get $nominal $pin $edge $min_max] slack drive
      set ocv [expr {($slack - [lindex [dict get $derated $pin $edge $min_max] 0]) * $scale}]
      if {$ocv < -0.001} {
        error "the derates improve the $min_max path from $pin ($edge) by [format %.3f [expr {-$ocv}]]"
      }
      set ocv [expr {max($ocv, 0.0)}]
      # write_timing_model counts the SDC's driving cell into the check arcs,
      # and the level above adds its own driver. That makes hold optimistic,
      # so the hold arcs get the driver back, with the port's wire, which
      # errs safe. The setup arcs keep it, which errs safe too.
      set drive [expr {$min_max eq "min" ? $drive * $scale : 0.0}]
      set shift [expr {$ocv + $drive}]
      lappend listing [format "%-24s %-16s %-4s %8.3f %8.3f %8.3f" $pin $timing_type $edge $ocv $drive $shift]
    }

    # every number of the constraint's values, which may span lines
    if {[regexp {^\s*values\(} $line]} {
      set in_values [expr {$edge ne ""}]
    }
    if {$in_values} {
      set shifted ""
      set start 0
      foreach span [regexp -all -inline -indices -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $line] {
        lassign $span first last
        append shifted [string range $line $start [expr {$first - 1}]] \
          [format "%.5f" [expr {[string range $line $first $last] + $shift}]]
        set start [expr {$last + 1}]
      }
      set line "$shifted[string range $line $start end]"
      if {[regexp {\);} $line]} {
        set in_values 0
        set edge ""
      }
    }
    lappend kept $line
  }
  if {[llength $listing] == 0} {
    error "no check arcs in $lib_file"
  }

  set handle [open $lib_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  set handle [open $listing_file w]
  puts $handle [format "%-24s %-16s %-4s %8s %8s %8s" pin check edge "OCV ps" "drive ps" "add ps"]
  puts $handle [join $listing "\n"]
  puts $handle ""
  puts $handle [format "%-24s %-16s %-4s %8s" pin "hold margin" edge "ps"]
  foreach pin [dict keys $spreads] {
    foreach edge [dict keys [dict get $spreads $pin]] {
      puts $handle [format "%-24s %-16s %-4s %8.3f" $pin clock_to_output $edge \
        [expr {[dict get $spreads $pin $edge] * $scale}]]
    }
  }
  close $handle
  return [llength $listing]
}
