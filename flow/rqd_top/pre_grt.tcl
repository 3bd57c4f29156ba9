# Global routing capacity of M6, ahead of the top's global route
# The platform reduces every routing layer's capacity by 25% for global
# routing. On the top, M6 carries only the H-tree's horizontal branches and
# the strips' upper clock nets (3 to 5% of its tracks), but beside the row
# input the row input's clock trees and the chain-head nets fill the
# reduced M6 over the row-0 line: in run top-17, 90 um of clk_row_0_net
# went down to M4 there, and tiles (0,0) and (0,1) were clocked 23 to
# 28 ps late at FF. On top-17's clock tree database, M6 at its full
# capacity put the whole row-0 line on M6 (219 um), with no overflow on
# any layer (runs/top-closure.rst).
set_global_routing_layer_adjustment M6 0.0
