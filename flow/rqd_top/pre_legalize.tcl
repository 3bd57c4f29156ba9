# Cells off the tiles and into their fences, before legalization

set block [ord::get_db_block]

# Global placement can leave a port buffer or a repeater over a tile, where
# there is no row, and the nearest row is then beyond the legalizer's reach.
# Each such cell steps off the tile across its nearest edge.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach tile $tiles {
    if {$x <= [$tile xMin] || $x >= [$tile xMax] || $y <= [$tile yMin] || $y >= [$tile yMax]} {
      continue
    }
    set steps [list \
      [list [expr {$x - [$tile xMin]}] [expr {[$tile xMin] - [$box getDX]}] [$box yMin]] \
      [list [expr {[$tile xMax] - $x}] [$tile xMax] [$box yMin]] \
      [list [expr {$y - [$tile yMin]}] [$box xMin] [expr {[$tile yMin] - [$box getDY]}]] \
      [list [expr {[$tile yMax] - $y}] [$box xMin] [$tile yMax]]]
    lassign [lindex [lsort -integer -index 0 $steps] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "Off the tiles: $moved cells moved"

# Repair buffers and tie cells are created without a group. The legalizer
# would push them out of every fence, up to the far side of a strip, so each
# one that lies inside a fence joins it.
set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach region_box [$region getBoundaries] {
      if {$x >= [$region_box xMin] && $x < [$region_box xMax] \
          && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        dict incr joined [$region getName]
      }
    }
  }
}
dict for {name count} $joined {
  puts "Fence $name: $count new instances joined"
}
