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

Run top-17
----------

Top-17 is the top built by make from its synthesis on (commit c7e9b16; the
tile's stages and views were up to date, run tile-8), at 7 threads and 14
in detailed routing. A comment edited in flow/rqd_top/config.mk while
global routing ran changed the synthesis stage's content stamp, so the
next ``make top-gds`` started again from synthesis. It was stopped at
global placement once its databases up to 3_2_place_iop matched the run's
own, byte for byte in the flow's sha1 column (synthesis ``98cfb01f``,
floorplan ``c111057d``), and the later databases of top-17 were dated
forward in stage order so that make went on from detailed routing. No
database of the run was built twice with different inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-16
     - Top-17
   * - Design repair at the clock tree step
     - (no wire rule)
     - 1,083 buffers in 1,040 nets; the resizer warns that under 151 um
       wire delay grows (RSZ-0065)
   * - Hold buffers, clock tree step and global routing
     - 1,132 and 1,709
     - 1,080 and 1,057
   * - Global routing
     - 0 overflow, 461,472 um before repair
     - 0 overflow, 507,177 um before repair
   * - Densest 10 um bins after global routing, output buffer / row input
     - 60% / 63%
     - 51% / 41%
   * - Global-routing estimate after repair: setup at SS, hold at FF
     - -2.4 ps, -
     - +2.7 ps (with the 25 ps margin on the tiles' scan inputs),
       -11.6 ps on 16 output-buffer scan hops
   * - Detailed routing (14 threads)
     - 3 h 21 min, 5 passes (11,661 / 1,506 / 1,005 / 41 / 0)
     - 1 h 59 min, 7 passes (6,080 / 481 / 229 / 2 / 2 / 2 / 0)
   * - Routed wire
     - 411,650 um
     - 452,533 um
   * - Hold ECO, extracted, setup at SS / hold at FF before and after
     - 283 swaps
     - +24.4 / -8.4 ps before, +25.0 / +3.0 ps after, 677 swaps

The router's late passes sat in the same two windows as before (pass 2:
178 of 420 items at x 300 to 350 um, y 0 to 50 um; 101 at x 50 to 150 um,
y 400 to 450 um), and the last two items, on one net at (376.6, 20.5) um
in M3, were cleared in the stubborn-tiles pass.

The clock nets' guides after global routing (um by layer) put every
H-tree branch on M5 and M6: the trunk and root on M5 (78, 78 and 185 um),
the splits on M5, rows 1 to 3 on M6 (213 um each), and the eight
``clk_tiles`` branches on M6 (106 or 107 um each). The pin buffers' stubs
are 4 to 6 um on M2, M3 and M5. ``clk_row_0_net`` still has 90 um on M4
west of x 123 um, beside the row input: with every non-leaf clock net on
M5 to M7, the row input's gated clock trees (``clknet_*_u_row_input/*``)
and the chain-head nets now share M6 there with the row line (51 nets on
M6 in that window), and the router took that stretch of the row line to
M4, below the clock range.

Flat timing of run top-17
-------------------------

Flat timing (checks/flat_timing.sh on both final netlists and their
extracted parasitics, one session a corner) against top-16:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-16
     - Top-17
   * - Setup at SS, tile to top (worst path kind)
     - -10.0 ps (``scan_in[106]``, ``scan_in[26]``)
     - +6.5 ps
   * - Setup at SS, tile to tile / return / feedthrough / top / inside a tile
     - +227.8 / +220.6 / +129.5 / +7.8 / -
     - +240.6 / +236.9 / +153.6 / +11.9 / +64.0
   * - Hold at FF, worst path kind
     - +0.9 ps (inside a tile)
     - -3.6 ps (tile to top, 1 endpoint)
   * - Hold at FF, tile to tile / return / feedthrough / top / inside a tile
     - +38.9 / +1.6 / +11.8 / +3.0 / +0.9
     - +37.7 / +4.2 / +1.7 / +3.0 / +1.9
   * - Block skew at SS (limit 100 ps)
     - 116.8 ps
     - 100.5 ps (min 500.0 in the top's strips, max 600.5 in tile (0,1))
   * - Adjacent tiles at FF (limit 20 ps)
     - 39.6 ps
     - 28.2 ps, (0,1) and (1,1); also (0,1)-(0,2) 26.1, (0,0)-(1,0) 24.0
   * - Tile clock pins at FF, min to max
     - -
     - 218.7 to 247.3 ps (rows 1 to 3: 218.7 to 231.4)
   * - Tile clock pins at SS, min to max
     - -
     - 346.6 to 382.8 ps (rows 1 to 3: 346.6 to 363.1)

The wire rule closed setup on every path kind. The clock moved the other
way only on row 0's west branch: its tiles (0,0) and (0,1) get their clock
pins 242.7 and 247.3 ps after the port at FF, 23 to 28 ps after every
other tile of the array, which is what fails the adjacent-tile skew, the
block skew (by 0.5 ps) and the one hold path (``scan_in[45]`` into tile
(0,1), -3.6 ps). The path report shows where: at FF the stage from
``clk_row_0`` to the output of ``clk_delay_tiles_0_west_0`` takes 53.6 ps,
against 32.8 ps for the same stage of row 1; that stage includes
``clk_row_0_net``, whose west stretch runs 90 um on M4 (above). Rows 1 to
3 have the east tiles 10 to 11 ps after the west ones at FF (clock pins
219 to 220 ps west, 225 to 231 ps east). Arrivals on the routed top in a
session of the fast corner alone (extracted, no derate) place it in the
wire: in row 1 the east delay cell's input sees the row line 3.8 ps later
than the west one's (141.5 against 137.7 ps), the east tile buffer's input
5.3 ps later, and the east pin buffers' inputs 5.4 to 8.3 ps later (181.1
and 183.6 against 175.3 and 175.7 ps); row 2 reads the same within
1 ps. The routes themselves are symmetric (``6_final.def``): each row line
runs 105.6 um west and 106.1 um east of its buffer on M6, and each tile
branch 105.3 to 105.5 um on M6. The extracted capacitance is not: the east
branches of rows 1 and 2 carry 15.2 fF against 11.1 and 10.7 fF for the
west ones (``6_final.spef``), so the east halves of the channels give
these M6 wires more neighbours. A spacing rule of their own on the
H-tree's nets (the tree builder gives its own root nets double spacing)
would cut that; it has not been tried.

Sign-off run of top-17
----------------------

The sign-off run (``make signoff-top``, 12 jobs, ``--record``) read the
tile's run of this session (SIGNOFF PASS, 22 minutes at 6 jobs). Its
verdict and figures are below; it failed clocks on two items that top-16
passed::

    SIGNOFF FAIL rqd_top (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns=0.025013 hold_slack_ns=0.003024 power_mw=145.87
    cell_area_um2=4332 wire_length_um=4.5253e+05
    PASS  drc  3 of 3 items passed, 3402 s (387 of 1935 windows)
    PASS  levels, goals (die area 188,571 um2), ir (VDD 12.1 mV, VSS 9.13 mV)

The power check counts each of the 16 tiles with the 8.579 mW of the
tile's own run ("each rqd_tile counts with the 8.579 mW of its own run"),
so the block reads 145.87 mW, of which 8.6 mW are the top's own cells.
Top-16's run read 8.2 mW because no tile run stood beside it. The run
wrote its figures to runs/signoff.csv in place of top-15's.

The two items that failed:

- ``slew/func/TT`` and ``slew/shift/TT``: 100.31 ps at the clock pins of
  the output buffer's data flops (limit 60 ps at TT), 264 of 6,744 pins
  over, all in the gated trees of ``u_output_buffer/g_data[*]``. At the
  target of 0.30 the 64 flops of one data beat spread over 222 x 33 um
  (151 x 37 um in top-13 at 0.40), and the tree builder, which stops at 8
  flops a leaf for these 64-sink nets, leaves leaf nets of 55 um half
  perimeter on average and up to 98 um (4_1_cts_tree.odb).
- ``port_skew/func/SS/clk``: 44.9 ps (at most 44.45) at
  ``u_output_buffer/symbol_credit``, clocked 44.9 ps before the mean.

Trial clock tree steps on top-17's placement with
``-sink_clustering_size 8 -sink_clustering_max_diameter 20`` left the leaf
nets as they were (626 nets, 8 flops each, the same half perimeters): the
tree builder logs the setting but builds these nets' H-trees down to 8
sinks a leaf all the same.

Trials for the next run
-----------------------

Each trial below ran on a copy of one of top-17's databases, in a session
of its own at 2 or 3 threads; none changes a committed result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Result
   * - Strips' clock tree nets marked as signal nets for global routing
       (clock layers M5 to M7)
     - 4_cts.odb
     - no change: ``clk_row_0_net`` M4 90, M5 5, M6 129 um; the row
       input's clock nets stay on M5 and M6, so the router finds clock
       nets by timing, not by the net's type
   * - M6 at full capacity for global routing (adjustment 0 in place of
       0.25)
     - 4_cts.odb
     - ``clk_row_0_net`` M5 3, M6 219 um; every row line and tile branch
       on M6; no overflow; 501,387 um of wire (507,177 as routed)
   * - Clock tree with ``-sink_clustering_size 8
       -sink_clustering_max_diameter 20``
     - 3_place.odb
     - output buffer leaf nets unchanged: 626 nets, 8 flops each, half
       perimeter 54.9 um mean, 72.4 um at 90%, 97.9 um max (top-17: 619,
       55.3, 72.4, 97.9)
   * - Clock tree with ``-sink_clustering_size 4
       -sink_clustering_max_diameter 10 -sink_clustering_levels 2``
     - 3_place.odb
     - 667 nets, 7.4 flops each, 51.5 / 72.1 / 97.9 um
   * - Clock tree with ``-sink_buffer_max_cap_derate`` 0.005 and 0.05
     - 3_place.odb
     - unchanged (619 nets, 55.3 / 72.4 / 97.9 um); the tree builder
       stops every one of these 64-sink nets at 15 sinks a leaf region
       whatever the setting
   * - Clock tree with the design's maximum fanout set to 5 for the tree
       builder
     - 3_place.odb
     - the builder's stop criterion becomes 5 sinks: 1,195 leaf nets, 4.2
       flops each, 36.9 / 53.8 / 91.7 um; worst clock slew at TT of the
       output buffer's 4,921 flops on placement parasitics 37.4 ps, none
       over 60 (top-17's tree on the same estimate: 80.5 ps, 166 over 60;
       routed and extracted it read 100.3 ps, 264 over)

Two of these go into the flow: M6 at full capacity for global routing
(flow/rqd_top/pre_grt.tcl, run before the top's global route), and the
maximum fanout of 5 for the strips' tree builder (clock_tree.tcl,
``RQD_CTS_MAX_FANOUT``), lifted again after the trees are built so that
no other repair sees it. Neither has run through detailed routing.

Run top-18, to global routing
-----------------------------

Top-18 is top-17's placement (the stages up to detailed placement were
up to date) through scan stitching, the clock tree and global routing at
commit 292b27c, with both fixes above: the strips' tree builder at a
maximum fanout of 5, and M6 at full capacity for global routing. It was
stopped there by plan, as its detailed routing (about 2 hours) would not
end before this work had to land.

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - Top-17
     - Top-18
   * - ``clk_row_0_net`` guides
     - M4 90, M5 5, M6 129 um
     - M5 2, M6 219 um
   * - Other H-tree branches
     - M5 and M6
     - M5 and M6
   * - Worst clock slew at TT, output buffer's 4,921 flops (placement
       parasitics of the global-routing database)
     - 80.3 ps, 166 over 60
     - 37.4 ps, none over 60
   * - Clock tree balance at FF (tiles, strips' groups)
     - 1 delay cell a tile branch; groups within 5.8 ps
     - 3 delay cells a tile branch; groups within 5.7 ps (tiles 355.0 ps)
   * - Hold buffers, clock tree step and global routing
     - 1,080 and 1,057
     - 1,380 and 1,568
   * - Top cells (without taps), area
     - 24,167, 4,332.0 um2
     - 25,994, 4,638.8 um2
   * - Global routing: overflow, wire before repair
     - 0, 507,177 um
     - 0, 530,369 um
   * - Estimate after repair: setup at SS, hold at FF
     - +2.7 ps, -11.6 ps on 16 endpoints
     - +0.4 ps, -4.8 ps on 2 endpoints
   * - Densest 10 um bins, output buffer / row input
     - 51% / 41%
     - 49% / 54%

The row-0 line and the output buffer's clock slew are mended at global
routing; both have yet to be read after detailed routing and extraction,
where top-17's slew read 25% above this estimate. The smaller leaves cost
about 1,800 cells (clock buffers and hold buffers) and 300 um2 of the top.

Stage times of run top-17 (14 threads in detailed routing, 7 elsewhere):
synthesis to the ordered scan chains about 13 minutes, clock tree step
4 minutes, global routing with its repair 26.2 minutes, detailed routing
119.2 minutes, hold ECO 7 minutes, final report 6.6 minutes and GDS under
a minute: about 3 hours from synthesis to GDS. The tile's sign-off run of
this session took 22 minutes at 6 jobs and the top's 58 minutes at 12
jobs (drc 3,402 s of it); the own checks took about 20 minutes, flat
timing 10 of them.
