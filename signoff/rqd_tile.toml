include = "signoff/rqd_tile.limits.toml"
design = "designs/rqd_tile.json"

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
