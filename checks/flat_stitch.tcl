# Top SPEF with the tile's port nets joined in, for the flat timing run
# tclsh checks/flat_stitch.tcl TOP_SPEF TILE_SPEF OUT_SPEF TILE_INSTANCE...
#
# OpenSTA keeps one parasitic network per flat net, and the last file read
# replaces it, so a net that crosses a tile pin would keep either the top's
# wire or one tile's wire. The run reads the tile SPEF once per instance and
# then this file, whose crossing nets carry every piece.

lassign $argv top_spef tile_spef out_spef
set instances [lrange $argv 3 end]

proc fail {message} {
  puts stderr "flat_stitch: $message"
  exit 1
}

proc plain {name} {
  string map {\\ ""} $name
}

proc words {line} {
  regexp -all -inline {\S+} $line
}

proc unit_scale {words} {
  lassign $words key value unit
  set scales {F 1.0 PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3 MOHM 1e6}
  set unit [string toupper $unit]
  if {![dict exists $scales $unit]} { fail "unknown unit in '$words'" }
  return [expr {$value * [dict get $scales $unit]}]
}

proc resolve {token names} {
  if {[dict exists $names $token]} { return [dict get $names $token] }
  return $token
}

# tile port nets
set handle [open $tile_spef r]
set tile_names {}
set segments {}
set section header
while {[gets $handle line] >= 0} {
  set words [words $line]
  if {![llength $words]} continue
  set key [lindex $words 0]
  switch -- $key {
    *NAME_MAP { set section names; continue }
    *PORTS { set section ports; continue }
    *C_UNIT { set tile_c [unit_scale $words]; continue }
    *R_UNIT { set tile_r [unit_scale $words]; continue }
    *D_NET {
      lassign $words - net_token total
      set ports {}
      set pins {}
      set caps {}
      set resistors {}
      set section conn
      continue
    }
    *CONN { set section conn; continue }
    *CAP { set section cap; continue }
    *RES { set section res; continue }
    *END {
      if {[llength $ports] > 1} { fail "tile net [resolve $net_token $tile_names] joins ports $ports" }
      if {[llength $ports]} {
        dict set segments [lindex $ports 0] [dict create net [resolve $net_token $tile_names] \
          total $total pins $pins caps $caps resistors $resistors]
      }
      set section other
      continue
    }
  }
  switch -- $section {
    names { dict set tile_names $key [lindex $words 1] }
    conn {
      if {$key eq "*P"} {
        lappend ports [plain [resolve [lindex $words 1] $tile_names]]
      } elseif {$key eq "*I"} {
        set cell ""
        set at [lsearch -exact $words *D]
        if {$at >= 0} { set cell [lindex $words $at+1] }
        lappend pins [list [lindex $words 1] [lindex $words 2] $cell]
      }
    }
    cap { lappend caps [lrange $words 1 end] }
    res { lappend resistors [lrange $words 1 end] }
  }
}
close $handle
if {![info exists tile_c] || ![info exists tile_r]} { fail "$tile_spef has no units" }
if {![dict size $segments]} { fail "$tile_spef has no port nets" }

# The pieces of one crossing net as {conn caps resistors added_cap}. Internal
# nodes are numbered after the top's own, and coupling to other tile nets is
# grounded at the local node, as OpenSTA does by default.
proc pieces {net_token body found} {
  global top_names tile_names segments tile_c tile_r top_c top_r stitched
  set top_net [resolve $net_token $top_names]
  set next_id 0
  foreach line $body {
    foreach word [words $line] {
      if {[regexp {^(.*):([0-9]+)$} $word -> head id] && [resolve $head $top_names] eq $top_net} {
        set next_id [expr {max($next_id, $id + 1)}]
      }
    }
  }
  set c_scale [expr {$tile_c / $top_c}]
  set r_scale [expr {$tile_r / $top_r}]
  set conn {}
  set caps {}
  set resistors {}
  set added 0.0
  foreach item $found {
    lassign $item top_pin instance port
    if {![dict exists $segments $port]} { fail "the tile SPEF has no net on port $port" }
    dict set stitched "[plain $instance]/$port" 1
    set segment [dict get $segments $port]
    set segment_net [dict get $segment net]

    set rename [dict create $port $top_pin]
    foreach pin [dict get $segment pins] {
      lassign $pin token direction cell
      set colon [string last : $token]
      set name "$instance/[resolve [string range $token 0 $colon-1] $tile_names]:[string range $token $colon+1 end]"
      dict set rename $token $name
      lappend conn [string trim "*I $name $direction [expr {$cell eq {} ? {} : "*D $cell"}]"]
    }
    set base $next_id
    foreach token [concat {*}[dict get $segment caps] {*}[dict get $segment resistors]] {
      if {[dict exists $rename $token] || [string is double -strict $token]} continue
      set colon [string last : $token]
      if {$colon < 0} {
        if {[plain [resolve $token $tile_names]] eq $port} { dict set rename $token $top_pin }
        continue
      }
      set id [string range $token $colon+1 end]
      if {[resolve [string range $token 0 $colon-1] $tile_names] eq $segment_net && [string is digit -strict $id]} {
        dict set rename $token "$net_token:[expr {$base + $id}]"
        set next_id [expr {max($next_id, $base + $id + 1)}]
      }
    }

    foreach cap [dict get $segment caps] {
      set nodes {}
      foreach token [lrange $cap 0 end-1] {
        if {[dict exists $rename $token]} { lappend nodes [dict get $rename $token] }
      }
      if {![llength $nodes]} { fail "capacitor '$cap' of tile net $segment_net touches no node of the net" }
      lappend caps "[join $nodes] [format %.6g [expr {[lindex $cap end] * $c_scale}]]"
    }
    foreach resistor [dict get $segment resistors] {
      lassign $resistor first second value
      foreach token [list $first $second] {
        if {![dict exists $rename $token]} { fail "resistor node $token is not on tile net $segment_net" }
      }
      lappend resistors "[dict get $rename $first] [dict get $rename $second] [format %.6g [expr {$value * $r_scale}]]"
    }
    set added [expr {$added + [dict get $segment total] * $c_scale}]
  }
  return [list $conn $caps $resistors $added]
}

# One top net, with the pieces added to each section
proc write_net {out net_token net_total body found} {
  if {![llength $found]} {
    puts $out "*D_NET $net_token $net_total"
    foreach line $body { puts $out $line }
    puts $out *END
    return
  }
  set sections {*CONN {} *CAP {} *RES {}}
  set part ""
  foreach line $body {
    set words [words $line]
    set key [lindex $words 0]
    if {[dict exists $sections $key]} {
      set part $key
    } elseif {$part eq "*CONN"} {
      dict lappend sections $part $line
    } elseif {$part ne "" && [string is integer -strict $key]} {
      dict lappend sections $part [join [lrange $words 1 end]]
    } elseif {[llength $words]} {
      fail "net [plain $net_token]: unexpected line '$line'"
    }
  }
  lassign [pieces $net_token $body $found] conn caps resistors added

  puts $out "*D_NET $net_token [format %.6g [expr {$net_total + $added}]]"
  puts $out *CONN
  foreach line [concat [dict get $sections *CONN] $conn] { puts $out $line }
  puts $out *CAP
  set index 0
  foreach entry [concat [dict get $sections *CAP] $caps] { puts $out "[incr index] $entry" }
  puts $out *RES
  set index 0
  foreach entry [concat [dict get $sections *RES] $resistors] { puts $out "[incr index] $entry" }
  puts $out *END
}

# top nets
set tile_set {}
foreach instance $instances { dict set tile_set [plain $instance] 1 }
set stitched {}
set joined 0
set top_names {}
set section header

set in [open $top_spef r]
set out [open $out_spef w]
while {[gets $in line] >= 0} {
  set words [words $line]
  set key [lindex $words 0]
  if {$section eq "net"} {
    if {$key eq "*END"} {
      write_net $out $net_token $net_total $body $found
      if {[llength $found]} { incr joined }
      set section other
      continue
    }
    if {$key eq "*I"} {
      set token [lindex $words 1]
      set colon [string last : $token]
      set instance [resolve [string range $token 0 $colon-1] $top_names]
      if {[dict exists $tile_set [plain $instance]]} {
        lappend found [list $token $instance [plain [string range $token $colon+1 end]]]
      }
    }
    lappend body $line
    continue
  }
  switch -- $key {
    *NAME_MAP { set section names }
    *PORTS { set section ports }
    *C_UNIT { set top_c [unit_scale $words] }
    *R_UNIT { set top_r [unit_scale $words] }
    *D_NET {
      if {![info exists top_c] || ![info exists top_r]} { fail "$top_spef has no units ahead of its nets" }
      lassign $words - net_token net_total
      set found {}
      set body {}
      set section net
      continue
    }
    default {
      if {$section eq "names" && [llength $words] == 2 && [string index $key 0] eq "*"} {
        dict set top_names $key [lindex $words 1]
      }
    }
  }
  puts $out $line
}
close $in
close $out
if {$section eq "net"} { fail "$top_spef ends inside a net" }
if {!$joined} { fail "$top_spef reaches no pin of [join $instances {, }]" }

puts "flat_stitch: $joined top nets joined to [dict size $stitched] tile pins; the tile SPEF has [dict size $segments] port nets, [expr {[llength $instances] * [dict size $segments]}] pins in all"
