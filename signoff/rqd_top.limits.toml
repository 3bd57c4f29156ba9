# rqd_top: the decoder partition, 16 rqd_tile instances and the control.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 11,000 cells; synthesis settings alone move the count by half.
cells = 22000

[limits]
# Static drop is 3% per rail for the whole block, shared as 1% in the tile and 2% in the top.
ir_drop_pct = 2.0

[routing]
# Top signals on M1 to M7; M8 and M9 carry supply only.
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Row input, credit return included
[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Decoded output, ready included
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Passing bus
[[timing.port]]
name = ["pbus_in"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["pbus_out"]
modes = ["func"]
output_ns = [0.0, 0.445]

# Throughput, from the workload run of the testbench
[[goal]]
figure = "bench_row_cycles"
max = 16

[[goal]]
figure = "bench_block_cycles"
max = 2300

[[goal]]
figure = "bench_latency_cycles"
max = 95

# Outline at RTL freeze: 423.792 x 444.960 um, the 4 x 4 tile array with its channels and strips
[[goal]]
figure = "die_area_um2"
max = 188571
