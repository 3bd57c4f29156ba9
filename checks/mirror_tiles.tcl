# Copy of a top database with every tile mirrored about its x axis (MX) in place
read_db $::env(RQD_MIRROR_IN)
set block [ord::get_db_block]
set mirrored 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient MX
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr mirrored
}
write_db $::env(RQD_MIRROR_OUT)
puts "mirrored $mirrored tiles"
