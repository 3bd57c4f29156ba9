include = "signoff/rqd_tile.limits.toml"
design = "designs/rqd_tile.json"

# The supply is fed where the top's M7 straps cross the tile's M6 straps, which
# are the tile's supply pins, so the default feed over the block pins on their
# highest layer stands for the top and no [power] sources are given.
[files]
synth = "build/rqd_tile/results/asap7/rqd_tile/base/1_2_yosys.v"
odb = "build/rqd_tile/results/asap7/rqd_tile/base/6_final.odb"
gds = "build/rqd_tile/results/asap7/rqd_tile/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement, so scan_in and scan_out are tied off in the RTL and the synthesized netlist"

[[mode]]
name = "func"
sdc = ["constraints/rqd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqd_tile.sdc"]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["chain_in*", "tile_index*"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["bus_in*", "rst"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["chain_out*"]
output_ns = [0.0, 0.62]
load_ff = 4

[[timing.port]]
name = ["bus_out*"]
output_ns = [0.0, 0.495]
load_ff = 4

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
