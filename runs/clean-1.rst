Run clean-1: make signoff from a clean checkout
===============================================

Run clean-1 is one ``make signoff`` from a fresh clone of commit 71445e7,
with build/ a link to an empty folder, started at 07:21:51 UTC on 2026-12-25. This record was
written while the run was in the top's final stages; what it gives after
that is not in this record.
Its tile is run tile-9 and its top run top-19 in the "Runs" table.

What changed before it
----------------------

Commit 71445e7 routes the tile at 14 threads in place of 8: the tile's
detailed routing runs alone, since the top waits for the tile's views, and
it had taken 106 minutes of run tile-8 at 8 threads (7.6 threads busy on
average, 12.2 GB at most). It also empties signoff/pending, so that any miss
fails the run. Everything else is the flow of run top-18 (commit 292b27c),
which had been taken to global routing only.

The tile
--------

The tile's detailed routing took 43.9 minutes at 14 threads (tile-8: 105.7
at 8), with the same violation count after each pass (9,500, 1,108, 688, 48,
5, 0): the router's result does not depend on the thread count here. The
final netlist and the three Liberty views are byte for byte those of tile-8,
and the tile's sign-off run gave SIGNOFF PASS in 20.1 minutes at 6 jobs,
with tile-8's figures (setup +64.0 ps at SS, hold +1.8 ps at FF, IR 0.36%).
The tile's flow took 65 minutes from synthesis to GDS (tile-8: about
2 h 15 min).

The top
-------

With the same tile views, the top reproduced run top-18: its clock tree log
and global routing database are identical (the database's SHA-1 in the
flow's log, d52a1aca...). Its global routing: no overflow, setup
+0.4 ps and hold -4.8 ps on 2 endpoints (estimates; the hold ECO after
detailed routing is the stage for such misses), the row-0 clock line on M6 (219 um), and
at FF the 16 tile clock pins within 7.1 ps of each other (248.4 to
255.5 ps, global routing parasitics; top-17 final, extracted: 23 to 28 ps
between row 0 and the rest).

Detailed routing ended clean after 8 passes in 3 h 28 min, slower than
top-17's 1 h 59 min (the
flow's log; the router's own totals are in the table):

.. list-table::
   :header-rows: 1

   * - Pass
     - top-17 minutes
     - top-17 violations after
     - top-19 minutes
     - top-19 violations after
   * - 0
     - 32.8
     - 8,769
     - 49.2
     - 10,581
   * - 1
     - 41.3
     - 797
     - 68.5
     - 1,189
   * - 2
     - 22.0
     - 420
     - 41.9
     - 677
   * - 3 and later
     - 19.9
     - 14, 2, 2, 0
     - 45.5
     - 9, 2, 1, 1, 0
   * - all passes (the router's total)
     - 116.0
     - 0
     - 205.2
     - 0

After pass 0 the router's table (violations by layer) has M6 at 586 metal
spacing and 309 short violations against 216 and 88 in top-17, and M5 at
235 and 102 against 71 and 43; M2 to M4 differ little. Two changes since
top-17 add to M5 and M6: global routing gives M6 its full capacity
(flow/rqd_top/pre_grt.tcl), which put 32,062 um of wire on M6 against
18,793, and the strips' tree builder works at a maximum fanout of 5, which
added about 1,800 clock and hold buffers, and with them more leaf clock
nets, which the flow's lowest clock layer (M5) keeps on M5 to M7 too.

The first change was meant for row 0's clock line alone. A trial global
route on top-19's clock tree database (a session of our own, global
routing without the flow's repair) gave M6 its full capacity only in a
band along that line (x 95 to 322 um, y 424 to 431 um) and the usual 25%
reduction elsewhere: the line stayed on M6 (219 um), with no overflow, but
M6's demand fell only from 77,866 to 70,682 (top-17: 44,744) and M5's rose
to 89,611 (top-18: 72,118). So the band alone will not bring the
router's M5 and M6 load back to top-17's. The clock nets below the H-tree
carry most of it: summing the global routing guides of the clock nets on
M5 to M7 (a session of our own on each run's global routing database;
guide lengths, not wire), the H-tree's own nets hold about 2,700 um in
both runs, while the strips' other clock nets hold 44,290 um in top-19
(2,891 clock nets) against 24,278 um in top-17 (1,299). With the lowest
clock layer of M5 applied to every clock net, the smaller leaves of the
maximum fanout of 5 doubled that load. Keeping M5 to M7 for the H-tree's
nets alone is the fix that these figures point to; it has not been tried.

.. list-table:: Global routing demand (the router's units), M5 and M6
   :header-rows: 1

   * - Run or trial
     - M5
     - M6
   * - top-17 (M6 at 75% of its capacity)
     - 58,323
     - 44,744
   * - top-18 and top-19 (M6 at full capacity)
     - 72,118
     - 77,866
   * - trial: full capacity in the row-0 band only
     - 89,611
     - 70,682

The hold ECO on the routed top made 146 swaps (top-17: 677) and left hold
at +3.0 ps at FF and +6.7 ps at TT (the ECO's own timing, extracted), setup
+24.7 ps at SS, no endpoint under 0.

The top's sign-off run started at about 12:51 UTC. When this record was
written it had passed slack (36 items: setup and hold in both modes at
every corner), electrical, corners, parasitics, power, exceptions,
constrained, sdc and the RTL and netlist checks, and failed clocks:

::

  FAIL  clocks       8 of 10 items passed, 574 s
        fail slew/func/TT: 95.77 ps (at most 60), u_output_buffer/g_data[35].entry[17]$_DFF_P_/CLK; 3 of 6744 pins over

Top-17 had 264 pins over at 100.3 ps, and a port skew of 44.9 ps against
44.45, which now passes. The maximum fanout of 5 fixed all but three clock
pins; their leaf nets have not been read yet. The own checks finished by
then (reset, scan shift at both levels, cell shares, tile targets, pin
alignment) all passed; flat timing was running.

Stage times
-----------

Up to the top's detailed routing (stage_times.py on the run's build):
tile synthesis to GDS 65.4 minutes (detailed routing 43.9), the tile's
sign-off run 20.1 minutes beside the top's flow, top synthesis to the
ordered scan chains 12.7 minutes, clock tree 4.9, global routing with its
repair 23.7, detailed routing 208.3 by the flow's log (3 h 28 min), the hold ECO about
8 minutes. The run reached the top's final report 5 h 28 min after its
start; with the top's sign-off run (58 minutes in top-17) and the hand-off
views, the whole run takes about 6 h 45 min, over the 6 hours asked for.

How the run ended
-----------------

The run did not finish: the end of the working session stopped it at
13:04 UTC, 5 h 42 min after its start, during the top's sign-off run (drc,
lvs and the checks after them had not reported) and the flat timing check.
It left no exit status, no runs/signoff.csv row for the top and no stage
time table. The clocks miss and its cause (a leaf of 77.7 um) are taken up
in run clean-2 (runs/clean-2.rst).
