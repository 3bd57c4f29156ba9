include = ["signoff/rqd_top.limits.toml", "signoff/rqd_top.power.toml"]
design = "designs/rqd_top.json"

[files]
synth = "build/rqd_top/results/asap7/rqd_top/base/1_2_yosys.v"
odb = "build/rqd_top/results/asap7/rqd_top/base/6_final.odb"
gds = "build/rqd_top/results/asap7/rqd_top/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own 13 chains are stitched after placement, so their scan_in and scan_out bits are unused and tied off in the RTL and the synthesized netlist; the tile chains' bits pass straight to the tiles"

[[macro]]
name = "rqd_tile"
lef = "build/views/rqd_tile.lef"
gds = "build/views/rqd_tile.gds"
lib = { slow = "build/views/rqd_tile_slow.lib", typical = "build/views/rqd_tile_typical.lib", fast = "build/views/rqd_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rqd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqd_top.sdc"]

# port environment: the neighbours drive and load like a tile across a channel
[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["row_valid", "row_data*", "row_type*", "row_last", "out_ready", "pbus_in*"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["row_credit", "out_valid", "out_data*", "out_first", "out_last", "pbus_out*"]
load_ff = 4

# shift mode keeps the function budgets on the data ports
[[timing.port]]
name = ["row_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["pbus_in"]
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["pbus_out"]
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset from outside, released through the two-flop reset synchroniser"
