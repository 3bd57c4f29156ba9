# Clock wires estimated as M5
# The platform's clock estimate is 51 ohm/um, against 19 ohm/um for M5, where
# the tree's trunks run. With the stock figure the builder oversizes the tree
# and reports about half as much again of insertion delay.
set_wire_rc -clock -layer M5
