# Top clock tree: H-tree to the tile clock pins, built trees in the strips
# Run by 'make run' of the flow in place of its clock tree step. Reads
# 3_place.odb and writes 4_1_cts.odb and 4_cts.sdc.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [dict get $geometry dbu]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RQD_ROOT)/flow/common/pre_cts.tcl

set tree_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

proc tree_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# Buffer driving a new net named after it, from the net given. A net may not
# share its name with an instance in the netlist, so the net takes the suffix
# _net.
proc tree_stage {name master x y from} {
  set inst [tree_buffer $name $master $x $y]
  [$inst findITerm A] connect $from
  set net [clock_net ${name}_net]
  [$inst findITerm Y] connect $net
  return $net
}

# sinks of the clock port
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend strip_sinks $iterm
  } else {
    error "clk is driven by [$inst getName]"
  }
}
puts "Clock: [llength $tile_pins] tile pins, [llength $strip_sinks] sinks in the strips"
if {[llength $tile_pins] != [dict size [dict get $geometry tiles]]} {
  error "expected one clock pin on each tile"
}

# H-tree geometry
# Each tile row's clock pins lie on one line, the channel above the row (the
# north strip for row 0), one pin above the middle of each tile. The tree is
# built on those lines: the trunk runs down the middle vertical channel to a
# root between rows 1 and 2, splits to points between rows 0 and 1 and rows 2
# and 3, then to each row's line, then along the line to the channels between
# columns 0 and 1 and columns 2 and 3, each of which drives two tile pins. Every
# tile pin is then the same distance and the same number of buffers from the
# port.
set rows [dict get $geometry rows]
set columns [dict get $geometry columns]
set origins [dict get $geometry origins]
set tile_width [dict get $geometry tile_width]
set tile_height [dict get $geometry tile_height]
set channel_x [dict get $geometry channel_x]
set channel_y [dict get $geometry channel_y]
if {$rows != 4 || $columns != 4} {
  error "the H-tree is drawn for 4 x 4 tiles"
}
proc channel_east_of {column} {
  upvar origins origins tile_width tile_width channel_x channel_x
  return [expr {[lindex [dict get $origins 0,$column] 0] + $tile_width + $channel_x / 2}]
}
set middle_x [channel_east_of 1]
set west_x [channel_east_of 0]
set east_x [channel_east_of 2]
set lines {}
for {set r 0} {$r < $rows} {incr r} {
  lappend lines [expr {[lindex [dict get $origins $r,0] 1] + $tile_height + $channel_y / 2}]
}
set split_north_y [expr {([lindex $lines 0] + [lindex $lines 1]) / 2}]
set split_south_y [expr {([lindex $lines 2] + [lindex $lines 3]) / 2}]
set root_y [expr {($split_north_y + $split_south_y) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[dict get $geometry die_y] - [dict get $geometry margin_y] - round(0.54 * $dbu)}]

# trunk and H-tree
# Delay cells go in later ahead of the tile buffers, or ahead of a strip's
# tap, whichever is early.
# Each tile pin has a buffer of its own on the row's line, above the pin
# (clk_pin_R_C). Global routing keeps a clock net on the clock layers
# (MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER, M5 to M7) only where no
# register or block clock pin hangs on it: with the tile pins on the
# clk_tiles nets, those 106 um branches were routed on M2 to M4, and in run
# top-16 the router also took 95 um of clk_row_0_net down to M2 beside the
# row input (block skew 116.8 ps at SS). With the pin buffers, every branch
# of the H-tree drives buffers only, and only the stubs of about 3 um from
# the pin buffers to the tile pins are left to the signal layers.
$clock_net setSigType CLOCK
set trunk_port [tree_stage clk_trunk_port $tree_master $port_x $port_y $clock_net]
set trunk_y [expr {($port_y + $root_y) / 2}]
set trunk_middle [tree_stage clk_trunk_middle $tree_master $middle_x $trunk_y $trunk_port]
set root [tree_stage clk_root $tree_master $middle_x $root_y $trunk_middle]
set split(0) [tree_stage clk_split_north $tree_master $middle_x $split_north_y $root]
set split(1) [tree_stage clk_split_south $tree_master $middle_x $split_south_y $root]
set tile_nets {}
set row_nets {}
for {set r 0} {$r < $rows} {incr r} {
  set line [lindex $lines $r]
  set row_net [tree_stage clk_row_$r $tree_master $middle_x $line $split([expr {$r / 2}])]
  lappend row_nets $row_net
  foreach side {west east} x [list $west_x $east_x] first {0 2} {
    set net [tree_stage clk_tiles_${r}_$side $tree_master $x $line $row_net]
    lappend tile_nets $net
    for {set c $first} {$c < $first + 2} {incr c} {
      set tile [dict get $geometry tiles $r,$c]
      set pin [$tile findITerm clk]
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_net [tree_stage clk_pin_${r}_$c $tree_master $pin_x $line $net]
      $pin disconnect
      $pin connect $pin_net
    }
  }
}

# strip taps
# The strips are fed from the H-tree at the level of the tile buffers, so
# that their registers sit behind about as many buffers and as much wire as
# the tiles' registers, and stay balanced at SS as well as at FF. In run
# top-8 the north strip hung on the trunk's first buffer behind 15 delay
# cells, and at SS its registers came out 120 ps after the south strip's
# (global route estimate). In run top-10 the north taps hung on the row-0
# line, whose added load made row 0's tile pins 22.5 ps later than row 1's at
# FF in the flat timing (limit 20 ps between adjacent tiles). Each strip's
# taps now hang on a feed buffer of their own at the level of the row lines,
# one from each split: the two splits then carry the same load, and the
# row lines carry only their tile buffers.
# Each strip has one tap for its clock gates and one for the registers on the
# free clock, since the tree builder does not balance gated against free
# branches. Each tap's registers are then delayed on their own to the tiles'
# registers.
set north_y [lindex $lines 0]
set south_y [expr {[dict get $geometry array_bottom] - round(6.48 * $dbu)}]
set north_feed [tree_stage clk_feed_north_1 $tree_master $middle_x \
  [expr {($split_north_y + $north_y) / 2}] $split(0)]
set south_feed [tree_stage clk_feed_south_1 $tree_master $middle_x \
  [expr {($split_south_y + $south_y) / 2}] $split(1)]
set feeds [dict create north $north_feed south $south_feed]
set middle_y [expr {([dict get $geometry array_bottom] + [dict get $geometry array_top]) / 2}]
set taps [dict create]
foreach iterm $strip_sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "north" : "south"}]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "free"}]
  set group ${side}_$kind
  if {![dict exists $taps $group]} {
    dict set taps $group [tree_stage clk_tap_$group $tree_master $middle_x \
      [set ${side}_y] [dict get $feeds $side]]
  }
  $iterm disconnect
  $iterm connect [dict get $taps $group]
}
dict for {group net} $taps {
  puts "Clock: [expr {[llength [$net getITerms]] - 1}] sinks on the tap $group"
}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_trunk_port"} {
    error "[[$iterm getInst] getName] is still on clk"
  }
}

# trees in the strips
# Only the taps and the gated nets behind them get a built tree. The H-tree
# above them is left as drawn.
set built [lmap net [dict values $taps] {$net getName}]
set pending [dict values $taps]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend built [$gated getName]
      lappend pending $gated
    }
  }
}
puts "Clock: trees built on [llength $built] nets"

# Leaf size. The tree builder stops each tree at leaves of up to 15 sinks,
# or of the design's maximum fanout where one is set. The output buffer's
# gated nets (64 flops each) then got leaves of 8 flops, and at a placement
# target of 0.30 those flops spread so far that the leaf nets reached 55 um
# of half perimeter on average: run top-17's sign-off read 100.3 ps of clock
# slew at TT on 264 of its flops (limit 60). On top-17's placement, a
# maximum fanout of 5 here gave leaves of 4.2 flops and 36.9 um, and the
# placement estimate of the worst clock slew at TT of the output buffer's
# flops fell from 80.5 to 37.4 ps (runs/top-closure.rst). The fanout
# limit is for the tree builder alone: the SDC sets none, and it is lifted
# again right after.
set_max_fanout $::env(RQD_CTS_MAX_FANOUT) [current_design]
clock_tree_synthesis -clk_nets [join $built " "] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)
set_max_fanout 100000 [current_design]

# Long leaves. For a gated net of the output buffer (64 flops) the tree
# builder draws a tree of its own whose leaves follow the tree's geometry, not
# the sinks' clusters, and where a gate's flops lie far apart a leaf of 4 flops
# spans 70 to 92 um. In run top-19 the leaf of g_data[35] (77.7 um, BUFx8,
# 22.3 fF of wire once routed) read 95.8 ps of clock slew at TT at its far flop
# in sign-off (limit 60), and 8 more flops on such leaves read 61 to 72 ps at
# SS. Every leaf whose sinks and driver span more than RQD_CTS_LEAF_SPAN um
# (half perimeter) is split in two along its longer side: the far half gets a
# copy of the leaf's buffer, driven from the same net, and each buffer stands
# at the centre of its half. Both halves keep the tree's depth. A half that
# still spans more than the limit is split again, until every leaf with two
# or more sinks is within it: in run clean-2, which split once at 50 um, a
# split half of the north strip's free clock kept five sinks over 95 um in a
# trial (61.8 ps at SS, estimate), and a whole leaf of 48 um in the output
# buffer read 81.2 ps at SS by the global routing estimate, hence 40 um.
proc centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $iterms]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set span_limit [expr {round($::env(RQD_CTS_LEAF_SPAN) * $dbu)}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_*leaf* [$net getName]]} {
    lappend leaf_nets $net
  }
}
set split_count 0
set work $leaf_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
  lassign [span [concat $sinks [list $driver]]] dx dy
  if {$dx + $dy <= $span_limit} {
    continue
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [centre [list $iterm]] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set near [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set far [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} {
    error "leaf buffer [$buffer getName] has no input net"
  }
  set name clkbuf_leaf_split_$split_count
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  if {$copy eq "NULL"} {
    error "instance $name exists already"
  }
  $copy setOrient R0
  [$copy findITerm A] connect $input
  set copy_net [odb::dbNet_create $block clknet_leaf_split_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at $buffer [centre $near]
  place_at $copy [centre $far]
  incr split_count
  lappend work $net $copy_net
}
puts "Clock: $split_count splits of leaves over $::env(RQD_CTS_LEAF_SPAN) um"

set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    lappend tree_cells $inst
  }
}
source $::env(RQD_ROOT)/flow/rqd_top/pre_legalize.tcl
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# data nets
# Long scan hops and the reset's fanout load some register outputs heavily
# once the chains are stitched, so slew and capacitance are repaired first.
set ::clock_tree_built 1
source $::env(RQD_SDC)
estimate_parasitics -placement
source $::env(RQD_ROOT)/flow/rqd_top/repair_design.tcl
rqd_repair_design
source $::env(RQD_ROOT)/flow/rqd_top/pre_legalize.tcl
detailed_placement
estimate_parasitics -placement

# balance
# The mean clock arrival at the strips' registers is brought to that of the
# tiles' registers at FF, which is the arrival at the tile pins plus the
# tile's own insertion, the min_clock_tree_path of its fast view. FF is the
# hold corner, and a clock gate is about five times faster there than at SS
# while a buffer is not quite twice as fast, so groups balanced at SS split
# apart at FF by some 100 ps.

proc tile_insertion {} {
  foreach lib $::env(FAST_LIB_FILES) {
    if {[file tail $lib] ne "rqd_tile_fast.lib"} {
      continue
    }
    set handle [open $lib]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -regexp $lines {timing_type\s*:\s*min_clock_tree_path\s*;}]
    if {$start < 0} {
      error "no min_clock_tree_path in $lib"
    }
    foreach line [lrange $lines $start [expr {$start + 10}]] {
      if {[regexp {values\s*\(\s*"\s*([0-9.eE+-]+)} $line -> value]} {
        return $value
      }
    }
    error "no value for min_clock_tree_path in $lib"
  }
  error "no fast tile view in FAST_LIB_FILES"
}

# Early arrivals are those of the fast corner. The worst slack query brings
# every arrival up to date first.
proc mean_arrival {pins} {
  sta::worst_slack_cmd min
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set tile_clock_pins {}
dict for {key tile} [dict get $geometry tiles] {
  lappend tile_clock_pins [get_pins "[$tile getName]/clk"]
}
set insertion [tile_insertion]

# registers by the tap that clocks them, traced up through buffers and gates
proc tap_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "no clock input found on [$inst getName] ([[$inst getMaster] getName])"
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clk_tap_(.*)$} [$driver getName] -> group]} {
      return $group
    }
    set inst $driver
  }
  return ""
}

set strip_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set group [tap_of $inst]
  if {$group eq ""} {
    error "no strip tap clocks [$inst getName]"
  }
  dict lappend strip_pins $group $pin
}
dict for {group pins} $strip_pins {
  puts "Clock: [llength $pins] registers under the tap $group"
}

# A chain of BUFx4 cells goes in ahead of each tile buffer when a strip is
# late, and ahead of a strip's tap when the strip is early. The first pass
# takes 15 ps a cell at FF, and each later one the step that the cells gave.
proc delay_cells {name inst count} {
  upvar delay_master delay_master
  set box [$inst getBBox]
  set first [llength [lsearch -all -glob [lmap cell [[ord::get_db_block] getInsts] {$cell getName}] ${name}_*]]
  for {set i 0} {$i < $count} {incr i} {
    set input [$inst findITerm A]
    set feed [$input getNet]
    $input disconnect
    set net [tree_stage ${name}_[expr {$first + $i}] $delay_master \
      [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $feed]
    $input connect $net
  }
}

proc arrivals {} {
  upvar tile_clock_pins tile_clock_pins insertion insertion strip_pins strip_pins
  set found [dict create tiles [expr {[mean_arrival $tile_clock_pins] + $insertion}]]
  dict for {side pins} $strip_pins {
    dict set found $side [mean_arrival $pins]
  }
  return $found
}

set step 15.0
set groups [dict keys $strip_pins]
set before [arrivals]
proc report_arrivals {label values} {
  set text [format "Clock: %s, tiles %.1f ps" $label [dict get $values tiles]]
  dict for {group value} $values {
    if {$group ne "tiles"} {
      append text [format ", %s %.1f ps" $group $value]
    }
  }
  puts $text
}
for {set pass 0} {$pass < 3} {incr pass} {
  set latest [tcl::mathfunc::max {*}[lmap group $groups {dict get $before $group}]]
  set late [expr {$latest - [dict get $before tiles]}]
  set tile_cells [expr {$late > $step / 2 ? int(ceil($late / $step)) : 0}]
  set target [expr {[dict get $before tiles] + $tile_cells * $step}]
  set counts [dict create tiles $tile_cells]
  foreach group $groups {
    dict set counts $group [expr {max(0, int(floor(($target - [dict get $before $group]) / $step + 0.5)))}]
  }
  report_arrivals "pass $pass" $before
  puts "Clock: delay cells $counts"
  if {[tcl::mathfunc::max {*}[dict values $counts]] == 0} {
    break
  }
  for {set r 0} {$r < $rows} {incr r} {
    foreach side {west east} {
      delay_cells clk_delay_tiles_${r}_$side [$block findInst clk_tiles_${r}_$side] \
        [dict get $counts tiles]
    }
  }
  foreach group $groups {
    delay_cells clk_delay_$group [$block findInst clk_tap_$group] [dict get $counts $group]
  }
  source $::env(RQD_ROOT)/flow/rqd_top/pre_legalize.tcl
  detailed_placement
  estimate_parasitics -placement
  set after [arrivals]

  # step from the largest change
  set moved 0.0
  set cells 0
  dict for {key count} $counts {
    if {$count > $cells} {
      set cells $count
      set moved [expr {[dict get $after $key] - [dict get $before $key]}]
    }
  }
  if {$cells > 0 && $moved > 0} {
    set step [expr {$moved / $cells}]
  }
  set before $after
}
report_arrivals "balanced at FF" $before
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# skew summary
sta::worst_slack_cmd max
set arrivals [lmap pin $tile_clock_pins {get_property $pin arrival_max_rise}]
puts [format "Clock: tile pins from %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set arrivals [lmap pin $tile_clock_pins {get_property $pin arrival_min_rise}]
puts [format "Clock: tile pins from %.1f to %.1f ps at FF" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach pin $tile_clock_pins {
  puts [format "Clock: %s at %.1f ps SS, %.1f ps FF (placement estimate)" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts [format "Clock: groups at SS, %s" [join [lmap group $groups {
  set sum 0.0
  foreach pin [dict get $strip_pins $group] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  format "%s %.1f ps" $group [expr {$sum / [llength [dict get $strip_pins $group]]}]
}] ", "]]
report_clock_skew

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# repair
# The port budgets follow the built tree, so the SDC is read again first.
# Sign-off holds scan_en constant in both modes, so no path from it exists
# there, and the repair leaves it out as at global route: in run top-10 the
# setup repair here spent 1,400 of its passes on the tiles' and the output
# buffer's scan_en pins (-290 ps) without closing them.
source $::env(RQD_SDC)
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(RQD_ROOT)/flow/rqd_top/repair_hold.tcl
rqd_repair_hold
source $::env(RQD_ROOT)/flow/rqd_top/pre_legalize.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::env(RQD_STAGE) 4_cts
source $::env(RQD_ROOT)/flow/rqd_top/summary.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
