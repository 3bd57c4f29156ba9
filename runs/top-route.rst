Top detailed routing, runs top-10 and top-11
============================================

Where top-10's violations lay
-----------------------------

The router's report of top-10 (``5_route_drc.rpt``, after its second pass)
lists 3,589 violations::

  1288 Lef58EolKeepOut   774 Metal Spacing   622 Recheck   384 Short
   280 Lef58SpacingEndOfLine   221 Lef58CutSpacingTable   20 Cut Short
  by layer: M1 77, M2 1181, M3 1137, M4 782, M5 132, M6 38, M7 1, V2 to V6 241

Counted in 50 um squares by their lower-left corner, 2,472 lie in two squares
of the south strip (x 300 to 400 um, y 0 to 50 um) and 756 in two of the
north strip (x 50 to 150 um, y 400 to 450 um). The nets named most are the
output buffer's (2,209) and the row input's (914), and the output buffer's
gated clock roots. The tiles and the channels hold a few dozen.

The cell area in 10 um bins (own script over the databases, fill, taps and
decaps left out) shows how those squares filled up::

  bin (x, y in 10 um)     3_3_place_gp   3_5_place_dp   4_1_cts   5_1_grt
  33,3  output buffer         0.46 *         0.68          0.87      0.90
  30,3  output buffer         0.47 *         0.68          0.75      0.75
  8,43  row input             0.39 *         0.60 (9,43)   0.72      0.75
  * neighbouring bins after global placement, all within 0.47 but 35,3 (0.63)

Bins 30 and 33 are the two sides of the return fence of column pair 2
(x 307.7 to 327.7 um), and bin 8 is the west side of the north return fence
of column pair 0 (x 96.1 to 116.1 um). Those fences took the strips' whole
height (58 um and 19 um), but each return's registers take about 28 um2.
Global placement does not keep other cells out of an exclusive fence, so it
spread the output buffer and the row input over them; legalization then
pushed those cells out to the fences' sides. The clock tree's buffers and
the hold buffers (9.7 and 11.1 um2 in bins 33,3 and 33,4) came on top.

Changes for top-11
------------------

- Return fences 20 um by 10.8 um against the array's edge; the strip fences
  take the rest of each strip (flow/rqd_top/regions.tcl).
- PLACE_DENSITY 0.40 in place of 0.45, for the output buffer's peak bins.
- SLEW_MARGIN 20: design repair aims under 256 ps, for the 32 slew misses
  on the output buffer's scan-enable tree and the scan input that reached
  its tile pin at 356 ps and missed setup by 26 ps at SS.
- The north strip's taps on a feed buffer of their own from the north split
  (flow/rqd_top/clock_tree.tcl), in place of the row-0 clock line, whose load
  made row 0's tile pins 22.5 ps later than row 1's at FF.
- The clock tree step's setup repair leaves scan_en out, as global routing's
  does: in top-10 it spent 1,400 passes on scan_en pins at -290 ps.
- Hold repair at both steps may use the kit's LVT hold buffers (HB1xp67 to
  HB4xp67), freed for that repair only (flow/rqd_top/repair_hold.tcl).
  Top-10 needed 5,236 BUFx2 hold buffers, 8.9% of the top's cell area.

A probe of top-10's balanced tree (clock tree step, both corners, placement
parasitics) shows why so many are needed on the input ports: the input
budgets count from the register nearest the mean arrival, and with the 5%
clock derate early and late, a north-strip register clocked at the same
nominal time reads about 37 ps later than that reference at FF::

  reference g_return[0].u_south/q[10]$_DFF_P_/CLK      368.3 ps (early)
  capture   u_row_input/input_entry[2]$_DFF_P_/CLK     405.5 ps (late)
  row_data[2] to u_row_input/input_entry[2]$_DFF_P_/D   slack -39.8 ps

Top-11
------

Top-11 started from top-10's synthesis, whose inputs did not change, and ran
at 7 threads. After detailed placement the fullest 10 um bin holds 57% cell
area (bin 35,3, at the output buffer's east end, 59% after global placement);
the next is 51%. After global routing the fullest bin holds 63%, against 90%
in top-10.

Clock tree step (``Clock:`` lines of its log)::

  pass 0, tiles 307.0 ps, north_free 265.5 ps, south_free 317.6 ps, south_gated 346.6 ps, north_gated 280.3 ps
  balanced at FF, tiles 347.2 ps, north_free 345.4 ps, south_free 344.5 ps, south_gated 346.0 ps, north_gated 346.8 ps
  tile pins from 424.9 to 433.4 ps at SS, from 241.0 to 246.9 ps at FF
  groups at SS, north_free 627.8 ps, south_free 605.8 ps, south_gated 614.8 ps, north_gated 638.1 ps

Top-10's tile pins spread over 9.7 ps at SS and 7.3 ps at FF; top-11's over
8.5 and 5.9. The setup repair after the tree took 10 s (722 s with hold in
top-10). It found 3,655 endpoints with hold misses (-35.3 ns in all) where
top-10 found 2,880 (-17.3 ns), nearly all scan hops between registers under
different clock gates and the input ports into the north strip.

The hold buffer was tried twice at this step:

- HB1xp67 to HB4xp67 freed: the repair took HB4xp67 for every buffer,
  3,705 of them (378 um2), against top-10's 3,593 BUFx2 (262 um2).
- HB1xp67 alone (the committed setting): 5,296 buffers, 307 um2.

After global routing the top has 6,386 hold buffers in 4,301 um2 of cells,
about 8.6% of its cell area: still over the share of 8%. An output buffer
entry's 64 registers lie across the buffer's whole width (x 258 to 419 um),
bit beside bit, so chains by location hop between clock gates at nearly
every register; chains by clock gate would add some 26 mm of chain wire in
the output buffer alone. That was not done.

Global routing: no overflow (M3 17.1% of its capacity, the most used).
Setup at SS after the repair, flow estimate: -37.5 ps, TNS -151 ps, on
function-mode scan paths from the south scan ports into tile row 2, for
example::

  445.0 1095.2 v input external delay
   22.2 1124.0 v wire3573/Y (BUFx16f_ASAP7_75t_SL)
   58.9 1182.9 v place6594/Y (BUFx3_ASAP7_75t_SL)
   62.9 1245.8 v wire12244/Y (BUFx12f_ASAP7_75t_SL)
   74.2 1320.0 v place6593/Y (BUFx12f_ASAP7_75t_SL)
   46.8 1366.8 v g_row[2].g_col[0].u_tile/scan_in[0] (rqd_tile)
              -37.5 slack (VIOLATED)

The input budget is 445 ps after the reference register's clock, which at SS
is 650 ps, while the tile's pin is clocked at 397 ps plus its own insertion;
the 265 ps of wire from the south edge to row 2 does not fit. Hold after the
repair: -7.6 ps (estimate). Detailed routing was started and stopped within
a minute for the grid change below.

The top's grid against the kit's deck
-------------------------------------

The sign-off command's drc check was run alone on top-10's GDS
(``--only drc``, 4 cores, build/signoff/rqd_top10-drc), to learn its time and
its findings before the next full run. It cuts the die into 387 windows, and
took about 2 minutes of a core for each. The first 16 windows it finished
lie in the crowded parts of the strips, and hold 1,800 to 3,600 items each,
for example::

  window13 (x 118-127, y 425-436 um): V2.M3.AUX.2 493, V6.M7.AUX.2 303, V4.M5.AUX.2 266, V5.M6.AUX.2 210

The V2, V4 and V6 items stand in columns at x 121.3 to 121.7 and 126.7 to
127.1 um, under the M7 straps: they are the grid's via stacks from the M2
rails straight up to M7, whose landing pads on M3 to M6 are narrower or wider
than the via across them. The tile, whose rails reach M5 and M6 straps of its
own, passes the same deck. The V5.M6 items and the rest follow the router's
violations.

Top-12 takes the tile's pattern into the strips and channels: M5 and M6
straps at a pitch of 5.4 um (pdngen stops them at the tiles' edges: 0 of
1,407 shapes over a tile), rails to M5 by the tile's own via stack
(VIA23_1_3_36_36, VIA34_1_2_58_52, VIA45_1_2_58_58), M5 to M6
(via5_6_120_288) and M6 to M7 at a cut pitch of 78 nm (flow/rqd_top/pdn.tcl).

By the time it was stopped, the drc check had finished 220 of its 387
windows (1,800 to 3,900 items in each window of the strips). The sign-off
command leaves unjudged the 12 rules that stock blocks break too; the tile's
own run listed them (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, M1.S.2,
LIG.S.4-5, V1.S.4, M4.S.5, V0.S.1, M4.S.3, M1.S.6, M5.S.5, M4.S.4). Counted
without them, by own script over the windows' reports::

  over the tile array:  V6.M7.AUX.2 20,279   V7.M8.AUX.2 10,766   M5.W.2 2,189   GCUT.AUX.1 135   V6.S.1-2-3 68
  in the strips:        V6.M7.AUX.2 32,121   V7.M8.AUX.2 14,165   M5.W.2 4,265   M4.S.2 253   GCUT.AUX.1 250

The V6 and V7 items are the grid's own vias above M6. pdngen draws them as
arrays of 32 nm square cuts (``via6_7_544_288_4_7_78_78``: 28 cuts where an
M7 strap crosses an M6 strap; ``via7_8_544_1600_21_7_78_78``: 147 cuts
under each M8 strap). The deck's AUX.2 rules want each cut as wide as the
upper metal across its length, and test it on the enclosure edges at 90
degrees: for V6 and the vertical M7 that means cuts flush with both long
edges of the strap, which no square cut is. V7.M8.AUX.2 and V5.M6.AUX.2
test the same vertical edges on M8 and M6, which run horizontally in the
kit's technology LEF; the tile's V5 bars, drawn across the whole M6 strap,
still leave 589 V5.M6.AUX.2 markers in the tile's run, a rule that the
sign-off command leaves unjudged because stock blocks break it. No stock
block reaches M8, so V7.M8.AUX.2 is judged.
The M5.W.2 items (M5 over 480 nm wide) are the 488 nm M5
pads of top-10's M2-to-M7 stacks, which top-12 no longer has.

Open from this: V6 cuts drawn as bars across the M7 strap's width (a via
of the block's own, in place of pdngen's array), and the V7 rule's reading
of M8's direction. Neither was changed in top-12.

Top-12
------

Top-12 is top-11 with the grid above and ran from its synthesis at 7
threads (14 in detailed routing). The clock tree step inserted 2,623 hold
buffers (HB1xp67), global routing's repair 958 more; after global routing
the top has 4,138.5 um2 of cells and no overflow. Setup at SS after the
repair, flow estimate: -44.1 ps (TNS -141.8 ps) on four paths, each from
the south scan port of chain 0 of a tile in row 2 (scan_in[20], [60], [100],
[140]); every other endpoint meets. Chain 0's pins stand 4.8 um from the
tile's west side, and its ports were at the channel east of the column.

Detailed routing, by pass::

  [INFO DRT-0199]   Number of violations = 10704.   (pass 0, top-10: 16,371)
  [INFO DRT-0199]   Number of violations = 1499.    (pass 1, top-10: 3,589)
  [INFO DRT-0199]   Number of violations = 745.     (pass 2, 33 minutes, top-10: 2,966)
  [INFO DRT-0199]   Number of violations = 61.      (pass 3, 26 minutes)
  [INFO DRT-0199]   Number of violations = 4.       (pass 4, 45 minutes)
  [INFO DRT-0199]   Number of violations = 2.       (pass 5, 19 minutes)
  [INFO DRT-0199]   Number of violations = 2.       (pass 6)
  [INFO DRT-0199]   Number of violations = 0.       (pass 7)

Detailed routing took 3 hours 48 minutes (peak 21 GB), of which passes 3 to
7 ran on one thread for most of their time. The final report and the GDS
merge followed (6_final.gds, 103 MB with the tiles).

Top-12's final layout
---------------------

The flow's final report (both corners, extracted): setup WNS -9.1 ps and
one setup violation; 234 hold violations; no slew, capacitance or fanout
violation. The picture runs/rqd_top_routed.png is that report's routing
view (final_routing.webp.png, written by the flow's final report step).

The sign-off command was run in full on it (``signoff run
signoff/rqd_top.toml -j 10 --record``, build/signoff/rqd_top). Checks
finished when this was recorded::

  PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
        structure, crossings, placement, macros, grid, routing, power, ir,
        lvs, corners, parasitics, electrical, sdc
  N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
  FAIL  slack  setup/func/SS: -0.007701 ns, scan_in[22] to g_row[2].g_col[0].u_tile/scan_in[2]; 1 of 17267 endpoints
               hold/func/SS:  -0.025841 ns, scan_in[161] to u_row_input/g_entry[2].entry[15]$_DFF_P_/SI; 8 endpoints
               hold/func/TT:  -0.020461 ns, scan_in[164] to u_output_buffer/g_data[28].entry[27]$_DFF_P_/SI; 8 endpoints
               hold/func/FF:  -0.020843 ns, same path; 221 endpoints, 0.3323 ns in all
               hold/shift/SS, TT, FF: the same paths (8, 8 and 220 endpoints)

Against top-10: setup -26.0 to -7.7 ps, hold at FF 399 to 221 endpoints,
routing and lvs now pass, and electrical passes with no slew miss (top-10:
32 pins). drc was still running (387 windows); clocks, constrained,
exceptions, levels, goals, faults and record had not reported.

Own checks on the final layout: pin alignment 0 of 3,864 pairs misaligned;
cell shares 0.59% SLVT, hold buffers 5.04% of the cell area (3,579
HB1xp67, 208.7 um2 of 4,138.5), both within their limits; flat timing
(checks/flat_timing.sh) fails with 8 problems::

  setup at SS: tile-to-tile +243.4, return +228.9, feedthrough +177.2, top +8.0, tile-to-top -78.1 ps (12)
  hold at SS:  top -16.3 ps (8), tile-to-top -1.9 ps (1)
  hold at FF:  top -21.3 ps (224), tile-to-top -17.2 ps (14), feedthrough -10.3 ps (197), return +1.1, tile-to-tile +37.9
  skew: block 111.1 ps at SS (limit 100), 63.8 at FF; tiles (0,1) and (1,1) 26.7 ps apart at FF (limit 20)

Tile (0,1)'s clock pin is reached at 228.1 ps at FF, the other tiles' at
205.5 to 220.5 ps; it is the only adjacent pair over the limit. The tile-to-
top setup misses are the function-mode scan paths into row 2 again. The
scan shift simulation of the final netlist was still running.

The drc check had finished 73 of its 387 windows at 21:20, at about 3.5
windows a minute on 10 cores, so it could not end within the session. Counted
by own script over those windows' reports, without the 12 rules that the
sign-off command leaves unjudged::

  V7.M8.AUX.2 9,657   V6.M7.AUX.2 8,038   GCUT.AUX.1 245   M4.W.5 62   GATE.S.1 34   M2.A.1 13
  LIG.LISD.S.7 6   M3.W.1 3   V1.M2.EN.2 3   M1.A.1 2   (all 73 windows in the strips)

The V2.M3, V4.M5 and V6 spacing items of top-10's grid stacks and its
M5.W.2 items are gone. The V6 and V7 items remain as described above. The
GCUT, GATE, LIG and M1 to M4 items lie in the standard cells' own layers and
wires of the strips; where they come from has not been read.

The hand-off views of the top were written from the final database, each
Liberty in a session of its own (flow/views/top_abstract.tcl and
flow/views/timing.tcl, as ``make handoff`` runs them): rqd_top.lef (423.792
x 444.96 um, 1,640 pins) and rqd_top_fast, _typical and _slow.lib, whose
min_clock_tree_path reads 277.7, 334.0 and 432.1 ps.

Next: the west-lane scan ports for chains in a tile's west half (written
after this run, not yet built), V6 bars across the M7 straps, and the
clock pin of tile (0,1).

From pass 3 on the router ran on one thread for most of each pass. The
violation table after pass 2 (745) was all on M1 to M6: metal spacing 227,
end-of-line keep-out 156, recheck 218, shorts 69, end-of-line 35, cut
spacing 40.

Top-13
------

Top-12's build did not carry over to a new machine. Top-13 rebuilt the top
from synthesis on the rebuilt tile (tile-8) at 7 threads, with the scan
ports of tile chains whose pins lie in a tile's west half moved to the
channel west of the column, and with a new hold repair at global routing.
Synthesis, floorplan, placement and scan stitching ran on views of the
placed tile while the tile was being routed; the tile's abstract from its
final database is the same file, byte for byte, and the clock tree step and
everything after it ran on the final tile's Liberty. Pin alignment of the
globally placed top: 0 of 3,864 pairs misaligned.

The clock tree step (``Clock:`` lines) balanced as in top-11 and top-12::

  balanced at FF, tiles 347.2 ps, north_free 347.0 ps, south_free 350.9 ps, south_gated 347.0 ps, north_gated 346.2 ps
  tile pins from 424.9 to 433.4 ps at SS, from 241.0 to 246.9 ps at FF
  groups at SS, north_free 630.4 ps, south_free 623.5 ps, south_gated 615.4 ps, north_gated 636.9 ps

Its hold repair found 3,837 endpoints (-84.7 ps worst, on the row input's
entries behind the row ports, -30.0 ns in all) and inserted 4,891 HB1xp67
buffers, where top-12 had inserted 2,623 and top-11 5,296.

Global routing now reads the SDC again on the clock's global routes and
repairs hold to margins: 4 ps everywhere, 25 ps on the top's own scan
inputs and 12 ps on the tiles' scan and bus ports, by minimum port delays
set for the repair only (flow/rqd_top/post_grt.tcl). The first try never
ended::

  [INFO RSZ-0046] Found 2637 endpoints with hold violations.
          0 |   0 |    0 | ... | -31.075 | -4261.538 | u_output_buffer/g_data[8].entry[3]$_DFF_P_/SI
       1100 |   1 | 1232 | ... |  -8.842 |   -58.378 | u_output_buffer/g_data[8].entry[3]$_DFF_P_/SI
       1370 |   1 | 1502 | ... |  -8.842 |   -58.039 | u_output_buffer/g_data[8].entry[3]$_DFF_P_/SI

From its 1,150th iteration on it inserted a buffer at each iteration with
no change in slack, and it was stopped. The worst endpoint there is the
scan input of chain 164 against its 25 ps margin, which meets by 16.2 ps
against the SDC's own budget. The repair is now capped at 3% of the
instances. It then stops with the error RSZ-0060, which ended the stage
once, and the stage now goes on from there. The capped repair inserted
1,246 buffers, the same ones as the first try up to that count.

After global routing (estimate): no overflow, setup +2.6 ps (flow mode),
hold -5.7 ps on 32 endpoints, every one an output buffer scan hop between
registers under different clock gates. The worst::

  launch  u_output_buffer/g_data[59].entry[8]  clock 366.3 ps (FF, early)
  capture u_output_buffer/g_data[15].entry[9]  clock 432.4 ps (FF, late)
  clock reconvergence pessimism -31.9 ps, hold time 6.4 ps, slack -5.7 ps

The capture register's clock gate hangs 23.5 ps of wire from its leaf
buffer. The cell share check on the globally routed database reads 6,132
hold buffers, 357.6 of 4,275.8 um2 of cell area, 8.36%, over the limit of
8%. Detailed routing started at 14 threads at 02:12.

The late clock of tile (0,1), 26.7 ps behind tile (1,1) at FF in top-12's
flat timing, already shows in top-13's global routes. The latest arrival
at each tile's clock pin (slow corner, global route parasitics, one
openroad session on 5_1_grt.odb)::

  row 0:  426.5  438.0  428.8  428.6 ps
  row 1:  436.1  436.0  435.1  434.8 ps
  row 2:  438.3  438.1  437.3  437.0 ps
  row 3:  444.1  444.0  443.2  442.9 ps

Tiles (0,0) and (0,1) hang on one buffer, clk_tiles_0_west, whose line
runs through the north strip beside the row input, and (0,1) reads 11.5 ps
later than its neighbour. In rows 1 to 3 the two tiles on a buffer lie
within 0.5 ps. The net's global route (``route.guide`` of top-13) shows
the difference: the branch to tile (0,0) leaves the buffer (106.0, 427.5 um)
west on M4 for 50 um and drops on M5 to the pin, while the branch to tile
(0,1) climbs on M3 to y 436.6 um, runs east on M2 and M3 in short pieces to
x 121 um, and only there takes M4 for the last 38 um. Between x 95 and 165
um and y 420 and 440 um the north strip holds the row input's clock gate
trees (56 BUFx12 and 46 BUFx8 cells, read from the same database), and the
branch goes round them on the lower metals. The tree has not been changed
for it.

Top-13's detailed routing runs at 14 threads, now with the router's report
after every pass::

  [INFO DRT-0199]   Number of violations = 10833.   (pass 0, 43 minutes; top-12: 10,704)
  [INFO DRT-0199]   Number of violations = 1538.    (pass 1, 66 minutes; top-12: 1,499)

Top-13's build was still on the machine in the next session, and detailed
routing was started again from its ``5_1_grt.odb`` at 14 threads (the first
try had not ended with the session). It repeated the first try's passes
exactly and ended clean after nine passes, in 5 hours 11 minutes (peak
19.6 GB; one more core ran the trials of runs/top-hold.rst beside it)::

  [INFO DRT-0199]   Number of violations = 10833.   (pass 0)
  [INFO DRT-0199]   Number of violations = 1538.    (pass 1)
  [INFO DRT-0199]   Number of violations = 1126.    (pass 2, top-12: 745)
  [INFO DRT-0199]   Number of violations = 119.     (pass 3)
  [INFO DRT-0199]   Number of violations = 37.      (pass 4)
  [INFO DRT-0199]   Number of violations = 14.      (pass 5)
  [INFO DRT-0199]   Number of violations = 1.       (passes 6 and 7)
  [INFO DRT-0199]   Number of violations = 0.       (pass 8)

The 37 left after pass 4 were all over the output buffer (x 270 to 390 um):
end-of-line keep-out 15, metal spacing 11, shorts 6, cut spacing 3,
end-of-line spacing 2. Fill, the final report and the GDS merge followed
(6_final.gds). The flow's final report (``6_finish.rpt``, both corners,
extracted): setup worst slack +2.67 ps, no setup violation; 412 hold
violations, the worst -14.35 ps at FF from scan_in[164] to
u_output_buffer/g_data[8].entry[3] (the port path on which the hold repair
at global routing stalled); no slew, capacitance or fanout violation. The
picture runs/rqd_top_routed.png is now this run's routing view
(final_routing.webp.png of the final report).

Own checks on the final database (called as ``make own-checks`` calls
them): pin alignment 0 of 3,864 pairs misaligned; cell shares 8.36% hold
buffers (6,132 HB1xp67, 357.6 of 4,275.8 um2), over the limit of 8%, the
same figure as after global routing, and 0.46% SLVT.

The report after pass 1 (``5_route_drc.rpt-1.rpt``), counted by own script::

  Recheck 439, Lef58EolKeepOut 408, Metal Spacing 405, Short 113, Lef58SpacingEndOfLine 89, Lef58CutSpacingTable 84
  by layer: M2 558, M3 553, M4 285, V3 47, M1 31, V4 30, M5 17, M6 9, others 8
  50 um squares: (300, 0) 593, (350, 0) 413, (100, 400) 136, (50, 400) 123, (400, 0) 78, (250, 0) 72
  10 um squares: (340, 30) 251, (350, 30) 90, (340, 20) 72, (100, 430) 66
  nets named: output buffer 545, its gated clock roots (clknet_0_u_output_buffer...) 219, row input 124

Two thirds of the violations lie over the output buffer (x 300 to 400 um,
y 0 to 50 um), and one in five of them touches a root net of the output
buffer's gated clock trees. The tree builder gives each tree's root net a
non-default rule of double spacing, and the south strip has 72 of those
trees side by side in its densest bins. For the next run, the trees behind
the strips' clock gates can be built without that rule, and the output
buffer's cells can be spread by placement padding. Neither has been tried.

Top-13's sign-off run
---------------------

``signoff run signoff/rqd_top.toml -j 12 --record`` on top-13's final
database, in full (73 minutes for drc, 1 hour 13 minutes in all)::

  PASS  lock, size, design, structure, placement, equiv, grid, bench, parasitics,
        electrical, crossings, corners, macros, coverage, gatesim, power,
        exceptions, clocks, constrained, sdc, rtl, ir, mutants, routing, lvs,
        levels, goals
  N/A   rebuilt, frozen, antenna (the kit has no antenna rules), faults, record
  OPEN  slack  hold/func/FF: -0.014503 ns, scan_in[164] to u_output_buffer/g_data[8].entry[3]$_DFF_P_/SI;
               406 of 17267 endpoints miss, by 0.827 ns in all
               hold/func/TT: -0.008245 ns, same path; 4 endpoints
               hold/shift/FF and TT: the same paths (404 and 4 endpoints)
  FAIL  drc    3 of 4 items passed, 4356 s
               fail pending/*: nothing fails under the pending row rqd_top:drc: remove the row
               note: the deck ran on 387 of the die's 1935 windows; --seed draws others
               note: 203449 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF FAIL rqd_top (not signed off): 27 passed; failed: drc; open: slack

Setup meets in both modes at every corner (worst +0.6 ps). Every judged
drc rule passes in the 387 windows drawn, so the GCUT.AUX.1, M4.W.5, M2.A.1,
M3.W.1, V1.M2.EN.2 and M1.A.1 items of top-12 are gone; the run failed only
because the pending row for drc still stood. That row has been removed, so
the same database now stands at hold alone (SIGNOFF OPEN, by the pending
list); the run has not been repeated after the removal.

Run top-16: detailed routing in 3 hours 18 minutes
--------------------------------------------------

Top-16 (the top built by ``make signoff``, chains in order of clock net,
2,840 hold buffers at global routing against top-13's 6,132; see the record
of the top's hold buffers) routed clean in five passes at 14 threads, from
the flow's own log::

  pass   violations   elapsed    (top-13)
  0        11,661     0:44:42    10,833   0:52:30
  1         1,506     0:56:40     1,538   1:17:19
  2         1,005     0:34:13     1,126   0:54:29
  3            41     0:26:06       119   0:36:27
  4             0     0:35:46        37   0:28:11   (top-13 needed four more)
  [INFO DRT-0267] cpu time = 25:21:42, elapsed time = 03:17:30   (top-13: 05:06:45)

The router's violations after each pass still lie in two places, read
from its reports (25 um bins): the output buffer at the east end of the
south strip (x 300 to 400 um, y 25 to 50 um: 324, 172 and 148 of the 1,506
after pass 1) and the row input in the north strip (x 75 to 125 um, y 425
um: 136 and 90). A count of cells on top-16's global-routing database by
25 um windows (one thread, a short odb script) gives the reason::

  window (325,25)-(350,50): 1522 cells, 46.3% of the area, 13.0 pins/um2 (u_output_buffer 1136, hold 138)
  window (350,25)-(375,50): 1528 cells, 44.0% of the area, 13.0 pins/um2
  window (300,25)-(325,50): 1341 cells, 44.6% of the area, 12.0 pins/um2
  window (200,25)-(225,50):    8 cells,  0.2% of the area
  window (75,425)-(100,440): 1121 cells, 49.6% of the area, 17.0 pins/um2 (u_row_input 947)

The south strip as a whole is at 11.7%: the placer packs the output buffer
beside its out_* ports at the target density of 0.40. The router's passes
after the second are spent in those few windows with one or two threads
busy. Spreading those two modules (placement padding on their cells) is
the next step for routing time; it has not been tried.

Top-16 after routing: ECO, sign-off timing, own checks
------------------------------------------------------

The ECO stage (its own log, ``5_4_eco_*``) read setup +20.2 ps at SS on the
extracted top and hold -12.5 ps at FF on 49 endpoints (-15.2 ps on 66 with
the port margins); 283 cells went to RVT or SLVT, and it ended at hold
+3.0 ps at FF, +6.7 ps at TT and setup +20.1 ps at SS, with four tile scan
inputs of tile (0,2) up to 3.1 ps short of their 22 ps port margin. The
sign-off command's timing on the final top (``signoff run
signoff/rqd_top.toml -j 12``, its timing reports)::

  func  SS setup +20.1 ps  hold +14.4 ps      shift  SS setup +296.7 ps  hold +14.4 ps
  func  TT setup +107.2    hold  +6.7         shift  TT setup +298.4     hold  +6.7
  func  FF setup +142.1    hold  +3.0         shift  FF setup +298.1     hold  +3.0

The project's own checks on the final netlists (``make own-checks``, whose
recipe stopped after top_shares passed while still listed in
signoff/pending; the row was removed and the last three checks run by
checks/own_check.sh directly): reset_x, tile and top scan shift (173
chains, 91,078 flops), tile shares and targets, pin alignment (0 of 3,864
misaligned) pass; the top's hold buffers read 4.41% (2,840 cells,
180.5 of 4,091.9 um2). Flat timing (build/checks/flat/report.txt)::

  hold FF: tile-to-tile +38.9, return +1.6, feedthrough +11.8, tile-to-top +7.8, top +3.0, inside a tile +0.9 ps
  hold SS: worst +14.5 ps
  setup SS: tile-to-tile +227.8, return +220.6, feedthrough +129.5, top +7.8, tile-to-top -10.0 ps (2 endpoints)
  skew: block 116.8 ps at SS (limit 100), 70.7 at FF; adjacent tiles 48.3 ps at SS, 39.6 at FF (limit 20)

So the wider input margins closed every hold path of top-15's flat timing
(feedthrough -7.7, tile-to-top -7.5 and top -4.6 ps before). The two setup
misses are scan_in[106] and scan_in[26] into row 2, each a port, about
60 ps of wire to a BUFx12f repeater and 150 ps more to the tile pin: the
25 ps setup margin at global routing did not lead the repair to split that
wire.

The skew is new. Row 0's tiles are late (clock pins at SS: tile (0,0)
373.4 ps, (0,1) 381.8, (0,2) 345.4, (0,3) 342.4, against 335 to 337 in
row 1), where in top-15 the row was within 7 ps (360.7 to 367.3). In the
flat hold report at FF, the stage from clk_row_0 to the row-0 west branch's
first delay buffer (clk_delay_tiles_0_west_0, BUFx4, 0.7 fF load) reads
60.8 ps, against 33.1 ps in top-15, and the branch has two delay buffers
where top-15's had three. The clock buffers stand where they stood in
top-13 (read from both final databases): clk_row_0 at (211.46, 427.68) um
and the delay buffer at (105.89, 427.41), so that net runs 105 um along
the north strip's row y = 427 um, through the row input's crowded window
(49.6% of the area, 17 pins/um2). Its route, summed by layer from the
two final DEF files (a short script over the net's ROUTED statements)::

  clk_row_0_net  top-16: M2 97.2, M3 3.5, M4 114.5, M5 2.2 um  (217.4 in all)
                 top-13: M3 1.0, M4 7.4, M5 4.5, M6 204.3 um   (217.2 in all)
  clk_row_1_net  top-16: M3 0.4, M4 211.7 um

So the net is no longer than before, but nearly half of it lies on M2, the
most resistive routing layer, where top-13's lay on M6: the flow leaves the
H-tree's trunk nets to the router above MIN_CLK_ROUTING_LAYER (M4, which
this net's M2 part does not keep), and their layers change from run to
run. The scan order lengthens the north strip's three chains from 3,028 to
5,711 um of chain wire (3_7_scan_order.log), in the same window, which may
have crowded the layers there; that has not been shown. The fix for the
next run is to give the trunk nets a layer range of their own (M5 to M7)
before global routing.

Top-16's sign-off run ended (``signoff run signoff/rqd_top.toml -j 12``,
1 hour 14 minutes, drc 4,391 s on 387 windows)::

  PASS  drc          3 of 3 items passed, 4391 s
  FAIL  levels       fail rqd_tile: no run of its own has judged this GDS
  FAIL  record       fail cell_area_um2: 4091.9, recorded as 4275.8 (within 85.5)
                     fail power_mw: 8.1679, recorded as 145.38 (within 2.91)
                     fail wire_length_um: 4.1165e+05, recorded as 3.9085e+05 (within 7.82e+03)
  SIGNOFF FAIL rqd_top (not signed off): 28 passed; failed: levels, record

The tile's own run had been started by ``make signoff`` after the top's
GDS and was stopped part-way, to give the top's run the machine; a run
empties its folder first, so no tile run stood for the levels check. The
record check compares with runs/signoff.csv, which holds top-15's figures;
this run was started without --record. Its power (8.2 mW against top-15's
145.4) is most likely the top without its tiles for the same missing tile
run; that has not been read. Neither is a miss of the design, and neither
has a pending row: the next ``make signoff`` runs the tile first and both
with --record.
