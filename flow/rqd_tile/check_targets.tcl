# Placed tile and flow settings against the floorplan and scan targets
# Run by 'make run' of the flow. RQD_TARGETS_ODB and RQD_TARGETS_START name
# other databases than the flow's placed and floorplan ones.

set target_utilization 58.0
set utilization_tolerance 1.0
set top_layer M6
set bottom_layer M2
set chain_cap 540
set chain_wire_cap 3.0
set tile_chains 10

set placed_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(RQD_TARGETS_ODB)]} {
  set placed_file $::env(RQD_TARGETS_ODB)
}
set start_file $::env(RESULTS_DIR)/2_floorplan.odb
if {[info exists ::env(RQD_TARGETS_START)]} {
  set start_file $::env(RQD_TARGETS_START)
}
set failures {}

proc cell_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# utilization at the start, cells and taps over the core
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_utilization [cell_utilization [[$start_db getChip] getBlock]]
puts [format "Start utilization %.2f%% (%s)" $start_utilization $start_file]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
  lappend failures [format "utilization at start %.2f%%, target %.0f%%" $start_utilization $target_utilization]
}
if {$::env(RQD_UTILIZATION) != $target_utilization} {
  lappend failures "flow setting RQD_UTILIZATION is $::env(RQD_UTILIZATION), target $target_utilization"
}

read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Placed utilization %.2f%% (%s)" [cell_utilization $block] $placed_file]

# outline
# The top steps tiles on its row and M4/M5 track grid, so the outline must be
# a whole number of 0.432 um by 2.16 um, with the origin at 0.
set step_x [expr {round(0.432 * $dbu)}]
set step_y [expr {round(2.16 * $dbu)}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend failures "die origin is not at 0, 0"
}
if {[$die dx] % $step_x || [$die dy] % $step_y} {
  lappend failures "die [$die dx] x [$die dy] dbu is not a multiple of 0.432 x 2.16 um"
}

# keep-outs
# The ring between core and die holds pins only.
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
    if {$outside <= 5} {
      lappend failures "[$inst getName] lies outside the core"
    }
  }
}
if {[llength [$block getBlockages]]} {
  lappend failures "[llength [$block getBlockages]] placement blockages, none planned"
}

# pins
set sides {
  clk north M5
  rst north M5
  scan_en north M5
  tile_index* north M5
  scan_in* north M5
  chain_in* north M5
  chain_out* south M5
  scan_out* south M5
  bus_in* west M4
  bus_out* east M4
}
set centre [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge ""
  set want ""
  foreach {pattern side side_layer} $sides {
    if {[string match $pattern $name]} {
      set want [list $side $side_layer]
      break
    }
  }
  if {$want eq ""} {
    lappend failures "$name has no planned side"
    continue
  }
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }
  if {[list $edge $layer] ne $want} {
    lappend failures "$name is on $edge $layer, planned [join $want { }]"
    continue
  }
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {north south}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  }
  if {[lsearch -exact -integer $tracks $position] < 0} {
    lappend failures "$name at $position dbu is off the $layer tracks"
  }
  dict set centre $name $position
}

if {abs([dict get $centre clk] - [$die dx] / 2) > 2 * $dbu} {
  lappend failures "clk is [expr {double([dict get $centre clk]) / $dbu}] um from the west edge, not in the middle"
}
foreach {from to} {chain_in chain_out bus_in bus_out} {
  set bits [llength [get_ports ${from}*]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set a [dict get $centre "$from\[$bit\]"]
    set b [dict get $centre "$to\[$bit\]"]
    if {$a != $b} {
      lappend failures "$to\[$bit\] at $b dbu faces $from\[$bit\] at $a dbu"
    }
  }
}

# routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {name value} [list MIN_ROUTING_LAYER $bottom_layer MAX_ROUTING_LAYER $top_layer] {
  if {$::env($name) ne $value} {
    lappend failures "flow setting $name is $::env($name), planned $value"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "[$net getName] has a shape on [[$box getTechLayer] getName], above $top_layer"
        break
      }
    }
  }
}

# scan
# Every flop is a scan flop with SE on scan_en. The chains are traced from
# scan_in to scan_out through buffers and inverters.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst [$inst getName]]
  }
  return [list none ""]
}

set flops 0
set own 0
set next [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend failures "[$inst getName] is a $master, not a scan flop"
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr flops
  if {[source_of [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
    lappend failures "[$inst getName]: SE is not on scan_en"
  }
  set from [source_of [[$inst findITerm SI] getNet]]
  if {$from eq [list inst [$inst getName]]} {
    incr own
  } else {
    dict set next [lindex $from 1] [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [source_of [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
    lappend failures "[$inst getName]: clock gate test enable is not on scan_en"
  }
}

# chains
# Every chain runs from scan_in[i] to scan_out[i] and holds at most the cap.
# Chain wire is the Manhattan length from flop to flop, which stays near 1.3 um
# a flop when the order follows the placement and is several times that when
# it does not.
foreach port {scan_in scan_out} {
  set bits [llength [get_ports ${port}*]]
  if {$bits != $tile_chains} {
    lappend failures "$bits $port ports, planned $tile_chains"
  }
}
proc centre {block name} {
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$own == $flops} {
  lappend failures "chains not stitched ($flops scan flops with SI on their own QN)"
} else {
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set length 0
    set wire 0
    set at "scan_in\[$chain\]"
    while {[dict exists $next $at]} {
      set from $at
      set at [dict get $next $at]
      incr length
      if {$length > 1} {
        lassign [centre $block $from] x0 y0
        lassign [centre $block $at] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      if {$length > $flops} {
        lappend failures "chain $chain loops"
        break
      }
    }
    if {$length == 0} {
      lappend failures "scan_in\[$chain\] reaches no scan flop"
      continue
    }
    set end [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$end ne [list inst $at]} {
      lappend failures "scan_out\[$chain\] is not driven by the last flop of chain $chain"
    }
    set per_flop [expr {double($wire) / $dbu / $length}]
    puts [format "Scan: chain %d has %d flops, %.2f um of chain wire a flop" $chain $length $per_flop]
    if {$length > $chain_cap} {
      lappend failures "chain $chain has $length flops, cap $chain_cap"
    }
    if {$per_flop > $chain_wire_cap} {
      lappend failures [format "chain %d has %.2f um of wire a flop, cap %.1f" $chain $per_flop $chain_wire_cap]
    }
    incr chained $length
  }
  if {$chained != $flops} {
    lappend failures "chains hold $chained of $flops scan flops"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "TARGET FAIL $failure"
  }
  puts "check_targets: [llength $failures] failures"
  exit 1
}
puts "check_targets: pass"
