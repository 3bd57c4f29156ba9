create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports d]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

# a load on an index of the model's tables, which it extrapolates below 1.44 fF
set_load 5.76 [get_ports q]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
