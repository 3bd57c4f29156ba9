# Tile pins on free tracks: chain and control on M5 north and south, bus on M4 west and east
# A track is free when a wire along it, across the whole tile, meets no supply
# shape of its layer. Every chain_out bit then sits at the x of its chain_in
# bit, and every bus_out bit at the y of its bus_in bit, with a straight lane
# between the two. Tiles stacked in a column meet pin to pin on one track.

# ORFS sources a hook inside a procedure, and the procedures below share these.
global dbu width height pitch

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# supply shapes of a layer, straps and the layer's part of every via
proc supply_boxes {layer_name} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# track positions (dbu) of a layer whose lane meets no supply shape
proc free_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set blocked {}
  foreach box [supply_boxes $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      lappend blocked [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    } else {
      lappend blocked [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
    }
  }
  set free {}
  foreach track $tracks {
    set clear 1
    foreach range $blocked {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return [lsort -integer $free]
}

# nearest free track to a target (um), at least two pitches from every taken one
proc take_track {free_name taken_name target} {
  upvar 1 $free_name free $taken_name taken
  set best ""
  foreach track $free {
    set near 0
    foreach other $taken {
      if {abs($track - $other) < 2 * $::pitch} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no free track left near [expr {double($target) / $::dbu}] um"
  }
  lappend taken $best
  return $best
}

proc put_pin {name layer_name edge track} {
  set length 0.192
  set pin_width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $::dbu}]
  set position [expr {double($track) / $::dbu}]
  switch $edge {
    north {
      place_pin -pin_name $name -layer $layer_name -pin_size [list $pin_width $length] \
        -location [list $position [expr {$::height - $length / 2}]]
    }
    south {
      place_pin -pin_name $name -layer $layer_name -pin_size [list $pin_width $length] \
        -location [list $position [expr {$length / 2}]]
    }
    west {
      place_pin -pin_name $name -layer $layer_name -pin_size [list $length $pin_width] \
        -location [list [expr {$length / 2}] $position]
    }
    east {
      place_pin -pin_name $name -layer $layer_name -pin_size [list $length $pin_width] \
        -location [list [expr {$::width - $length / 2}] $position]
    }
  }
}

proc bus_width {name} {
  return [llength [get_ports ${name}*]]
}

# north and south on M5
set free [free_tracks M5]
set grid_x [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set taken {}

put_pin clk M5 north [take_track free taken [expr {round($width / 2 * $dbu)}]]

# scan_en and rst fan out to the whole tile, like the clock, so they enter
# next to it. The tile_index strap sits beside them.
set controls {scan_en rst}
for {set bit 0} {$bit < [bus_width tile_index]} {incr bit} {
  lappend controls "tile_index\[$bit\]"
}
set slot 1
foreach name $controls {
  set side [expr {$slot % 2 ? 1 : -1}]
  set target [expr {round(($width / 2 + $side * 0.5 * (($slot + 1) / 2)) * $dbu)}]
  put_pin $name M5 north [take_track free taken $target]
  incr slot
}

# Data bits 31:0 go left of the clock and 63:32 right of it, with the tag bits
# in the middle, because the tag feeds the control of every stage.
set chain_bits [bus_width chain_in]
set order {}
for {set bit 0} {$bit < 32} {incr bit} { lappend order $bit }
for {set bit 64} {$bit < $chain_bits} {incr bit} { lappend order $bit }
for {set bit 32} {$bit < 64} {incr bit} { lappend order $bit }

set span [expr {0.88 * $width}]
set step [expr {$span / $chain_bits}]
set slot 0
foreach bit $order {
  set target [expr {round((0.06 * $width + ($slot + 0.5) * $step) * $dbu)}]
  set track [take_track free taken $target]
  put_pin "chain_in\[$bit\]" M5 north $track
  put_pin "chain_out\[$bit\]" M5 south $track
  incr slot
}

# Chain i of the scan is stitched in the i-th tenth of the tile, so its ends
# sit above and below that strip.
set chains [bus_width scan_in]
set south_taken $taken
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {round(($chain + 0.5) * $width / $chains * $dbu)}]
  put_pin "scan_in\[$chain\]" M5 north [take_track free taken $target]
  put_pin "scan_out\[$chain\]" M5 south [take_track free south_taken $target]
}

# west and east on M4
set free [free_tracks M4]
set grid_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set taken {}
set bus_bits [bus_width bus_in]
set step [expr {0.92 * $height / $bus_bits}]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set target [expr {round((0.04 * $height + ($bit + 0.5) * $step) * $dbu)}]
  set track [take_track free taken $target]
  put_pin "bus_in\[$bit\]" M4 west $track
  put_pin "bus_out\[$bit\]" M4 east $track
}

puts "Tile pins: [llength [$block getBTerms]] placed"
