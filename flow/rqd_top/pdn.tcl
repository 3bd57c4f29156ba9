# Top power grid: rails in the strips and channels, M7 straps over everything, M8 and M9 mesh

source $::env(RQD_ROOT)/flow/rqd_top/geometry.tcl
set geometry [top_geometry]
set dbu [dict get $geometry dbu]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# rails
# Rows exist only in the strips and channels, so the rails stop at the tiles.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Offsets count from the core edge, and a strap's offset is that of its centre.
set core_x [expr {double([dict get $geometry margin_x]) / $dbu}]
set core_y [expr {double([dict get $geometry margin_y]) / $dbu}]

# M5 and M6
# The strips and channels carry the tile's own straps: M5 and M6 at a pitch of
# 5.4 um, which pdngen stops at the tiles' edges. The rails reach M7 through
# them, by the same via stacks as in the tile. In run top-10 the rails went
# straight from M2 to the M7 straps, and pdngen's stacks put V2, V4 and V6 on
# landing pads narrower than the wire across them (V2.M3.AUX.2, V4.M5.AUX.2,
# V6.M7.AUX.2 in the kit's deck), some 1,100 of them in every 10 um window of
# the strips.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7
# Vertical straps over the whole die, 5.4 um apart and alternating, so every
# tile gets 8 or 9 straps of each supply across its M6 straps. Where the rows of a
# channel or of the west and east strips meet only one supply's strap, pdngen
# adds a strap of the other over those rows.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {5.4 - 0.544}] \
  -pitch 10.8 -offset [expr {2.7 - $core_x}] -starts_with POWER

# M8 and M9
# M9 runs under the bump sites, VDD at x = 25 + 50i um and VSS at x = 50 + 50i
# um, and reaches the die edge so that every site of a row lies on it. M8
# crosses it every 12.5 um and spreads the current to the M7 straps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {12.5 - 1.6}] \
  -pitch 25.0 -offset [expr {12.5 - $core_y}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {25.0 - 1.6}] \
  -pitch 50.0 -offset [expr {25.0 - $core_x}] -starts_with POWER -extend_to_boundary

# vias
# The cut pitches keep V6 and V8 arrays at the deck's cut spacing, which the
# default arrays of wide straps break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# The tile's supply pins are its M6 straps. The top's M7 straps drop onto them
# wherever they cross.
define_pdn_grid -name tile -macro -cells rqd_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
