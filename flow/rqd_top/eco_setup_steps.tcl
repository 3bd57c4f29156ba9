# Setup phase of the ECO on the routed top (eco_hold.tcl), in a session of
# the slow corner.
#
# For each endpoint under RQD_ECO_SETUP_MARGIN ps, worst first: the hold
# phase's swaps on its worst path are undone (data path cells and the
# launching register back to their cells, the buffers above the capturing
# register's clock pin back to LVT), and if it is still short, the cells of
# the path go to SLVT, the slowest first. A port path can fall short with no
# swap on it: its budget counts from the mean clock arrival, which the
# swapped registers' clock pins move. Every change is written to the journal
# as this phase's, so that the recheck phase leaves the cell alone.

# the hold phase's swaps that still stand, by instance (the skew and latency
# phases' swaps are left alone)
set standing [dict create]
foreach entry [journal_read] {
  lassign $entry name old new entry_phase
  if {$entry_phase in {skew latency}} {
    continue
  }
  if {![dict exists $standing $name]} {
    dict set standing $name [list $old $new]
  } else {
    dict set standing $name [list [lindex [dict get $standing $name] 0] $new]
  }
}

set undone 0
set to_slvt 0
proc undo_swap {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::standing $name]} {
    return 0
  }
  lassign [dict get $::standing $name] first current
  set now [get_lib_cells -of_objects $inst]
  if {[get_name $now] eq $first} {
    return 0
  }
  set cell [lindex [get_lib_cells */$first] 0]
  replace_cell $inst $cell
  journal_add $inst $now $cell
  dict unset ::standing $name
  incr ::undone
  return 1
}

proc under_setup_margin {} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_property [get_property $path_end endpoint] full_name]
  }
  return $names
}

# instances of the worst setup path, with the delay that each adds
proc path_cells {end_pin} {
  set path_ends [find_timing_paths -path_delay max -to $end_pin -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return {}
  }
  if {[catch {$end_pin instance} end_inst]} {
    set end_inst ""
  }
  set delays [dict create]
  set order {}
  set previous ""
  foreach point [get_property [lindex $path_ends 0] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst [$pin instance]
      if {$inst ne $end_inst} {
        if {![dict exists $delays $inst]} {
          lappend order $inst
          dict set delays $inst 0.0
        }
        if {$previous ne ""} {
          dict set delays $inst [expr {[dict get $delays $inst] + $arrival - $previous}]
        }
      }
    }
    set previous $arrival
  }
  set result {}
  foreach inst $order {
    lappend result [list $inst [dict get $delays $inst]]
  }
  return $result
}

set names [under_setup_margin]
puts "ECO: [llength $names] endpoints under $setup_margin ps of setup"
set short {}
foreach name $names {
  set end_pin [find_end_pin $name]
  # the hold phase's swaps on the path and above the capturing clock pin
  foreach item [path_cells $end_pin] {
    if {[slack_of $end_pin max] >= $setup_margin} {
      break
    }
    undo_swap [lindex $item 0]
  }
  if {[slack_of $end_pin max] < $setup_margin && ![$end_pin is_top_level_port]} {
    set pin [get_pins -quiet "[get_full_name [$end_pin instance]]/CLK"]
    for {set level 0} {$level < 3 && $pin ne ""} {incr level} {
      set driver [lindex [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] 0]
      if {$driver eq ""} {
        break
      }
      undo_swap [$driver instance]
      set pin [get_pins -quiet "[get_full_name [$driver instance]]/A"]
    }
  }
  # cells of the path to SLVT, the slowest first
  while {[slack_of $end_pin max] < $setup_margin} {
    set changed 0
    foreach item [lsort -real -decreasing -index 1 [path_cells $end_pin]] {
      set inst [lindex $item 0]
      set cell [sl_twin $inst]
      if {$cell eq ""} {
        continue
      }
      set old [get_lib_cells -of_objects $inst]
      replace_cell $inst $cell
      journal_add $inst $old $cell
      incr to_slvt
      set changed 1
      break
    }
    if {!$changed} {
      break
    }
  }
  if {[slack_of $end_pin max] < $setup_margin} {
    lappend short [list $name [slack_of $end_pin max]]
  }
}
puts "ECO: $undone hold swaps undone, $to_slvt cells to SLVT"
foreach item [lrange [lsort -real -index 1 $short] 0 19] {
  puts [format "ECO:   %-60s %6.1f ps" {*}$item]
}
puts "ECO: [llength $short] endpoints left under $setup_margin ps of setup"
