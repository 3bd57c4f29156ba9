# Design repair of the top with a longest unbuffered wire
# The flow's repair_design_helper sets no wire length. On the top, a port
# buffer or a tile pin can drive a wire across the array: in run top-16 a
# BUFx12f drove 131 um of M3 and 38 um of M4 from scan_in[106] to tile
# (2,2), 152.6 ps at SS with the next cell, and flat timing missed setup
# there by 10.0 ps. RQD_MAX_WIRE_LENGTH (back_end.mk) is derived in the
# specification (section "Long wires"), and it applies to every data net
# of the top, in both modes.

proc rqd_repair_design {} {
  foreach name {SLEW_MARGIN RQD_MAX_WIRE_LENGTH} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      error "rqd_repair_design: $name is not set to a number"
    }
  }
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) \
    -max_wire_length $::env(RQD_MAX_WIRE_LENGTH)
}
