# Tile outline from the cell area, set before the floorplan is initialised

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area once every flop is a scan flop
# scan_swap.tcl replaces each DFFHQN by the SDFH of the same drive after this
# step, so the die is sized for the scan netlist, not the synthesized one.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
# Width is a multiple of 0.432 um and height of 2.16 um, so that a tile placed
# on the top's grid keeps its M4 and M5 tracks and rows on the top's. The
# margin keeps the supply straps clear of the pins at the edge.
set utilization [expr {$::env(RQD_UTILIZATION) / 100.0}]
set aspect $::env(RQD_ASPECT)
set margin 1.08
set core_area [expr {$cell_area / $utilization}]
set height [expr {round((sqrt($core_area * $aspect) + 2 * $margin) / 2.16) * 2.16}]
set core_height [expr {$height - 2 * $margin}]
set width [expr {ceil(($core_area / $core_height + 2 * $margin) / 0.432) * 0.432}]
set core_width [expr {$width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Tile: %d cells, %d flops, %.1f um2 with scan flops" \
  [llength [$block getInsts]] $flops $cell_area]
puts [format "Tile: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $width $height $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
