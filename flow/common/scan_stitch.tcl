# Scan chains stitched by location on the placed database
# Run by 'make run' of the flow. Reads RQD_STITCH_IN, writes RQD_STITCH_OUT.

set chains $::env(RQD_SCAN_CHAINS)
set first_port [expr {[info exists ::env(RQD_SCAN_FIRST)] ? $::env(RQD_SCAN_FIRST) : 0}]
set split [expr {[info exists ::env(RQD_SCAN_SPLIT)] ? $::env(RQD_SCAN_SPLIT) : 0}]
set in_file $::env(RQD_STITCH_IN)
set out_file $::env(RQD_STITCH_OUT)

read_db $in_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# scan flops and their centres
# With a split, the flops of the north and south halves of the core form
# separate groups, so that no chain crosses the middle.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [expr {$split && $y < $middle ? "south" : "north"}]
  dict lappend groups $group [list $inst $x $y]
  incr count
}
if {$count == 0} {
  error "no scan flops in $in_file"
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr ports
  }
}
if {$ports < $first_port + $chains} {
  error "$ports scan_in ports, too few for $chains chains from bit $first_port"
}

# chains of each group, in proportion to its flops
# The top's ports are placed before its flops, so there the floorplan gives
# the north share (RQD_SCAN_NORTH), and it must stay close to the proportion.
set names [lmap group {north south} {expr {[dict exists $groups $group] ? $group : [continue]}}]
set shares [dict create]
set given 0
foreach group $names {
  set size [llength [dict get $groups $group]]
  dict set shares $group [expr {max(1, round(double($chains) * $size / $count))}]
  incr given [dict get $shares $group]
}
set last_group [lindex $names end]
dict incr shares $last_group [expr {$chains - $given}]
if {$split && [info exists ::env(RQD_SCAN_NORTH)]} {
  set north $::env(RQD_SCAN_NORTH)
  if {abs($north - [dict get $shares north]) > 1} {
    error "RQD_SCAN_NORTH is $north, but the north strip's flops call for [dict get $shares north] chains"
  }
  dict set shares south [expr {$chains - $north}]
  dict set shares north $north
}

# Chain i of a group takes the i-th slice of its flops by x, so that its ends
# sit below scan_in and above scan_out. Inside a slice the chain runs north to
# south in bands of eight rows (2.16 um), each band in serpentine order. For a
# slice about 9.6 um wide with 0.67 flops per um2, a band of about sqrt(3 /
# 0.67) = 2.1 um gives the shortest chain wire.
set band [expr {round(2.16 * $dbu)}]
set top [$core yMax]
set orders {}
foreach group $names {
  set flops [dict get $groups $group]
  set group_chains [dict get $shares $group]
  set group_count [llength $flops]
  set by_x [lsort -integer -index 1 $flops]
  set base [expr {$group_count / $group_chains}]
  set extra [expr {$group_count % $group_chains}]
  set start 0
  for {set chain 0} {$chain < $group_chains} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set slice [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size

    set keyed {}
    foreach flop $slice {
      lassign $flop inst x y
      set row_band [expr {($top - $y) / $band}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list $row_band $along $inst $x $y]
    }
    lappend orders [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  }
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# The buffer stands in the core row nearest to its pin, on the north or the
# south edge.
proc edge_row {box} {
  upvar core core row_height row_height
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    return [expr {[$core yMax] - $row_height}]
  }
  return [$core yMin]
}

proc port_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# stitch
# Each scan port gets a buffer of its own beside its pin, like every other
# port of the tile, and the tie cell that held scan_out low is removed.
set wire 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set bit [expr {$first_port + $chain}]

  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_in or scan_out\[$bit\] is missing"
  }
  set in_net [$in_term getNet]
  set out_net [$out_term getNet]
  set in_box [[lindex [$in_term getBPins] 0] getBBox]
  set out_box [[lindex [$out_term getBPins] 0] getBBox]

  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan_out\[$bit\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }

  set head [new_net $block "scan_in_buffered_$bit"]
  set buffer [port_buffer $block $buffer_master "scan_in_buffer_$bit" \
    [$in_box xMin] [edge_row $in_box]]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $head

  set previous $head
  set last_x [$in_box xMin]
  set last_y [expr {[edge_row $in_box] + $row_height}]
  foreach entry $order {
    lassign $entry row_band along inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  set buffer [port_buffer $block $buffer_master "scan_out_buffer_$bit" \
    [$out_box xMin] [edge_row $out_box]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts [format "Scan stitch: chain %d, %d flops, from (%.2f, %.2f) to (%.2f, %.2f) um" $bit [llength $order] \
    [expr {double([lindex $order 0 3]) / $dbu}] [expr {double([lindex $order 0 4]) / $dbu}] \
    [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}]]
}
puts [format "Scan stitch: %d flops in %d chains, %.0f um of chain wire (Manhattan)" \
  $count $chains [expr {double($wire) / $dbu}]]

# legalize the port buffers
global_connect
detailed_placement
check_placement

write_db $out_file
