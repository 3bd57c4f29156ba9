# Control fences: north and south strips, and both registers of each return
# Every control module is fenced, so only port buffers, repeaters, clock
# buffers and tie cells are left to the channels and the west and east strips.
# Soft blockages over the channels are not used: global placement counts their
# whole area inside each fence and then sees a negative target density.

source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set margin_x [dict get $geometry margin_x]
set margin_y [dict get $geometry margin_y]
set port_band [dict get $geometry port_band]
set die_x [dict get $geometry die_x]
set die_y [dict get $geometry die_y]
set array_bottom [dict get $geometry array_bottom]
set array_top [dict get $geometry array_top]

# Fence of one or more boxes and its group, with every instance whose name
# matches a pattern.
proc make_fence {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]

  set members 0
  set matched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match $prefix $inst_name]} {
        $group addInst $inst
        incr members
        dict incr matched $prefix
        break
      }
    }
  }
  foreach prefix $prefixes {
    if {![dict exists $matched $prefix]} {
      error "fence $name: no instance matches $prefix"
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach box $boxes {
    puts [format "Fence %s: (%.3f %.3f) (%.3f %.3f) um" $name \
      {*}[lmap value $box {expr {double($value) / $dbu}}]]
  }
  puts "Fence $name: $members instances"
  return $group
}

# returns
# Both registers of return c stand in a fence 20 um wide and 10.8 um tall over
# the channel between columns c and c + 1, against the array's edge: the first
# in the south strip and the second in the north strip. The return then runs
# straight up the channel, and its repeaters find rows there instead of landing
# over a tile.
# In run top-10 these fences took the strips' whole height. Global placement
# does not keep other cells out of a fence, and legalization then pushed the
# output buffer's and the row input's cells that it had put there to the
# fences' sides: 10 um bins beside them went from 47% to 68% of cell area, and
# to 87% after the clock tree and hold repair. Most of the router's 3,589
# violations lay there. Each return's registers take about 28 um2.
set south_bottom [expr {$margin_y + $port_band}]
set north_top [expr {$die_y - $margin_y - $port_band}]
set origins [dict get $geometry origins]
set tile_width [dict get $geometry tile_width]
set return_half [expr {round(10.0 * [dict get $geometry dbu])}]
set return_height [expr {round(10.8 * [dict get $geometry dbu])}]
set south_return [expr {$array_bottom - $return_height}]
set north_return [expr {$array_top + $return_height}]
set cuts {}
for {set c 0} {$c < [dict get $geometry columns] - 1} {incr c} {
  set left [expr {[lindex [dict get $origins 0,$c] 0] + $tile_width}]
  set right [lindex [dict get $origins 0,[expr {$c + 1}]] 0]
  set center [expr {($left + $right) / 2}]
  set x0 [expr {$center - $return_half}]
  set x1 [expr {$center + $return_half}]
  lappend cuts [list $x0 $x1]
  make_fence return_south_$c [list [list $x0 $south_return $x1 $array_bottom]] \
    [list "g_return\\\[$c\\\].u_south/*"]
  make_fence return_north_$c [list [list $x0 $array_top $x1 $north_return]] \
    [list "g_return\\\[$c\\\].u_north/*"]
}

# The strip fences take the rest of each strip: the band between the return
# fences and the band beyond them.
proc strip_boxes {cuts x_start x_end y0 y1} {
  set boxes {}
  foreach cut $cuts {
    lappend boxes [list $x_start $y0 [lindex $cut 0] $y1]
    set x_start [lindex $cut 1]
  }
  lappend boxes [list $x_start $y0 $x_end $y1]
  return $boxes
}
set west [expr {$margin_x}]
set east [expr {$die_x - $margin_x}]

# north strip
# The row input, configuration decoder and drain sequencer (chain head), the
# reset synchroniser and the north reset register.
set north_boxes [concat [strip_boxes $cuts $west $east $array_top $north_return] \
  [list [list $west $north_return $east $north_top]]]
make_fence north_strip $north_boxes {u_row_input/* u_chain_head/* u_reset_sync/* u_reset_north/*}

# south strip
# The rank tracker, the output formatter, the output buffer and the south
# reset register.
set south_boxes [concat [list [list $west $south_bottom $east $south_return]] \
  [strip_boxes $cuts $west $east $south_return $array_bottom]]
make_fence south_strip $south_boxes {u_output_buffer/* u_rank_tracker/* u_formatter/* u_reset_south/*}
