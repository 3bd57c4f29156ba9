# Bump sites as supply feed points, each on an M9 strap of its own net
# Every site becomes five points along its strap, 4 um apart, which stand for
# the 16 um bump pad over the strap.

source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]

set lines {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set points {}
  foreach site [bump_sites $geometry $net_name] {
    lassign $site x y
    foreach step {-8 -4 0 4 8} {
      set point_x [expr {round($x * $dbu)}]
      set point_y [expr {round(($y + $step) * $dbu)}]
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        error "bump point ($x, [expr {$y + $step}]) um is on no M9 strap of $net_name"
      }
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "Bumps: [llength [bump_sites $geometry $net_name]] sites of $net_name on [llength $straps] M9 straps"
}

set out [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out
