# rqd_tile constraints, modes func and shift (ps, fF)

# Signoff names the mode in SIGNOFF_MODE. The flow leaves it unset and times the
# function clock with scan_en free, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# clock
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {$mode eq "func"} {
  # Function mode: scan_en is held low by the tester, so only the D paths of the scan flops are timed.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: scan_en is held high for the whole shift, so only the SI paths are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# port environment
# Every tile input, the clock too, is driven by a buffer of the top or of the
# neighbouring tile. An output sees 10 um of channel wire (about 2 fF), up to
# 5 um of wire inside the receiver and its port buffer, about 3.5 fF in all.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers. Every
# minimum is 0, because the receiving tile owns the hold margin against data
# that changes at its own mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# chain
# The sender is a flop in the tile above, or a return register in the north
# strip, a channel away. Its clock-to-output and port buffer fit in 242 ps
# (chain_out below), 10 um of wire adds about 5 ps and adjacent tiles differ by
# up to 20 ps of clock, so 267 ps, rounded up to 300. The index and kind bits
# also feed the stage 0 operand preselect, which keeps 889 - 27 - 300 = 562 ps.
set_input_delay {*}$outside -max 300 [get_ports chain_in*]
set_input_delay {*}$outside -min 0 [get_ports chain_in*]

# An output delay of 620 ps leaves 889 - 27 - 620 = 242 ps from the clock to
# the chain_out pin, which is what the receiver's 300 ps assumes.
set_output_delay {*}$outside -max 620 [get_ports chain_out*]
set_output_delay {*}$outside -min 0 [get_ports chain_out*]

# passing bus
# In tile column 0 the bus comes from pbus_in, whose 445 ps budget and the west
# strip's buffer (about 50 ps) give 500 ps. In the other columns the sender is
# the bus flop of the west neighbour, at most 367 + 5 + 20 ps. The tile keeps
# 889 - 27 - 500 = 362 ps from bus_in to its bus flop.
set_input_delay {*}$outside -max 500 [get_ports bus_in*]
set_input_delay {*}$outside -min 0 [get_ports bus_in*]

# In tile column 3 the bus leaves on pbus_out, whose 445 ps budget and the east
# strip's buffer give 495 ps. The tile keeps 889 - 27 - 495 = 367 ps from its
# clock to the bus_out pin.
set_output_delay {*}$outside -max 495 [get_ports bus_out*]
set_output_delay {*}$outside -min 0 [get_ports bus_out*]

# reset
# rst comes from a register in the north strip of the top, through up to
# 400 um of buffered wire (about 300 ps at SS) after the launch, so 500 ps. The
# tile keeps 362 ps for its own register.
set_input_delay {*}$outside -max 500 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# scan enable
# scan_en only changes while the tester runs the shift clock, and signoff holds
# it constant in each mode. The flow times it from the clock edge with no
# outside delay, which keeps its tree to the 5,300 or so SE pins within one function
# period, and its minimum of 0 gets the SE pins hold repair.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# tile_index
# A static strap from tie cells in the top. It is registered at once, and 300 ps
# only keeps that path as tight as chain_in.
set_input_delay {*}$outside -max 300 [get_ports tile_index*]
set_input_delay {*}$outside -min 0 [get_ports tile_index*]

# scan chains
# The top routes every chain port across the die, so shift gives each side half
# the period (2,500 ps at 200 MHz). In the function clock the same rule gives
# 445 ps, which a chain end next to its pin meets easily.
set scan_budget [expr {$mode eq "shift" ? 2500 : 445}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
