# Top ports: bus on M4 west and east at the tile pins, the rest on M5 north and south

# The hook is sourced inside a procedure, and the procedures below share these.
global dbu die_x die_y pin_length track_origin track_count track_step taken

source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [dict get $geometry dbu]
set die_x [dict get $geometry die_x]
set die_y [dict get $geometry die_y]
set tiles [dict get $geometry tiles]
set rows [dict get $geometry rows]
set columns [dict get $geometry columns]

set pin_length [expr {round(0.192 * $dbu)}]

# pin on an edge; position and size in dbu
proc put_pin {name layer_name edge position} {
  global dbu die_x die_y pin_length
  set layer_width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
  set along [expr {double($layer_width) / $dbu}]
  set across [expr {double($pin_length) / $dbu}]
  set middle [expr {double($position) / $dbu}]
  switch $edge {
    north {
      set size [list $along $across]
      set location [list $middle [expr {($die_y - $pin_length / 2.0) / $dbu}]]
    }
    south {
      set size [list $along $across]
      set location [list $middle [expr {$pin_length / 2.0 / $dbu}]]
    }
    west {
      set size [list $across $along]
      set location [list [expr {$pin_length / 2.0 / $dbu}] $middle]
    }
    east {
      set size [list $across $along]
      set location [list [expr {($die_x - $pin_length / 2.0) / $dbu}] $middle]
    }
  }
  place_pin -pin_name $name -layer $layer_name -pin_size $size -location $location
}

# center of a tile pin, across its edge
proc tile_pin_center {inst pin_name axis} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  if {$axis eq "y"} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Takes the free M5 track nearest to a target x, two tracks clear of every
# pin already on that edge.
proc take_track {edge target} {
  global dbu track_origin track_step track_count taken
  set index [expr {round(double($target - $track_origin) / $track_step)}]
  for {set offset 0} {$offset < $track_count} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      if {$candidate < 2 || $candidate >= $track_count - 2} {
        continue
      }
      set clear 1
      foreach near [list [expr {$candidate - 1}] $candidate [expr {$candidate + 1}]] {
        if {[dict exists $taken $edge,$near]} {
          set clear 0
        }
      }
      if {$clear} {
        dict set taken $edge,$candidate 1
        return [expr {$track_origin + $candidate * $track_step}]
      }
    }
  }
  error "no free M5 track on the $edge edge near [expr {double($target) / $dbu}] um"
}

# passing bus
# Bit 144r + j of pbus_in enters at the y of bus_in[j] of tile (r, 0), and
# pbus_out leaves at the y of bus_out[j] of tile (r, 3), so the bus crosses
# the west and east strips on straight M4 tracks.
set slice [llength [get_ports pbus_in*]]
set slice [expr {$slice / $rows}]
set last_column [expr {$columns - 1}]
for {set r 0} {$r < $rows} {incr r} {
  set west_tile [dict get $tiles $r,0]
  set east_tile [dict get $tiles $r,$last_column]
  for {set j 0} {$j < $slice} {incr j} {
    set bit [expr {$slice * $r + $j}]
    put_pin "pbus_in\[$bit\]" M4 west [tile_pin_center $west_tile "bus_in\[$j\]" y]
    put_pin "pbus_out\[$bit\]" M4 east [tile_pin_center $east_tile "bus_out\[$j\]" y]
  }
}

# north and south on M5
set pattern [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0]
lassign $pattern track_origin track_count track_step
set taken [dict create]

set middle [expr {$die_x / 2}]
put_pin clk M5 north [take_track north $middle]
put_pin rst_n M5 north [take_track north [expr {$middle - round(1.0 * $dbu)}]]
put_pin scan_en M5 north [take_track north [expr {$middle + round(1.0 * $dbu)}]]

# Row input above tile (0, 0) and the decoded output below tile (3, 3), eight
# tracks apart, centred on the tile.
proc place_group {names edge inst} {
  global dbu
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set step [expr {round(0.384 * $dbu)}]
  set start [expr {$center - ([llength $names] - 1) * $step / 2}]
  foreach name $names {
    put_pin $name M5 $edge [take_track $edge $start]
    incr start $step
  }
}

proc bit_names {port} {
  set names {}
  foreach bit [get_ports $port] {
    lappend names [get_full_name $bit]
  }
  return [lsort -dictionary $names]
}

set row_ports [concat [bit_names row_data*] [bit_names row_type*] \
  row_last row_valid row_credit]
place_group $row_ports north [dict get $tiles 0,0]

set out_ports [concat [bit_names out_data*] out_first out_last out_valid out_ready]
place_group $out_ports south [dict get $tiles [expr {$rows - 1}],$last_column]

# scan
# scan_in[10t + i] and scan_out[10t + i] are chain i of the tile with index
# t = 4c + r. Over a tile the top may route only on M7, and a port buffer
# halfway down a column would have no row to stand in, so the ports of a
# tile's chain stand at a channel beside its column, and their nets run down
# that channel. Both ports of a tile in the north half are on the north edge,
# and those of the south half on the south edge. Function mode times the
# chains with half a period at each port, which a net across the whole array
# (about 400 um) does not meet at SS.
# A chain's pins lie on the tile's north (scan_in) and south (scan_out) edges
# at 4.8 to 91.1 um from its west side. Chains whose pins lie in the west half
# use the channel west of the column (the west strip for column 0), the
# others the channel east of it (the east strip for the last column). In run
# top-12 every chain used the east channel, and chain 0 of each tile in row 2
# (about 250 um from the south edge, then 91 um along the channel above the
# tile) missed setup by up to 44 ps at SS at global route.
set chains [llength [get_ports scan_in*]]
set tile_chains 0
foreach mterm [[[dict get $tiles 0,0] getMaster] getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr tile_chains
  }
}
set tile_width [dict get $geometry tile_width]
set origins [dict get $geometry origins]
set lanes {}
for {set c 0} {$c <= $columns} {incr c} {
  if {$c == 0} {
    set left 0
  } else {
    set left [expr {[lindex [dict get $origins 0,[expr {$c - 1}]] 0] + $tile_width}]
  }
  if {$c < $columns} {
    set right [lindex [dict get $origins 0,$c] 0]
  } else {
    set right $die_x
  }
  lappend lanes [expr {($left + $right) / 2}]
}
for {set c 0} {$c < $columns} {incr c} {
  set tile_left [lindex [dict get $origins 0,$c] 0]
  for {set r 0} {$r < $rows} {incr r} {
    set edge [expr {$r < $rows / 2 ? "north" : "south"}]
    set tile [dict get $tiles $r,$c]
    for {set i 0} {$i < $tile_chains} {incr i} {
      set bit [expr {$tile_chains * ($rows * $c + $r) + $i}]
      set pin_x [tile_pin_center $tile "scan_in\[$i\]" x]
      set west [expr {$pin_x - $tile_left < $tile_width / 2}]
      set lane [lindex $lanes [expr {$west ? $c : $c + 1}]]
      put_pin "scan_in\[$bit\]" M5 $edge [take_track $edge $lane]
      put_pin "scan_out\[$bit\]" M5 $edge [take_track $edge $lane]
    }
  }
}

# The top's own chains start and end in their strip, the north strip's
# beside the clock and the south strip's at the middle of the south edge.
# The stitch gives the north strip RQD_SCAN_NORTH chains.
set top_first [expr {$tile_chains * $rows * $columns}]
set north_chains $::env(RQD_SCAN_NORTH)
for {set bit $top_first} {$bit < $chains} {incr bit} {
  if {$bit < $top_first + $north_chains} {
    put_pin "scan_in\[$bit\]" M5 north [take_track north [expr {$middle + round(2.0 * $dbu)}]]
    put_pin "scan_out\[$bit\]" M5 north [take_track north [expr {$middle + round(2.0 * $dbu)}]]
  } else {
    put_pin "scan_in\[$bit\]" M5 south [take_track south $middle]
    put_pin "scan_out\[$bit\]" M5 south [take_track south $middle]
  }
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports left unplaced, first [lindex $unplaced 0]"
}
puts "Top pins: [llength [$block getBTerms]] ports placed"
