Top closure: clock layers, long wires and placement density (run top-17)
========================================================================

Run top-16's sign-off left three classes open: the H-tree's layers (block
skew 116.8 ps at SS, adjacent tiles 39.6 ps at FF), a long port wire
(flat-timing setup -10.0 ps on ``scan_in[106]`` and ``scan_in[26]``), and
detailed routing time (3 h 18 min, late passes in the output buffer and
the row input). Each was read on top-16's databases first, in trial
sessions that change no committed result, and all three fixes went into
one run, top-17, from the top's synthesis on.

Clock layers
------------

The flow's clock layer range (``MIN_CLK_ROUTING_LAYER`` to
``MAX_ROUTING_LAYER``) holds only for clock nets that drive no register or
block clock pin. Global routing of top-16's clock tree database
(``4_cts.odb``, 4 threads, the platform's layer adjustment of 0.25) gave
these guides, in um by layer:

.. list-table::
   :header-rows: 1

   * - Net
     - Clock layers M4 to M7 (as top-16)
     - Clock layers M5 to M7
   * - ``clk_row_0_net``
     - M2 95, M3 3, M4 118, M5 2
     - M5 1, M6 213
   * - ``clk_row_1_net`` to ``clk_row_3_net``
     - M4 213 each
     - M6 213 each
   * - ``clk_root_net``
     - M4 1, M5 185
     - M5 185, M6 1
   * - ``clk_tiles_0_west_net``
     - M2 26, M3 15, M4 31, M5 11, M6 48
     - M2 18, M3 16, M4 88, M5 13
   * - ``clk_tiles_1_east_net``
     - M3 3, M4 107, M5 4
     - M3 3, M4 107, M5 4

The M4-to-M7 trial gave the same guides as top-16's own global route, so
the M2 on ``clk_row_0_net`` is the router's answer to M4 being full beside
the row input, not noise. M5 to M7 put every row line on M6 with no
overflow (468,184 um of wire against 461,472). The ``clk_tiles`` nets,
which carry the tile clock pins, stayed on M2 to M5, since the router sees
a block clock pin there as a leaf. Run top-17 therefore adds a buffer on
the row's line above each tile pin (``clk_pin_R_C``, BUFx12), so that every
branch of the H-tree drives only buffers, and sets the clock layers to M5
to M7 (flow/rqd_top/config.mk, flow/rqd_top/clock_tree.tcl). The clock
tree step now lists the 16 tile pins' arrivals at SS and FF.

Long wires
----------

The worst flat-timing setup path of top-16 (``scan_in[106]`` to tile
(2, 2), -10.0 ps at SS) has one port buffer (BUFx12f, 45.5 ps) and then
152.6 ps to the output of the first cell in the tile. The routed net
(``6_final.def``) is 131.3 um of M3, 34.1 um of M4 and 3.5 um of M2, and its
extracted resistance is 4,894 ohm (4,108 ohm on the M3 run). The flow's
``repair_design_helper`` sets no wire length, so nothing split it. Design
repair at the clock tree step and at global routing now runs with a
longest unbuffered wire of 100 um (flow/rqd_top/repair_design.tcl,
``RQD_MAX_WIRE_LENGTH``), derived in the specification (section "Long
wires").

Placement density
-----------------

Share of cell area in 10 um bins of two windows (output buffer: x 290 to
410 um, y 20 to 60 um; row input: x 60 to 140 um, y 410 to 440 um), read
on top-16's databases and on two trial global placements of top-16's
floorplan (4 threads):

.. list-table::
   :header-rows: 1

   * - Database
     - Output buffer, densest bins (%)
     - Row input, densest bins (%)
   * - top-16 global placement (target 0.40)
     - 58, 47, 43, 40, 40
     - 45, 41, 40, 40, 39
   * - top-16 detailed placement
     - 56, 45, 42, 41, 41
     - 52, 45, 43, 40, 40
   * - top-16 global route
     - 60, 58, 53, 53, 53
     - 63, 51, 47, 46, 44
   * - trial: padding of 3 sites on both modules' cells
     - 58, 47, 43, 40, 40
     - 45, 41, 40, 40, 39
   * - trial: target 0.30
     - 41, 38, 31, 31, 30
     - 41, 31, 30, 30, 29

The global placer takes only a global padding: instance padding set in
the step's PRE hook left its result unchanged. The target density binds
only where cells crowd, since the strips average 12%, so run top-17 lowers
``PLACE_DENSITY`` from 0.40 to 0.30. A target of 0.35 in a south strip of
half today's height overflowed global routing in run top-7, so the result
is judged at global routing before detailed routing starts.
