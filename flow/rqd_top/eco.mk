# rqd_top settings of the ECO on the routed top (eco_hold.tcl and its
# steps), apart from the flow's other settings so that a change here redoes
# only the ECO and what follows it

# hold ECO on the routed top (eco_hold.tcl)
# Run top-13's routed top read hold -14.4 ps at FF on 412 endpoints once
# extracted, where global routing's estimate had read -5.7 ps on 32. The ECO
# swaps cells to RVT until each endpoint has RQD_ECO_HOLD_MARGIN ps on the
# extracted parasitics, read in a session of the fast corner alone (which
# equalled sign-off on top-15's worst path), and the ports
# RQD_ECO_PORT_HOLD_MARGIN, which covers flat timing's later reference for
# the port budgets (8.7 ps on the top's scan inputs in run top-13, and
# -11.2 ps on the tiles' scan inputs); the outputs keep
# RQD_ECO_OUTPUT_HOLD_MARGIN. With 12 ps on every port, flat timing of run
# top-15 read the inputs 7.7 ps short, so the inputs now take the margin of
# global routing. A swap needs RQD_ECO_SETUP_GUARD ps
# of setup slack at the slow corner on its guarded pins, and the setup
# phase mends every endpoint under RQD_ECO_SETUP_MARGIN ps.
# The skew phase brings each tile clock pin within RQD_ECO_SKEW_TOLERANCE ps
# of the median pin at FF where its branch has cells to swap
# (eco_skew_steps.tcl); the limit between adjacent tiles is 20 ps.
export RQD_ECO_SKEW_TOLERANCE = 2
# The latency phase draws the top's own registers within this span of clock
# arrival at SS (eco_latency_steps.tcl), against the limit of 100 ps across
# tiles and top. Trial top-24e read the top's registers from 568.3 to
# 672.1 ps at SS and the tiles' inside that range; the 10 ps left cover the
# later phases' clock swaps, which are judged at FF.
export RQD_ECO_LATENCY_SPAN = 90
export RQD_ECO_HOLD_MARGIN = 3
export RQD_ECO_PORT_HOLD_MARGIN = 22
export RQD_ECO_OUTPUT_HOLD_MARGIN = 12
export RQD_ECO_SETUP_GUARD = 25
export RQD_ECO_SETUP_MARGIN = 2
export RQD_ECO_ROUNDS = 3
