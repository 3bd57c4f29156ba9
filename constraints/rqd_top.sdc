# rqd_top constraints, modes func and shift (ps, fF)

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
# The row sender, the consumer and the packet buffer sit across a 10 um channel
# and drive or load every port like a neighbouring tile does.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, with a
# minimum of 0 on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# row input and credit
set row_inputs [get_ports {row_valid row_data* row_type* row_last}]
set_input_delay {*}$outside -max 355 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set_output_delay {*}$outside -max 355 [get_ports row_credit]
set_output_delay {*}$outside -min 0 [get_ports row_credit]

# decoded output and ready
set out_outputs [get_ports {out_valid out_data* out_first out_last}]
set_input_delay {*}$outside -max 355 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 355 $out_outputs
set_output_delay {*}$outside -min 0 $out_outputs

# passing bus
# The bus has no flop in the top. pbus_in reaches the bus flop of tile (r,0)
# through the west strip, and the bus flop of tile (r,3) reaches pbus_out
# through the east strip (the tile's own budgets are 500 and 495 ps).
set_input_delay {*}$outside -max 445 [get_ports pbus_in*]
set_input_delay {*}$outside -min 0 [get_ports pbus_in*]
set_output_delay {*}$outside -max 445 [get_ports pbus_out*]
set_output_delay {*}$outside -min 0 [get_ports pbus_out*]

# scan enable
# scan_en only changes while the tester runs the shift clock, and signoff holds
# it constant in each mode. The flow times it from the clock edge with no
# outside delay, which keeps its tree within one function period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains
# Half the period on each side, as in the tile.
set scan_budget [expr {$mode eq "shift" ? 2500 : 445}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and only reaches the clear pins of the two-flop
# synchroniser next to its pin in the north strip. The input delay of 0 only
# gives the timer a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n may change at any time against clk, so its paths are bounded in length
# instead of timed to an edge: 300 ps keeps both synchroniser flops beside the pin.
set_max_delay 300 -from [get_ports rst_n] -ignore_clock_latency
# The synchroniser resolves a release that falls into its hold window, so no hold check applies to rst_n.
set_false_path -hold -from [get_ports rst_n]
