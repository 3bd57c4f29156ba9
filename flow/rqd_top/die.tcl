# Die and core from the tile outline, set before the floorplan is initialised

source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]

proc to_um {geometry key} {
  return [expr {double([dict get $geometry $key]) / [dict get $geometry dbu]}]
}

set die_x [to_um $geometry die_x]
set die_y [to_um $geometry die_y]
set margin_x [to_um $geometry margin_x]
set margin_y [to_um $geometry margin_y]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_x - $margin_x}] [expr {$die_y - $margin_y}]]

puts [format "Top: tile %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f x %.3f um" \
  [to_um $geometry tile_width] [to_um $geometry tile_height] \
  [to_um $geometry pitch_x] [to_um $geometry pitch_y] \
  [to_um $geometry channel_x] [to_um $geometry channel_y]]
puts [format "Top: die %.3f x %.3f um, array from (%.3f, %.3f) to (%.3f, %.3f) um" \
  $die_x $die_y [to_um $geometry array_left] [to_um $geometry array_bottom] \
  [to_um $geometry array_right] [to_um $geometry array_top]]
