# Flat timing and clock skew of rqd_top and its 16 tiles at one corner
# Started by checks/flat_timing.sh, which passes the inputs in FLAT_* variables.

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set figures [open $out/figures.txt w]
set estimate [expr {$::env(FLAT_TOP_SPEF) eq ""}]

proc figure {name value} {
  global figures
  puts $figures "FIGURE $name $value"
  flush $figures
}

proc violation {text} {
  global figures
  puts $figures "VIOLATION $text"
  flush $figures
  puts "VIOLATION $text"
}

proc elapsed {label} {
  global started
  puts [format "flat: %-28s %6.0f s" $label [expr {([clock milliseconds] - $started) / 1000.0}]]
}

set started [clock milliseconds]
sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

# design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rqd_top
elapsed "libraries and netlists"

set tiles {}
foreach cell [get_cells -filter "ref_name == rqd_tile" *] {
  set name [get_full_name $cell]
  if {![regexp {^g_row\[([0-3])\]\.g_col\[([0-3])\]\.u_tile$} $name -> row column]} {
    error "unexpected tile instance $name"
  }
  dict set tiles $name [list $row $column]
}
if {[dict size $tiles] != 16} {
  error "rqd_top has [dict size $tiles] rqd_tile instances, not 16"
}

# parasitics
# Crossing nets come last from the stitched top SPEF, which replaces the
# half of each that a tile read gave.
foreach tile [dict keys $tiles] {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
if {!$estimate} {
  read_spef $::env(FLAT_TOP_SPEF)
}
elapsed "parasitics"

# annotation
# Drivers with no load (the clock tree's dummy loads, unused scan inputs)
# have no net to annotate and are counted apart.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
set dangling 0
set partial 0
set unresolved 0
set part ""
set examples {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set part none
    set listed_none $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set part partial
    set partial $count
  } elseif {$part eq "none" && [regexp {^ (\S.*)$} $line -> name]} {
    set name [string map {\\. .} $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port ne ""} { set pin [sta::get_port_pin_error port $port] }
    }
    if {$pin eq ""} {
      incr unresolved
      incr unannotated
      lappend examples $name
    } elseif {[load_count [lindex $pin 0]] == 0} {
      incr dangling
    } else {
      incr unannotated
      if {[llength $examples] < 5} { lappend examples $name }
    }
  } elseif {$part eq "partial" && [regexp {^  ?\S} $line]} {
    if {[regexp {^ \S} $line] && [llength $examples] < 10} { lappend examples [string trim $line] }
  } elseif {[string trim $line] ne ""} {
    error "unparsed line of report_parasitic_annotation: $line"
  }
}
if {![info exists listed_none] || $part ne "partial"} {
  error "report_parasitic_annotation gave no counts"
}
figure flat_annotation_${corner}_unannotated $unannotated
figure flat_annotation_${corner}_partial $partial
figure flat_annotation_${corner}_dangling $dangling
if {$unannotated || $partial} {
  violation "annotation at $corner: $unannotated drivers unannotated ($unresolved not found by name), $partial partially annotated, for example [join $examples {, }]"
}
elapsed "annotation"

# constraints
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
elapsed "constraints"

# domains
# Each register clock pin and port belongs to one launch domain. A query
# restricted to one domain gives the worst path from it to every endpoint,
# so the worst of a group is exact even where an endpoint has several.
proc domain_of {name} {
  global tiles
  set first [lindex [split $name /] 0]
  if {[dict exists $tiles $first]} { return [list tile $first] }
  if {[regexp {^g_return\[(\d+)\]\.u_(south|north)/} $name -> column side]} { return [list $side $column] }
  return [list top {}]
}

set starts {}
foreach pin [all_registers -clock_pins] {
  lassign [domain_of [get_full_name $pin]] kind key
  switch $kind {
    tile { dict lappend starts $key $pin }
    south - north { dict lappend starts return $pin }
    default { dict lappend starts top $pin }
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[string match {pbus_in\[*} $name]} {
    dict lappend starts pbus_in $port
  } else {
    dict lappend starts ports $port
  }
}

set groups {tile_to_tile return feedthrough tile_top inside_tile top}
set descriptions {
  tile_to_tile "launch in one tile, capture in another (chain_out to chain_in, bus_out to bus_in)"
  return "tile (3,c) to g_return\[c\].u_south, u_south to u_north, u_north into tile (0,c+1)"
  feedthrough "pbus_in to tile (r,0), tile (r,3) to pbus_out"
  tile_top "between a tile and the top's own registers or ports"
  inside_tile "launch and capture in the same tile"
  top "the top's own registers and ports"
}
set listed {tile_to_tile return feedthrough tile_top}

proc group_of {launch capture} {
  lassign $capture kind key
  switch -glob -- "[lindex $launch 0]/$kind" {
    tile/tile { return [expr {[lindex $launch 1] eq $key ? "inside_tile" : "tile_to_tile"}] }
    tile/south - tile/north - return/south - return/north - return/tile { return return }
    pbus_in/tile - tile/pbus_out { return feedthrough }
    tile/* - top/tile - ports/tile { return tile_top }
    default { return top }
  }
}

proc capture_of {pin name} {
  if {[$pin is_top_level_port]} {
    return [list [expr {[string match {pbus_out\[*} $name] ? "pbus_out" : "port"}] {}]
  }
  return [domain_of $name]
}

# timing
set opts {-format full_clock_expanded -fields {cap slew fanout} -digits 1}
sta::parse_report_path_options report_checks opts full 0
set worst_shown 5
set checks [expr {$corner eq "ss" ? {setup hold} : {hold}}]

foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths {}
  set shown {}
  foreach group $groups {
    dict set paths $group {}
    dict set shown $group {}
  }

  dict for {domain pins} $starts {
    set launch [expr {[dict exists $tiles $domain] ? [list tile $domain] : [list $domain {}]}]
    set ends [find_timing_paths -from $pins -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    foreach end $ends {
      set pin [$end pin]
      set name [get_full_name $pin]
      set group [group_of $launch [capture_of $pin $name]]
      set slack [expr {[$end slack] * 1e12}]
      if {$group in $listed || $slack < 0} {
        dict lappend paths $group [list $slack [get_full_name [get_property $end startpoint]] $name]
      } else {
        dict lappend paths $group [list $slack]
      }
      dict incr kept $group
      if {[dict get $kept $group] <= $worst_shown} {
        sta::redirect_string_begin
        sta::report_path_ends [list $end]
        dict lappend shown $group [list $slack [sta::redirect_string_end]]
      }
    }
    elapsed "$check from $domain"
  }

  set overall ""
  foreach group $groups {
    set entries [lsort -real -index 0 [dict get $paths $group]]
    set failing {}
    foreach entry $entries {
      if {[lindex $entry 0] < 0} { dict set failing [lindex $entry end] 1 }
    }
    set worst [expr {[llength $entries] ? [lindex $entries 0 0] : ""}]
    if {$worst ne "" && ($overall eq "" || $worst < $overall)} { set overall $worst }

    set handle [open $out/${check}_$group.rpt w]
    puts $handle "Flat $check at [string toupper $corner], group $group: [dict get $descriptions $group]"
    if {$estimate} { puts $handle "ESTIMATE: the top's nets carry no parasitics" }
    if {$worst eq ""} {
      puts $handle "no paths"
    } else {
      puts $handle [format "worst slack %.1f ps, %d failing endpoints, %d paths" $worst [dict size $failing] [llength $entries]]
    }
    puts $handle ""
    foreach item [lrange [lsort -real -index 0 [dict get $shown $group]] 0 $worst_shown-1] {
      puts $handle [lindex $item 1]
    }
    if {$group in $listed} {
      puts $handle "Every path, worst first (slack in ps, startpoint, endpoint)"
    } else {
      puts $handle "Failing paths (slack in ps, startpoint, endpoint)"
    }
    foreach entry $entries {
      if {[llength $entry] == 3} { puts $handle [format "%9.1f %s %s" {*}$entry] }
    }
    close $handle

    if {$worst eq ""} {
      if {$group in {tile_to_tile return feedthrough}} {
        violation "$check at $corner: no $group paths found"
      }
      figure flat_${check}_${corner}_${group}_ns none
    } else {
      figure flat_${check}_${corner}_${group}_ns [format %.4f [expr {$worst / 1000.0}]]
      if {$worst < 0} { violation [format "%s at %s: %s slack %.1f ps" $check $corner $group $worst] }
    }
    figure flat_${check}_${corner}_${group}_failing [dict size $failing]
  }

  # The groups must cover the design's own worst path.
  set design_worst [expr {[sta::time_ui_sta [worst_slack -$delay]] * 1e12}]
  figure flat_${check}_${corner}_worst_ns [format %.4f [expr {$overall / 1000.0}]]
  if {abs($design_worst - $overall) > 0.05} {
    violation [format "%s at %s: worst slack of the groups %.1f ps is not the design's %.1f ps" $check $corner $overall $design_worst]
  }
}

# clock skew
# Latency is the late arrival of the rising edge at each register clock pin,
# propagated with the SDC's derates. Every register is a rising-edge flop.
set cells {}
foreach cell [all_registers -cells] {
  dict incr cells [get_property $cell ref_name]
}
foreach cell [dict keys $cells] {
  if {![regexp {^(SDFH|DFFH|DFFASRH)} $cell]} {
    error "register cell $cell is not a rising-edge flop"
  }
}

set latencies {}
set all {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "no clock arrival at $name" }
  set arrival [expr {[sta::time_ui_sta $arrival] * 1e12}]
  lassign [domain_of $name] kind key
  dict lappend latencies [expr {$kind eq "tile" ? $key : "top"}] $arrival
  lappend all $arrival
}
set all [lsort -real $all]
set block [expr {[lindex $all end] - [lindex $all 0]}]
figure flat_skew_${corner}_block_ps [format %.1f $block]
figure flat_latency_${corner}_min_ps [format %.1f [lindex $all 0]]
figure flat_latency_${corner}_max_ps [format %.1f [lindex $all end]]
if {$block > 100} { violation [format "skew at %s: block %.1f ps, limit 100 ps" $corner $block] }

set means {}
dict for {key values} $latencies {
  dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
figure flat_latency_${corner}_top_ps [format %.1f [dict get $means top]]

set handle [open $out/skew.rpt w]
puts $handle "Flat clock skew at [string toupper $corner]: late arrival of the rising edge at every register clock pin"
if {$estimate} { puts $handle "ESTIMATE: the top's nets carry no parasitics" }
puts $handle [format "block skew %.1f ps (min %.1f, max %.1f) over %d register clock pins" $block [lindex $all 0] [lindex $all end] [llength $all]]
puts $handle ""
puts $handle "level             registers  mean (ps)  min (ps)  max (ps)  clk pin (ps)"
dict for {tile place} $tiles {
  lassign $place row column
  set values [lsort -real [dict get $latencies $tile]]
  # The pin has no timing node, so its arrival is taken at the cells on the
  # tile's clk net, a few ps inside.
  set pin_arrival ""
  foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set arrival [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e12}]
    if {$pin_arrival eq "" || $arrival > $pin_arrival} { set pin_arrival $arrival }
  }
  if {$pin_arrival eq ""} { error "no cell on the clk net of $tile" }
  set label r${row}c${column}
  figure flat_latency_${corner}_tile_${label}_ps [format %.1f [dict get $means $tile]]
  figure flat_clock_pin_${corner}_tile_${label}_ps [format %.1f $pin_arrival]
  puts $handle [format "tile (%d,%d)        %9d  %9.1f  %8.1f  %8.1f  %12.1f" $row $column \
    [llength $values] [dict get $means $tile] [lindex $values 0] [lindex $values end] $pin_arrival]
}
set values [lsort -real [dict get $latencies top]]
puts $handle [format "top               %9d  %9.1f  %8.1f  %8.1f" [llength $values] [dict get $means top] [lindex $values 0] [lindex $values end]]
puts $handle ""

# adjacent tiles
# The 20 ps limit holds at FF, where tile-to-tile hold binds.
puts $handle "adjacent tiles    difference of mean latency (ps)"
set adjacent_worst 0.0
dict for {tile place} $tiles {
  lassign $place row column
  foreach {next_row next_column} [list [expr {$row + 1}] $column $row [expr {$column + 1}]] {
    set next "g_row\[$next_row\].g_col\[$next_column\].u_tile"
    if {![dict exists $tiles $next]} continue
    set difference [expr {abs([dict get $means $tile] - [dict get $means $next])}]
    set adjacent_worst [expr {max($adjacent_worst, $difference)}]
    figure flat_skew_${corner}_r${row}c${column}_r${next_row}c${next_column}_ps [format %.1f $difference]
    puts $handle [format "(%d,%d) (%d,%d)       %.1f" $row $column $next_row $next_column $difference]
    if {$corner eq "ff" && $difference > 20} {
      violation [format "skew at %s: tiles (%d,%d) and (%d,%d) differ by %.1f ps, limit 20 ps" $corner $row $column $next_row $next_column $difference]
    }
  }
}
close $handle
figure flat_skew_${corner}_adjacent_ps [format %.1f $adjacent_worst]
elapsed "skew"

puts $figures "COMPLETE $corner"
close $figures
puts "flat: corner $corner complete"
