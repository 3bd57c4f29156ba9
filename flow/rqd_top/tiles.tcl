# Tile array: 16 tiles in R0 on the pitch grid, fixed (FIRM)

source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]

dict for {key inst} [dict get $geometry tiles] {
  lassign [dict get $geometry origins $key] x y
  $inst setOrient R0
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
}

set dbu [dict get $geometry dbu]
foreach key [lsort [dict keys [dict get $geometry tiles]]] {
  set inst [dict get $geometry tiles $key]
  set box [$inst getBBox]
  puts [format "Tile (%s) %s at (%.3f, %.3f) um" $key [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
