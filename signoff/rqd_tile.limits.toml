# rqd_tile: the pivot-stage tile, hardened once and placed 16 times in the top.
kind = "block"
kit = "asap7"

# Planned size is 28,000 cells; synthesis settings alone move the count by half.
cells = 56000

[limits]
# Static drop is 3% per rail for the whole block, shared as 1% in the tile and 2% in the top.
ir_drop_pct = 1.0

[routing]
# Tiles route signals and supply on M1 to M6 only.
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 95.904 x 84.240 um, the tile's cells at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8079
