Runs
====

One row for every flow run that reached a stage, at 8 threads for the tile
(14 in tile-9's detailed routing),
4 for the top up to top-6, 8 for top-7 and top-8, and 7 for top-9 on (14 in
detailed routing). WNS and TNS are setup at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 27 ps of setup uncertainty. Before the clock tree the
clock is ideal and parasitics are estimated from placement. Hold is the worst
hold slack at the fast corner. For the top, WNS and TNS are in function mode
with the tile's Liberty written from the placed tile (runs top-1 to top-5) or
from the routed tile (top-6 on), and before routing they are estimates from
placement parasitics, read in a session of one corner (flow/rqd_top/timing.tcl).
Area is the top's own cells without the tiles. Area counts cells and taps. DRC is the router's
count, and a dash means the run stopped before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GP overflow
     - DRC
     - Area (um2)
     - Utilization
     - Record
   * - tile-1
     - rqd_tile
     - before 146558e
     - detailed placement
     - -8.5
     - -315
     - -0.6
     - 0.098
     - \-
     - 4,481
     - 57.2%
     - tile-placement.rst
   * - tile-2
     - rqd_tile
     - before 146558e
     - detailed placement
     - +2.0
     - 0
     - -0.6
     - 0.099
     - \-
     - 4,561
     - 57.0%
     - tile-placement.rst
   * - tile-3
     - rqd_tile
     - 146558e
     - detailed placement
     - +22.8
     - 0
     - -0.5
     - 0.098
     - \-
     - 4,415
     - 57.4%
     - tile-placement.rst
   * - tile-4
     - rqd_tile
     - 146558e
     - detailed placement
     - -84.3
     - -4,122
     - -0.6
     - 0.099
     - \-
     - 4,416
     - 57.4%
     - tile-placement.rst
   * - tile-5
     - rqd_tile
     - 146558e
     - detailed placement
     - +111.2
     - 0
     - -0.5
     - 0.099
     - \-
     - 4,408
     - 57.3%
     - tile-placement.rst
   * - tile-6
     - rqd_tile
     - 146558e
     - routed, GDS, ECO 7_eco
     - +64.0
     - 0
     - +1.9
     - 0 (global route)
     - 0
     - 4,941
     - 64.2%
     - tile-route.rst
   * - tile-7
     - rqd_tile
     - 146558e
     - routed, GDS (hold ECO tried and dropped)
     - +64.0
     - 0
     - +1.8
     - 0 (global route)
     - 0
     - 4,910
     - 64.2%
     - tile-eco.rst
   * - tile-8
     - rqd_tile
     - 146558e
     - GDS; the tile-7 inputs rebuilt by make on a new machine, same figures
     - +64.0
     - 0
     - +1.8
     - 0 (global route)
     - 0
     - 4,941
     - 64.2%
     - tile-route.rst
   * - top-1
     - rqd_top
     - 146558e
     - detailed placement
     - not measured
     - \-
     - -480.2
     - 0.0999
     - \-
     - 3,870
     - \-
     - top-placement.rst
   * - top-2
     - rqd_top
     - 146558e
     - detailed placement
     - +6.5
     - 0
     - +0.2
     - 0.0994
     - \-
     - 3,869
     - 26.7% (south strip)
     - top-placement.rst
   * - top-3
     - rqd_top
     - 146558e
     - detailed placement
     - +6.5
     - 0
     - +0.2
     - 0.0994
     - \-
     - 3,869
     - 26.7% (south strip)
     - top-placement.rst
   * - top-4
     - rqd_top
     - 9e078ef
     - detailed placement
     - -28.0
     - -28.0
     - -0.2
     - 0.0994
     - \-
     - 3,874
     - 26.7% (south strip)
     - top-placement.rst

   * - top-5
     - rqd_top
     - 9015061
     - detailed placement
     - +6.8
     - 0
     - +0.4
     - 0.0994
     - \-
     - 3,874
     - 26.7% (south strip)
     - top-placement.rst

   * - top-6
     - rqd_top
     - 9015061
     - clock tree and repair; global routing stopped (DRT-0073, then congestion)
     - -76.3
     - -2,544
     - -67.6
     - \-
     - \-
     - 4,189
     - \-
     - top-clock.rst
   * - top-7
     - rqd_top
     - 9015061
     - clock tree; global routing stopped (GRT-0228)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-clock.rst
   * - top-8
     - rqd_top
     - 9015061
     - global routing; detailed routing stopped in its second pass (15,537 violations after the first, 5,661 at 80% of the second), superseded by top-10
     - -96.5
     - -1,743
     - -114.1
     - 0 (global route)
     - \-
     - 4,318
     - 13.9% (south strip)
     - top-clock.rst, top-timing.rst
   * - top-9
     - rqd_top
     - 9015061
     - clock tree (scan ports on the nearer edge, strip taps at the tile buffers); global routing stopped in setup repair at -120 ps on the reset fanout
     - -73.3
     - -2,119
     - -83.4
     - \-
     - \-
     - 4,060
     - 13.2% (south strip)
     - top-timing.rst
   * - top-10
     - rqd_top
     - 637ca65
     - GDS after two passes of detailed routing (a first run stopped in its fourth pass at 2,966 violations); sign-off timing and layout groups run
     - -26.0 (sign-off, extracted)
     - -89.8
     - -14.9 (sign-off, extracted)
     - 0 (global route)
     - 3,589
     - 4,288
     - \-
     - top-timing.rst
   * - top-11
     - rqd_top
     - 637ca65
     - global routing (short return fences, density 0.40, slew margin, north feed buffer, LVT hold buffer HB1xp67); detailed routing stopped at once for the grid change of top-12
     - -37.5 (global route)
     - -151
     - -7.6
     - 0 (global route)
     - \-
     - 4,301
     - 12.6% (south strip)
     - top-route.rst
   * - top-12
     - rqd_top
     - 637ca65
     - GDS (grid with M5 and M6 straps in the strips and channels); detailed routing clean after 8 passes (10,704, 1,499, 745, 61, 4, 2, 2, 0); full sign-off run
     - -7.7 (sign-off, extracted)
     - -7.7
     - -20.8 (sign-off, extracted)
     - 0 (global route)
     - 0
     - 4,139
     - \-
     - top-route.rst
   * - top-13
     - rqd_top
     - 637ca65
     - GDS (tile chains' west scan ports, hold repaired to margins at global route with a buffer cap; rebuilt on tile-8); detailed routing clean after 9 passes (10,833, 1,538, 1,126, 119, 37, 14, 1, 1, 0)
     - +0.6 (sign-off, extracted)
     - 0
     - -14.5 (sign-off, FF, 406 endpoints)
     - 0 (global route)
     - 0
     - 4,276
     - \-
     - top-route.rst
   * - top-14
     - rqd_top
     - 637ca65
     - global routing, 1 thread (top-13's placement; hold repair in three steps, HB3xp67, HB2xp67, HB1xp67)
     - +3.6 (global route)
     - 0
     - -9.4 (global route, 54 endpoints)
     - 0 (global route)
     - \-
     - 4,253
     - \-
     - top-hold.rst
   * - eco-1
     - rqd_top
     - 637ca65
     - hold ECO on top-13's routed database: 1,480 hold buffers, their 2,958 nets routed again with the other nets' guides cleared; stopped halfway through the router's first pass
     - +0.8 (extracted, before)
     - 0
     - -14.7 (extracted, before, 412 endpoints)
     - \-
     - 431,125 (first pass, half done)
     - \-
     - \-
     - top-eco.rst
   * - eco-2
     - rqd_top
     - 637ca65
     - hold ECO on top-13's routed database by threshold-voltage swap (2,013 swaps) in one session with both corners, database written after extraction; final stage, GDS; sign-off run stopped in drc
     - -0.3 (sign-off)
     - -0.3
     - -3.4 (sign-off, FF, 5 endpoints)
     - \-
     - 0 (router); sign-off routing check 17,019 M2 minimum-area items, patches lost
     - 4,276
     - \-
     - top-eco.rst
   * - top-15
     - rqd_top
     - 637ca65
     - GDS: top-13's routed database through the ECO stage in six phases of one corner each (1,801 cells end in RVT and 21 more in SLVT, 20 of them clock buffers), final stage, GDS, hand-off views; full sign-off run
     - +5.9 (sign-off, extracted)
     - 0
     - +2.6 (sign-off, FF); +6.3 TT, +7.4 SS
     - 0 (global route, top-13)
     - 0
     - 4,276
     - \-
     - top-eco.rst
   * - top-16
     - rqd_top
     - 637ca65
     - GDS by ``make signoff`` (chains in order of clock net, wider input hold margins); detailed routing clean after five passes (11,661, 1,506, 1,005, 41, 0) in 3 h 18 min; ECO (283 swaps); sign-off run at 12 jobs: SIGNOFF FAIL on levels (the tile's run stopped) and record (compared with top-15's figures), 28 checks passed
     - +20.1 (sign-off, extracted)
     - 0
     - +3.0 (sign-off, FF); +6.7 TT, +14.4 SS
     - 0 (global route)
     - 0
     - 4,092
     - \-
     - top-hold.rst, top-route.rst
   * - top-17
     - rqd_top
     - 637ca65
     - GDS by ``make`` from synthesis (commit c7e9b16: buffer at each tile clock pin, clock layers M5 to M7, longest unbuffered wire 100 um, placement target 0.30); detailed routing clean after seven passes (6,080, 481, 229, 2, 2, 2, 0) in 1 h 59 min; ECO (677 swaps); sign-off run at 12 jobs after the tile's: SIGNOFF FAIL on clocks alone (clock slew at TT 100.3 ps in the output buffer, port skew 44.9 ps), 28 checks passed, levels and drc among them; flat timing: setup met, skew and one hold path missed
     - +25.0 (sign-off, extracted)
     - 0
     - +3.0 (sign-off, FF)
     - 0 (global route)
     - 0
     - 4,332
     - \-
     - top-closure.rst
   * - top-18
     - rqd_top
     - 637ca65
     - global route (commit 292b27c: strips' tree builder at a maximum fanout of 5, M6 at full capacity for global routing), stopped there by plan; every H-tree branch on M5 and M6, estimated worst clock slew at TT in the output buffer 37.4 ps
     - +0.4 (global route estimate)
     - 0
     - -4.8 (global route estimate, 2 endpoints)
     - 0 (global route)
     - \-
     - 4,639
     - \-
     - top-closure.rst
   * - tile-9
     - rqd_tile
     - 637ca65
     - GDS in run clean-1 (``make signoff`` from a clean checkout of commit 71445e7); detailed routing at 14 threads in 43.9 min, passes 9,500, 1,108, 688, 48, 5, 0 as in tile-8; netlist and Liberty views identical to tile-8's; sign-off run SIGNOFF PASS (20.1 min at 6 jobs)
     - +64.0
     - 0
     - +1.8
     - 0 (global route)
     - 0
     - 4,910
     - 64.2%
     - clean-1.rst
   * - top-19
     - rqd_top
     - 637ca65
     - run clean-1, the flow of top-18 from synthesis on tile-9's views: clock tree and global routing identical to top-18's; detailed routing clean after eight passes (10,581, 1,189, 677, 9, 2, 1, 1, 0) in 3 h 28 min; ECO (146 swaps); sign-off run (12 jobs) failed clocks on 3 of 6,744 clock pins (slew at TT 95.8 ps, limit 60, on a leaf of 77.7 um) and passed the 17 checks that finished; the run was stopped at 13:04 UTC by the end of the working session, with drc, lvs and the flat timing check unfinished
     - +24.7 (ECO's timing, extracted)
     - 0
     - +3.0 (ECO's timing, FF)
     - 0 (global route)
     - 0
     - 4,639
     - \-
     - clean-1.rst
   * - trial top-20a
     - rqd_top
     - 8ca6cc7 with a second change
     - global route, from top-19's ordered scan chains, in a session of our own: leaves over 50 um split (183), and the strips' tree nets routed as signal nets (not kept: M5 and M6 demand 74,323 and 82,174 against top-19's 72,118 and 77,866); worst clock slew at SS by the global route estimate 64.9 ps (top-19: 138.1), 3 pins over 60 at SS (top-19: 14)
     - +0.2 (global route estimate)
     - 0
     - -2.1 (global route estimate)
     - 0 (global route)
     - \-
     - \-
     - \-
     - clean-2.rst
   * - trial top-20b
     - rqd_top
     - f88e7fe with branch trial-gated-leaves
     - global route, from top-19's ordered scan chains, in a session of the flow's stages at the lowest priority: each clock gate's net on two levels of its own (1,902 leaves of about 3 flops, 88 feeds) in place of a built tree; demand 775,263 (top-19: 856,831), densest bin 47% (58%), worst clock slew at SS 64.2 ps (global route estimate)
     - +2.5 (global route estimate)
     - 0
     - -0.2 (global route estimate)
     - 0 (global route)
     - \-
     - \-
     - \-
     - clean-2.rst
   * - tile-10, top-20
     - both
     - 8ca6cc7
     - run clean-2 (``make release``: ``make signoff`` with the release bars, from a clean clone of commit 8ca6cc7), started 14:16:52 UTC on 2026-12-25; its sign-off steps stopped at once (``--release`` with ``--record`` refused by the sign-off command), and the sign-off runs were started by hand with make's command line. Tile-10: the database of tile-9 (detailed routing 57.4 min beside CI), sign-off run SIGNOFF PASS with the lock compared. Top-20: 183 leaves split, global routing without overflow, detailed routing passes 0 and 1 in 46.5 and 79.2 min (7,768 and 699); the working session ended with the top in detailed routing, and the build did not survive to the next session, so the routed top and its sign-off run were never read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - clean-2.rst
   * - tile-11, top-21
     - both
     - 866200f
     - run clean-3 (``make signoff`` from a clean clone of commit 866200f, build/ an empty folder), 19:32:29 to 23:07:45 UTC on 2026-12-25 (3 h 35 min): tile-11 the database of tile-8, SIGNOFF PASS; top-21 with 501 leaf splits (40 um), detailed routing 97.9 min in five passes, SIGNOFF FAIL on slack alone (hold at FF -2.6 ps, scan_in[47] into tile (0,1)), clocks check passed; own checks pass except flat timing (adjacent tiles 30.6 ps at FF, flat hold -21.6 ps)
     - +18.1 (ECO's timing, extracted)
     - 0
     - -2.6 (sign-off, FF)
     - 0 (global route)
     - 0
     - 4,718
     - \-
     - clean-3.rst
   * - trial eco-skew-a
     - rqd_top
     - cdf0576 on top-21's route
     - the ECO with its new skew phase, by hand on a copy of top-21's routed database, then flat timing: tile pins at FF 254.4 to 270.1 ps (were 249.1 to 279.8), flat adjacent tiles 15.5 ps at FF (30.6), flat hold at FF -10.4 ps (-21.6), flat setup at SS -0.9 ps into tile (2,2) (+10.8)
     - +18.1 (ECO's timing, extracted)
     - 0
     - +3.0 (ECO's timing, FF)
     - \-
     - 0
     - \-
     - \-
     - top-eco-skew.rst
   * - trial top-22t
     - rqd_top
     - cdf0576 with the margins of the next commit
     - global routing with its repair, by hand from run clean-4's clock tree database: port hold margins 62 ps on the tiles' scan inputs and pbus_in, scan setup margin 35 ps, hold buffer cap 5%; 1,405 hold buffers (clean-4: 771), no overflow; by the estimate pbus_in into the tiles +83.0 ps of hold at FF (clean-3: +43.4), the tiles' scan inputs +3.0 ps of setup at SS (clean-3: -6.8); not routed
     - -1.3 (global route estimate)
     - -1.3
     - -8.8 (global route estimate)
     - 0 (global route)
     - \-
     - 4,800
     - \-
     - top-eco-skew.rst
   * - tile-12, top-22
     - both
     - f666fec
     - run clean-4 (``make signoff`` from a clean clone of commit f666fec), 22:39:27 to 02:05:21 UTC (3 h 26 min): the tiles' scan inputs with a hold margin of 62 ps at global routing. Tile-12 the database of tile-8, SIGNOFF PASS; top-22: detailed routing 88.0 min in five passes, slack and clocks pass, SIGNOFF FAIL on one corner-spacing marker on M4 (VDD and an output-buffer net); own checks pass except flat timing (adjacent tiles 30.6 ps at FF, pbus_in hold -15.0 ps, out_ready -2.7 ps)
     - +22.8 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - 0 (global route)
     - 0 (router); 1 (sign-off)
     - 4,722
     - \-
     - clean-4.rst
   * - trial top-22u
     - rqd_top
     - d49b741
     - global routing with its repair, by hand from run clean-4's clock tree database, with out_ready (and, in a first attempt stopped part-way, the row port) at the top scan inputs' hold margin of 30 ps: 739 and 564 hold buffers in the HB3xp67 and HB2xp67 steps (trial top-22t: 735 and 143; with the row port: 757 and 608); stopped in the HB1xp67 step, and the margin at global routing dropped (commit 33aa862)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - clean-4.rst
   * - clean-5
     - both
     - 2b64387
     - run clean-5 (``make signoff`` from a clean clone), started 02:52 UTC on 2026-12-26; the machine was stopped at about 03:40 while the tile was in detailed routing, which ended the run; no result
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tile-13, top-23
     - both
     - 2b64387
     - run clean-6 (``make signoff`` from a clean clone of commit 2b64387), 03:40:10 to 07:50:58 UTC (4 h 10 min 48 s), make's status 0: SIGNOFF PASS at rqd_tile (tile-13) and rqd_top (top-23) and every own check passes. Top: 1,405 hold buffers at global routing, detailed routing 115.0 min in seven passes, ECO skew phase 25 swaps and hold phase 92; flat timing: adjacent tiles 15.6 ps at FF, block skew 88.1 ps at SS, hold +0.8 ps at FF, setup +5.3 ps at SS. The tile's release run passed beside it
     - +15.4 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - 0 (global route)
     - 0 (router); 0 (sign-off)
     - 4,800
     - \-
     - clean-6.rst
   * - release 1.0
     - both
     - 2b64387
     - the sign-off command's release runs (``make release-tile`` and ``make release-top``, ``--release``) on run clean-6's build: rqd_tile 04:51 to 05:06 UTC (14.9 min, beside the top's global routing), SIGNOFF PASS, 28 passed, record 17 of 17 figures within the bar of runs/signoff.csv; rqd_top 07:51 to 08:22 UTC (30.6 min), SIGNOFF PASS, 30 passed, goals 4 of 4, record 18 of 18
     - +15.4 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - \-
     - 0 (sign-off)
     - 4,800
     - \-
     - clean-6.rst
   * - tile-14, top-24
     - both
     - d9427ee
     - run clean-7: ``make tile-gds`` of e114f2a from an empty build/ (18:05 to 18:54 UTC on 2026-12-26), then ``make signoff`` of d9427ee on that build, 19:13:48 to 22:29 UTC (two earlier starts, at 2eb9122 and 7a651fd, stopped by hand in the top's placement when the view script changed), make's status 2: the top built on tile views with the 5% OCV on their check arcs. SIGNOFF PASS rqd_tile (tile-14, the tile of tile-13); SIGNOFF FAIL rqd_top on port skew at SS, 50.5 ps against 44.45 (an ECO hold swap of three levels of one status entry's clock tree to SLVT). Top: hold repair at global routing 589, 814 and 5 buffers (cap reached), detailed routing 85.2 min in seven passes, ECO skew 17 swaps and hold 120. Own checks pass but flat timing: block skew 112.6 ps at SS, hold -1.1 ps at FF (row_data), adjacent tiles 2.2 ps at FF
     - +14.6 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - 0 (global route)
     - 0 (router); 0 (sign-off)
     - 4,838
     - \-
     - clean-7.rst
   * - trial top-24e
     - rqd_top
     - fc306cc
     - the ECO on clean-7's routed top again (``make signoff`` of fc306cc on clean-7's build, from 22:32:47 UTC), with step 2's clock swaps bounded at 0 ps and the row port given the ECO's port margin: 363 hold swaps, port skew passes (the clocks check failed only on the pending row that still listed it), flat hold at FF +0.5 ps; flat block skew at SS 103.8 ps, still missed
     - +14.4 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - \-
     - 0 (router); 0 (sign-off)
     - 4,838
     - \-
     - clean-7.rst
   * - trial top-24l
     - rqd_top
     - 351daa9
     - the ECO with its new latency phase on clean-7's routed top (``make signoff`` of 351daa9 on a copy of clean-7's build, 00:59:12 to 02:43:41 UTC on 2026-12-27): latency phase 35 swaps (top registers 570.1 to 660.1 ps at SS), hold phase 360. SIGNOFF PASS rqd_tile and rqd_top; every own check passes but flat timing, which passed and failed only on the pending row that still listed it (``make own-flat_timing`` of d5f5106, with the row gone: pass). Flat block skew 90.0 ps at SS, 70.5 ps at FF; flat hold at FF +0.5 ps, setup at SS +6.5 ps; port skew 39.7 ps
     - +11.5 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - \-
     - 0 (router); 0 (sign-off)
     - 4,838
     - \-
     - clean-8.rst
   * - tile-15, top-25
     - both
     - d5f5106
     - run clean-8: ``make signoff`` from an empty build/, the tile at 351daa9 (01:00 to 02:19:48 UTC on 2026-12-27, beside trial top-24l), then, stopped by hand in the top's floorplan, at d5f5106 from 02:26:38 UTC (only signoff/pending and the specification differ). Tile-15 equals tile-14 byte for byte (GDS but its date stamps); top-25 repeats clean-7's top to detailed routing (violations 11,142 to 0 in seven passes, 95.9 min) and top-24l's ECO, final netlist and DEF byte for byte. SIGNOFF PASS rqd_tile and rqd_top; every own check passes. Flat block skew 90.0 ps at SS, 70.5 ps at FF; flat hold at FF +0.5 ps; setup at SS +6.5 ps flat; port skew 39.7 ps
     - +11.5 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - 0 (global route)
     - 0 (router); 0 (sign-off)
     - 4,838
     - \-
     - clean-8.rst

Bench and mutant runs are recorded in bench.rst.
