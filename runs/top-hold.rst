Hold buffers of the top, runs top-13 and top-14
================================================

Run top-13 ended global routing with 6,132 hold buffers, 8.36% of the top's
cell area against a share of under 8% (signoff/pending, ``top_shares``).
This record reads where they went, tries two fixes on top-13's own clock
tree database and carries the one that served into run top-14.

Where the buffers are
---------------------

Read from top-13's ``5_1_grt.odb`` by a short odb script (the sinks of every
instance named ``hold<number>``)::

  hold buffers 6132
  SDFHx1_ASAP7_75t_L/SI 4062    (the last buffer of a string ends on a scan input)
  SDFHx1_ASAP7_75t_L/D    190
  BUFx2_ASAP7_75t_L/A     162   (port buffers)
  hold                   1716   (a buffer that feeds another one)

So two thirds end on scan inputs, and 1,716 sit in strings of two or more.
The top has 6,742 scan registers on 89 clock nets: 1,062 on the free clock,
and the registers of 72 output-buffer and 16 row-input clock gates (64 and
67 registers each). The chains are stitched by location, and placement lays
the output buffer out bit by bit, so the 72 gates' registers lie mixed: of
6,729 scan hops, 5,740 go from one clock net to another.

The worst hold path after global routing shows why such a hop is short at
all (``rqd_top_5_1_grt_hold.rpt``, FF)::

  clkbuf_0_clk_tap_south_gated_net/Y   249.4 (launch)   281.3 (capture)
  u_output_buffer/g_data[59].u_gate/u_icg/GCLK   297.6
  u_output_buffer/g_data[15].u_gate/u_icg/GCLK                  345.7
  g_data[59].entry[8]/CLK  366.3    g_data[15].entry[9]/CLK     432.4
  QN 29.8, hold11667 13.1 -> SI at 409.3
  clock uncertainty 8.0, clock reconvergence pessimism -31.9, library hold time 6.4
  slack -5.7

The launching and capturing registers part at the first buffer of the
gated tap, and from there each side has 115 to 150 ps of clock path, on
which the constraints' 5% derate (the specification's OCV, early on the
launch, late on the capture) counts against the hop: about 13 ps, on top of the 8 ps of hold
uncertainty, against a clock-to-output of 30 ps. Two registers of one gate
part much lower down, within the gate's own tree.

Arrivals at FF, read by sta on the same database with the clock wires
estimated as M5 as in the clock tree step: the 72 output-buffer gates'
registers have means from 332.6 to 354.4 ps (15 ps of spread at the gates'
clock pins, 12 ps in the trees below them), the row input's 16 gates 340.2
to 354.0 ps, and the free clock's registers 331.7 to 386.8 ps. Of the hops
without a buffer, most have a skew within 5 ps; hops whose capturing register
was 5 to 15 ps late carried two buffers on average, and about 900 of the
6,132 buffers paid for that skew.

Trial 1: clock gates balanced against each other
------------------------------------------------

A step in the clock tree script (after the strips' trees, before the taps
are balanced against the tiles) put a chain of BUFx2 cells ahead of each
early gate's clock pin, up to the latest gate of its tap, in three passes.
It ran on top-13's placed database, one thread, with the rest of the clock
tree step unchanged::

  Clock: gates pass 0, gates under south_gated from 332.8 to 354.7 ps at FF
  Clock: gates pass 0, gates under north_gated from 274.3 to 288.1 ps at FF
  Clock: gates balanced, gates under south_gated from 363.8 to 376.5 ps at FF
  Clock: gates balanced, gates under north_gated from 299.8 to 302.8 ps at FF
  [INFO RSZ-0046] Found 4062 endpoints with hold violations.   (top-13: 3837)
  [INFO RSZ-0032] Inserted 4819 hold buffers.                  (top-13: 4891)

The south gates' spread did not close below 12.7 ps, since each pass moved
the latest gates as well, and the cells lengthened the very clock paths
that the derate counts against. The hold repair took 72 fewer buffers. The
step was dropped and is not in the flow.

Trial 2: hold buffers graded by the miss
----------------------------------------

With HB1xp67 (0.058 um2, about 10 ps at FF) alone, a miss of 10 to 20 ps
takes a string of two or three. The repair was run again on top-13's
balanced tree (``4_1_cts_balanced.odb``, the clock tree step's database
before its repair, one thread): first with a larger buffer freed and the
margin lowered by a step, then with HB1xp67 to the margin itself. Setup was
repaired first, as in the flow, and every variant ended at hold -0.0 ps and
setup 0.0 ps (placement parasitics):

=========================================== ======= ===========
Steps                                       buffers area (um2)
=========================================== ======= ===========
HB1xp67 alone (top-13's clock tree step)    4,891   285.3
HB2xp67 to -8 ps, then HB1xp67              3,975   254.6
HB2xp67 to -10 ps, then HB1xp67             3,976   248.0
HB2xp67 to -13 ps, then HB1xp67             4,161   252.5
HB3xp67 to -20, HB2xp67 to -10, HB1xp67     3,825   241.1
=========================================== ======= ===========

The three steps took 15% less area than HB1xp67 alone. They are now
flow/rqd_top/repair_hold.tcl, used by the clock tree step and by the repair
at global routing (whose margin of 4 ps gives steps to -16, -6 and 4 ps).

Run top-14 (clock tree and global routing)
------------------------------------------

Top-14 is top-13 from its scan-stitched placement with the graded repair,
run at one thread beside top-13's detailed routing. The clock tree step
balanced exactly as top-13's, and its repair read::

  Hold: repair with HB3xp67_ASAP7_75t_L to -20 ps
  [INFO RSZ-0046] Found 209 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 266 hold buffers.
  Hold: repair with HB2xp67_ASAP7_75t_L to -10 ps
  [INFO RSZ-0046] Found 830 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 830 hold buffers.
  Hold: repair with HB1xp67_ASAP7_75t_L to 0 ps
  [INFO RSZ-0046] Found 2849 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2847 hold buffers.
  Summary: top cells 23994 4145.4 um2 (top-13: 24942, 4180.9 um2)
  Summary: setup WNS 10.9 ps (top-13: 10.8), hold worst -0.3 ps (top-13: -0.5)

Its global routing stage (54 minutes at one thread) repaired hold at the 4 ps
margin in the same three steps; the last stopped at the 3% buffer cap as in
top-13::

  Hold: repair with HB3xp67_ASAP7_75t_L to -16 ps      5 endpoints,    5 buffers
  Hold: repair with HB2xp67_ASAP7_75t_L to -6 ps     181 endpoints,  181 buffers
  Hold: repair with HB1xp67_ASAP7_75t_L to 4 ps     2481 endpoints, 1223 buffers (RSZ-0060)
  Hold: 54 endpoints under 0 ps after the repair at global route
  [INFO GRT-0096] Total overflow 0, usage 7.66% (top-13: 7.67%)
  Summary: setup WNS 3.6 ps (top-13: 2.6), hold worst -9.4 ps (top-13: -5.7 on 32 endpoints)

The worst hold endpoints are now three of the south return register's
data inputs (g_return[2].u_south, -9.4 to -5.8 ps) and output-buffer scan
hops (-8.3 ps and less). The cell share check on this database
(checks/cell_shares.sh)::

  FIGURE logic_area_um2 4253.4
  FIGURE hold_buffers 5348
  FIGURE hold_area_um2 334.5
  FIGURE hold_area_share_pct 7.86      (top-13: 8.36, 6,132 buffers, 357.6 um2)

Top-14 has not been routed: top-13's detailed routing held the other
fourteen cores. It is the next run of the top, from this global routing.

Run top-16: the top's chains in order of clock net
--------------------------------------------------

The buffers above are the price of the chains' order, not of the tree: a
hop between two registers of one clock gate shares all but the last levels
of clock path, and a hop between two gates does not. Top-16 is the first
run of the top built by make alone (``make signoff`` from the scan stage
on, the tile up to date), with a step after the stitch,
flow/rqd_top/scan_order.tcl: each chain keeps its flops, its ends and its
ports, and is ordered again by nearest neighbour from its input buffer,
a hop to another clock net counting 10 um longer (RQD_SCAN_NET_PENALTY,
about the spacing of one gate's flops inside a chain's slice). On top-13's
stitched database 10 um gave 2,059 hops between clock nets for 28.5 mm of
chain wire, 20 um 973 for 42.4 mm, and an order by whole clock nets 728
for 74.3 mm (12.9 mm as stitched); 10 um was taken for the least wire in
the congested south strip. Top-16's own log (``3_7_scan_order.log``)::

  Scan order: 6742 flops in 13 chains, 2187 clock net changes (5759 before),
  28055 um of chain wire (12962 before, Manhattan)

The clock tree step then repaired hold in the same three steps as top-14,
on the same tree::

  Hold: repair with HB3xp67_ASAP7_75t_L to -20 ps      89 endpoints,   90 buffers   (top-14: 266)
  Hold: repair with HB2xp67_ASAP7_75t_L to -10 ps     110 endpoints,  110 buffers   (top-14: 830)
  Hold: repair with HB1xp67_ASAP7_75t_L to 0 ps       932 endpoints,  932 buffers   (top-14: 2,847)
  Summary: top cells 21199 3959.8 um2 (top-14: 23994, 4145.4 um2), setup WNS 0.7 ps, hold worst -0.5 ps

Global routing repaired hold with the input ports' margins widened (22 ps
on the tiles' scan inputs and the passing bus, 30 ps on the top's own scan
inputs, 12 ps on the outputs, from top-15's flat timing) and the tiles'
scan inputs seen 25 ps longer for setup::

  Hold: repair with HB3xp67_ASAP7_75t_L to -16 ps     170 endpoints,  171 buffers
  Hold: repair with HB2xp67_ASAP7_75t_L to -6 ps      388 endpoints,  388 buffers
  Hold: repair with HB1xp67_ASAP7_75t_L to 4 ps      1249 endpoints, 1150 buffers (RSZ-0060)
  Hold: 0 endpoints under 0 ps after the repair at global route
  [INFO GRT-0096] Total overflow 0, usage 8.06% (top-13: 7.67%), 461.5 mm (top-13: 442.8 mm)
  Summary: top cells 22976 4091.9 um2, setup WNS -2.4 ps (1 endpoint), hold worst +1.1 ps

The last step stopped at its cap again, so some port paths stand short of
their margins here; the hold ECO after routing takes them up. The cell share
check on the global-routing database (checks/cell_shares.sh)::

  FIGURE hold_buffers 2840
  FIGURE hold_area_um2 180.5
  FIGURE hold_area_share_pct 4.41      (top-14: 7.86, top-13: 8.36)
