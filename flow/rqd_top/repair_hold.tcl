# Hold repair with the kit's hold buffers, graded by the size of the miss
# The platform's dont-use list bars every *xp* cell, and with them the hold
# buffers HB1xp67 to HB4xp67. Hold repair then strings BUFx2 cells (0.073 um2):
# in run top-10 the top needed 5,236 of them, 8.9% of its standard-cell area
# against a share of under 8%. Freed all at once, the repair picks the slowest
# buffer, HB4xp67 (0.102 um2): top-11 then took 3,705 of them at the clock tree
# step, more area than before, since most misses are scan hops a few ps short
# at FF. With HB1xp67 (0.058 um2, about 10 ps at FF) alone, a miss of 10 to
# 20 ps takes two or three of them in a string, where one HB2xp67 (0.073 um2,
# about 15 ps) or HB3xp67 (0.087 um2, about 21 ps) would do.
#
# The repair therefore runs in steps, each with one buffer freed: HB3xp67 up
# to 20 ps short of the margin, then HB2xp67 up to 10 ps short, then HB1xp67
# to the margin itself. Tried on run top-13's balanced tree (the clock tree
# step's database before its repair, 1 thread), the hold buffers took
# 241.1 um2 in three steps against 285.3 um2 with HB1xp67 alone (4,891
# buffers); two steps (HB2xp67, then HB1xp67) took 248.0 um2 with their step
# at 10 ps, 252.5 at 13 and 254.6 at 8. No other repair sees these cells.
#
# The margin in ps, when given, stands in for HOLD_SLACK_MARGIN for this
# repair only, and further arguments go to every step of repair_timing. A
# step that stops at a buffer cap (RSZ-0060) does not stop the steps after
# it; the error is raised again once all have run.
set ::rqd_hold_steps {
  HB3xp67_ASAP7_75t_L 20
  HB2xp67_ASAP7_75t_L 10
  HB1xp67_ASAP7_75t_L 0
}

proc rqd_repair_hold {{margin ""} args} {
  set saved $::env(HOLD_SLACK_MARGIN)
  if {$margin eq ""} {
    set margin $saved
  }
  set capped ""
  foreach {cell short} $::rqd_hold_steps {
    set hold_cells [get_lib_cells "*/$cell"]
    if {[llength $hold_cells] == 0} {
      error "no $cell in the loaded libraries"
    }
    unset_dont_use $hold_cells
    set ::env(HOLD_SLACK_MARGIN) [expr {$margin - $short}]
    puts "Hold: repair with $cell to [expr {$margin - $short}] ps"
    set failed [catch {repair_timing_helper -hold {*}$args} message options]
    set ::env(HOLD_SLACK_MARGIN) $saved
    set_dont_use $hold_cells
    if {$failed} {
      if {![string match *RSZ-0060* $message]} {
        return -options $options $message
      }
      puts "Hold: the step with $cell stopped at its buffer cap"
      set capped $message
    }
  }
  if {$capped ne ""} {
    error $capped
  }
}
