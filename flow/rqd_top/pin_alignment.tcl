# Pin alignment of the placed top: tile orientation, facing tile pins, and bus ports against their tile pins
# Run by 'make run' of the flow. RQD_CHECK_ODB names another database, and the
# listing goes to RQD_CHECK_REPORT, else to the reports folder.

source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl

set odb_file $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(RQD_CHECK_ODB)]} {
  set odb_file $::env(RQD_CHECK_ODB)
}
set report_file $::env(REPORTS_DIR)/rqd_top_pin_alignment.txt
if {[info exists ::env(RQD_CHECK_REPORT)]} {
  set report_file $::env(RQD_CHECK_REPORT)
}
puts "Checking pin alignment of $odb_file"
read_db $odb_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set geometry [top_geometry]
set tiles [dict get $geometry tiles]
set rows [dict get $geometry rows]
set columns [dict get $geometry columns]

# track origin and step of the layers that carry the pins
foreach layer_name {M4 M5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$layer_name eq "M4"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set tracks($layer_name) [list $origin $step]
}

# orientation
# Every tile is placed R0, so that its chain pins face north and south and its
# bus pins west and east.
set turned 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq [[dict get $tiles 0,0] getMaster] && [$inst getOrient] ne "R0"} {
    puts "Pin alignment: [$inst getName] is placed [$inst getOrient]"
    incr turned
  }
}

# edge of its tile, or of the die, on which a pin or port lies
proc pin_edge {object} {
  global block
  if {[string match *dbITerm* $object]} {
    set outline [[$object getInst] getBBox]
    set box [$object getBBox]
  } else {
    set outline [$block getDieArea]
    set box [$object getBBox]
  }
  set edges {}
  if {[$box yMax] == [$outline yMax]} { lappend edges north }
  if {[$box yMin] == [$outline yMin]} { lappend edges south }
  if {[$box xMin] == [$outline xMin]} { lappend edges west }
  if {[$box xMax] == [$outline xMax]} { lappend edges east }
  return $edges
}

# the edge that a facing pin must lie on, by its name
proc expected_edge {name} {
  foreach {pattern edge} {
    {chain_in\[} north {chain_out\[} south {pbus_in\[} west {pbus_out\[} east
    {bus_in\[} west {bus_out\[} east
  } {
    if {[regexp $pattern $name]} {
      return $edge
    }
  }
  error "no edge known for $name"
}

# layer and centre of a tile pin or a port
proc pin_shape {object} {
  if {[string match *dbITerm* $object]} {
    set box [$object getBBox]
    set mpin [lindex [[$object getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  } else {
    set bpin [lindex [$object getBPins] 0]
    if {$bpin eq ""} {
      return {}
    }
    set box [$object getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  }
  return [list [$layer getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets reached from a net through buffers, which repair may add to a port net.
proc nets_through_buffers {net} {
  set nets [list $net]
  set reached [dict create [$net getName] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other isOutputSignal] && $next ne "NULL" && ![dict exists $reached [$next getName]]} {
          dict set reached [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

proc connected {driver load} {
  set net [$driver getNet]
  if {$net eq "NULL" || [$load getNet] eq "NULL"} {
    return 0
  }
  foreach reached [nets_through_buffers $net] {
    if {[$reached getName] eq [[$load getNet] getName]} {
      return 1
    }
  }
  return 0
}

# Compares one pair across the axis of its edge. Each pin must lie on the
# edge that faces its partner, on a top track of its layer, on the same track
# as its partner.
set listing {}
set checked 0
set misaligned 0
set broken 0
proc check_pair {kind driver driver_name load load_name axis} {
  global listing checked misaligned broken tracks dbu
  incr checked
  set from [pin_shape $driver]
  set to [pin_shape $load]
  set status ok
  set net "-"
  if {[$driver getNet] ne "NULL"} {
    set net [[$driver getNet] getName]
  }
  if {![connected $driver $load]} {
    set status "not connected"
    incr broken
  } elseif {[llength $from] == 0 || [llength $to] == 0} {
    set status "unplaced"
    incr misaligned
  } elseif {[expected_edge $driver_name] ni [pin_edge $driver]} {
    set status "$driver_name not on the [expected_edge $driver_name] edge"
    incr misaligned
  } elseif {[expected_edge $load_name] ni [pin_edge $load]} {
    set status "$load_name not on the [expected_edge $load_name] edge"
    incr misaligned
  } else {
    lassign $from from_layer from_x from_y
    lassign $to to_layer to_x to_y
    set index [expr {$axis eq "x" ? 1 : 2}]
    set from_position [lindex $from $index]
    set to_position [lindex $to $index]
    lassign $tracks($from_layer) origin step
    if {$from_layer ne $to_layer} {
      set status "layers $from_layer and $to_layer"
      incr misaligned
    } elseif {$from_position != $to_position} {
      set status [format "off by %.3f um" [expr {double($to_position - $from_position) / $dbu}]]
      incr misaligned
    } elseif {($from_position - $origin) % $step != 0} {
      set status "off the $from_layer tracks"
      incr misaligned
    }
  }
  set position ""
  if {[llength $from]} {
    set position [format "%s %s=%.3f" [lindex $from 0] $axis \
      [expr {double([lindex $from [expr {$axis eq "x" ? 1 : 2}]]) / $dbu}]]
  }
  lappend listing [format "%-6s %-40s %-40s %-32s %-16s %s" $kind $driver_name $load_name $net $position $status]
}

proc tile_iterm {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  return $iterm
}

proc count_bits {master prefix} {
  set bits 0
  foreach mterm [$master getMTerms] {
    if {[string match "$prefix\\\[*" [$mterm getName]]} {
      incr bits
    }
  }
  return $bits
}

set master [[dict get $tiles 0,0] getMaster]
set chain_bits [count_bits $master chain_out]
set bus_bits [count_bits $master bus_out]

# chain: tile (r, c) chain_out to tile (r + 1, c) chain_in, on M5 at one x
for {set r 0} {$r < $rows - 1} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set upper [dict get $tiles $r,$c]
    set lower [dict get $tiles [expr {$r + 1}],$c]
    for {set bit 0} {$bit < $chain_bits} {incr bit} {
      check_pair chain [tile_iterm $upper "chain_out\[$bit\]"] "($r,$c) chain_out\[$bit\]" \
        [tile_iterm $lower "chain_in\[$bit\]"] "([expr {$r + 1}],$c) chain_in\[$bit\]" x
    }
  }
}

# bus: tile (r, c) bus_out to tile (r, c + 1) bus_in, on M4 at one y
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns - 1} {incr c} {
    set west [dict get $tiles $r,$c]
    set east [dict get $tiles $r,[expr {$c + 1}]]
    for {set bit 0} {$bit < $bus_bits} {incr bit} {
      check_pair bus [tile_iterm $west "bus_out\[$bit\]"] "($r,$c) bus_out\[$bit\]" \
        [tile_iterm $east "bus_in\[$bit\]"] "($r,[expr {$c + 1}]) bus_in\[$bit\]" y
    }
  }
}

# ports: pbus_in to tile (r, 0) bus_in and tile (r, 3) bus_out to pbus_out
set last [expr {$columns - 1}]
for {set r 0} {$r < $rows} {incr r} {
  for {set bit 0} {$bit < $bus_bits} {incr bit} {
    set port_bit [expr {$bus_bits * $r + $bit}]
    set port_in [$block findBTerm "pbus_in\[$port_bit\]"]
    set port_out [$block findBTerm "pbus_out\[$port_bit\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
      error "no port pbus_in or pbus_out bit $port_bit"
    }
    check_pair port $port_in "pbus_in\[$port_bit\]" \
      [tile_iterm [dict get $tiles $r,0] "bus_in\[$bit\]"] "($r,0) bus_in\[$bit\]" y
    check_pair port [tile_iterm [dict get $tiles $r,$last] "bus_out\[$bit\]"] "($r,$last) bus_out\[$bit\]" \
      $port_out "pbus_out\[$port_bit\]" y
  }
}

set expected [expr {($rows - 1) * $columns * $chain_bits + $rows * ($columns - 1) * $bus_bits \
  + 2 * $rows * $bus_bits}]

set out [open $report_file w]
puts $out [format "%-6s %-40s %-40s %-32s %-16s %s" kind driver load net position status]
foreach line $listing {
  puts $out $line
}
close $out

puts "Pin alignment: [dict size $tiles] tiles, $turned not placed R0"
puts "Pin alignment: $checked pairs checked of $expected expected, $misaligned misaligned, $broken not connected"
puts "Pin alignment: listing in $report_file"
if {$checked != $expected || $misaligned > 0 || $broken > 0 || $chain_bits == 0 || $bus_bits == 0
    || $turned > 0} {
  puts "Pin alignment: FAIL"
  exit 1
}
puts "Pin alignment: PASS"
