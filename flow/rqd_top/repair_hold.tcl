# Hold repair with the kit's smallest hold buffer
# The platform's dont-use list bars every *xp* cell, and with them the hold
# buffers HB1xp67 to HB4xp67. Hold repair then strings BUFx2 cells (0.073 um2):
# in run top-10 the top needed 5,236 of them, 8.9% of its standard-cell area
# against a share of under 8%. Most misses are scan hops between registers
# under different clock gates, each a few ps short at FF, and take one buffer
# each. Freed, the repair picks the slowest buffer, HB4xp67 (0.102 um2): top-11
# then took 3,705 of them at the clock tree step, more area than before. Only
# HB1xp67 (0.058 um2) is freed, for the hold repair alone, so that no other
# repair picks a weak cell.
# The margin in ps, when given, stands in for HOLD_SLACK_MARGIN for this
# repair only, and further arguments go to repair_timing.
proc rqd_repair_hold {{margin ""} args} {
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L}]
  if {[llength $hold_cells] == 0} {
    error "no HB1xp67_ASAP7_75t_L in the loaded libraries"
  }
  unset_dont_use $hold_cells
  set saved $::env(HOLD_SLACK_MARGIN)
  if {$margin ne ""} {
    set ::env(HOLD_SLACK_MARGIN) $margin
  }
  set failed [catch {repair_timing_helper -hold {*}$args} message options]
  set ::env(HOLD_SLACK_MARGIN) $saved
  set_dont_use $hold_cells
  if {$failed} {
    return -options $options $message
  }
}
