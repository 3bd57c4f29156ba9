# Top floorplan geometry, shared by the floorplan, pin and power hooks

# The tile pitch is held to 0.432 um in x and 2.16 um in y. Both are whole
# multiples of the site (0.054 um), of two rows (0.54 um) and of the M4 and M5
# track pitch (0.048 um), so a tile whose origin is on this grid has its rows
# and pin tracks on the top's.
proc top_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid_x [expr {round(0.432 * $dbu)}]
  set grid_y [expr {round(2.16 * $dbu)}]
  set channel [expr {round(10.0 * $dbu)}]
  set west_strip [expr {round(5.0 * $dbu)}]
  set east_strip [expr {round(5.0 * $dbu)}]
  set south_strip [expr {round(60.0 * $dbu)}]
  set north_strip [expr {round(20.0 * $dbu)}]

  # Rows stop 0.432 um short of the die in x and 1.08 um in y, so that no rail
  # or supply via reaches the port pins at the die edge.
  set margin_x [expr {round(0.432 * $dbu)}]
  set margin_y [expr {round(1.08 * $dbu)}]

  # Port buffers of the north and south edges sit in the outer 1.08 um of the
  # core, outside the control fences.
  set port_band [expr {round(1.08 * $dbu)}]

  # tiles, by instance name g_row[r].g_col[c].u_tile
  set tiles [dict create]
  set rows 0
  set columns 0
  set master ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_row\[([0-9]+)\]\.g_col\[([0-9]+)\]\.u_tile$} $name -> r c]} {
      error "block $name is not a tile of the array"
    }
    dict set tiles $r,$c $inst
    set rows [expr {max($rows, $r + 1)}]
    set columns [expr {max($columns, $c + 1)}]
    set master [$inst getMaster]
  }
  if {[dict size $tiles] == 0 || [dict size $tiles] != $rows * $columns} {
    error "expected a full tile array, found [dict size $tiles] tiles"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # The pitch is the largest grid step that keeps the channel within 10 um.
  set pitch_x [expr {($width + $channel) / $grid_x * $grid_x}]
  set pitch_y [expr {($height + $channel) / $grid_y * $grid_y}]

  set origin_x [expr {($west_strip + $grid_x - 1) / $grid_x * $grid_x}]
  set origin_y [expr {($south_strip + $grid_y - 1) / $grid_y * $grid_y}]
  set array_right [expr {$origin_x + ($columns - 1) * $pitch_x + $width}]
  set array_top [expr {$origin_y + ($rows - 1) * $pitch_y + $height}]

  set die_x [expr {($array_right + $east_strip + $grid_x - 1) / $grid_x * $grid_x}]
  set die_y [expr {($array_top + $north_strip + $grid_y - 1) / $grid_y * $grid_y}]

  # Tile (0, 0) is at the north-west corner.
  set origins [dict create]
  for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      dict set origins $r,$c [list \
        [expr {$origin_x + $c * $pitch_x}] \
        [expr {$origin_y + ($rows - 1 - $r) * $pitch_y}]]
    }
  }

  return [dict create dbu $dbu tiles $tiles origins $origins \
    rows $rows columns $columns tile_width $width tile_height $height \
    pitch_x $pitch_x pitch_y $pitch_y \
    channel_x [expr {$pitch_x - $width}] channel_y [expr {$pitch_y - $height}] \
    array_left $origin_x array_bottom $origin_y array_right $array_right array_top $array_top \
    die_x $die_x die_y $die_y margin_x $margin_x margin_y $margin_y port_band $port_band]
}

# Bump sites: VDD on (25 + 50i, 25 + 50j) um and VSS on (50 + 50i, 50 + 50j) um,
# each supply on a 50 um grid, staggered by 25 um in both directions.
proc bump_sites {geometry net} {
  set dbu [dict get $geometry dbu]
  set die_x [expr {double([dict get $geometry die_x]) / $dbu}]
  set die_y [expr {double([dict get $geometry die_y]) / $dbu}]
  set start [expr {$net eq "VDD" ? 25.0 : 50.0}]
  set sites {}
  for {set x $start} {$x < $die_x - 10.0} {set x [expr {$x + 50.0}]} {
    for {set y $start} {$y < $die_y - 10.0} {set y [expr {$y + 50.0}]} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}
