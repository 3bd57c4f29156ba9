# The top's scan chains put in order of clock net
# Run by 'make run' of the flow after scan_stitch.tcl. Reads RQD_ORDER_IN,
# writes RQD_ORDER_OUT.
#
# scan_stitch.tcl orders each chain by location alone. In the top, the 72
# output-buffer and 16 row-input clock gates' registers lie mixed, so that in
# run top-13 5,740 of the 6,729 scan hops went from one clock net to another,
# and 4,062 of its 6,132 hold buffers ended on a scan input: the launching
# and capturing registers part at the first buffer of the gated tap, and the
# specification's 5% derate on 115 to 150 ps of clock path on each side
# counts against the hop (record of the top's hold buffers). Two registers
# of one gate part within the gate's own tree.
#
# Here each chain keeps its flops, its ends and its ports, and only their
# order changes: from the input buffer, each next flop is the nearest one
# left, where a flop on another clock net counts RQD_SCAN_NET_PENALTY um
# farther than it is (back_end.mk).

set first_port $::env(RQD_SCAN_FIRST)
set chains $::env(RQD_SCAN_CHAINS)

read_db $::env(RQD_ORDER_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_sink {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list [$iterm getInst] SI]
    }
    if {[[$iterm getInst] getName] eq $::out_buffer_name && [[$iterm getMTerm] getName] eq "A"} {
      lappend sinks [list [$iterm getInst] A]
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_wire {start flops} {
  lassign $start last_x last_y
  set wire 0
  foreach inst $flops {
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  return $wire
}

proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc net_changes {flops} {
  set changes 0
  set last ""
  foreach inst $flops {
    set net [clock_net $inst]
    if {$last ne "" && $net ne $last} {
      incr changes
    }
    set last $net
  }
  return $changes
}

set total_before 0
set total_after 0
set wire_before 0
set wire_after 0
set all 0
for {set bit $first_port} {$bit < $first_port + $chains} {incr bit} {
  set in_buffer [$block findInst "scan_in_buffer_$bit"]
  set out_buffer [$block findInst "scan_out_buffer_$bit"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "chain $bit has no port buffers"
  }
  set ::out_buffer_name [$out_buffer getName]
  set head [[$in_buffer findITerm Y] getNet]

  # walk the chain from its input buffer to its output buffer
  set flops {}
  set net $head
  set seen [dict create]
  while 1 {
    set sinks [scan_sink $net]
    if {[llength $sinks] != 1} {
      error "chain $bit: net [$net getName] has [llength $sinks] scan sinks"
    }
    lassign [lindex $sinks 0] inst pin
    if {$pin eq "A"} {
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      error "chain $bit: loop at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $bit: [$inst getName] has no QN net"
    }
  }
  if {[llength $flops] == 0} {
    error "chain $bit has no flops"
  }

  # Greedy nearest neighbour from the input buffer, where a hop to another
  # clock net counts RQD_SCAN_NET_PENALTY um more than its length.
  set penalty [expr {round($::env(RQD_SCAN_NET_PENALTY) * $dbu)}]
  set members [dict create]
  set left {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set net [clock_net $inst]
    dict set members $net 1
    lappend left [list $x $y $net $inst]
  }
  lassign [centre $in_buffer] last_x last_y
  set last_net ""
  set ordered {}
  while {[llength $left] > 0} {
    set best_index -1
    set best_cost 0
    set index 0
    foreach entry $left {
      lassign $entry x y net
      set cost [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$net ne $last_net} {
        incr cost $penalty
      }
      if {$best_index < 0 || $cost < $best_cost} {
        set best_index $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $left $best_index] last_x last_y last_net inst
    lappend ordered $inst
    set left [lreplace $left $best_index $best_index]
  }
  if {[llength $ordered] != [llength $flops]} {
    error "chain $bit: [llength $ordered] flops ordered of [llength $flops]"
  }

  # reconnect: every scan input, then the output buffer
  set previous $head
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set a [$out_buffer findITerm A]
  $a disconnect
  $a connect $previous

  set start [centre $in_buffer]
  set before [net_changes $flops]
  set after [net_changes $ordered]
  set w_before [chain_wire $start $flops]
  set w_after [chain_wire $start $ordered]
  puts [format "Scan order: chain %d, %d flops on %d clock nets, %d clock net changes (%d before), %.0f um of chain wire (%.0f before)" \
    $bit [llength $ordered] [dict size $members] $after $before \
    [expr {double($w_after) / $dbu}] [expr {double($w_before) / $dbu}]]
  incr total_before $before
  incr total_after $after
  incr wire_before $w_before
  incr wire_after $w_after
  incr all [llength $ordered]
}
puts [format "Scan order: %d flops in %d chains, %d clock net changes (%d before), %.0f um of chain wire (%.0f before, Manhattan)" \
  $all $chains $total_after $total_before [expr {double($wire_after) / $dbu}] [expr {double($wire_before) / $dbu}]]

write_db $::env(RQD_ORDER_OUT)
