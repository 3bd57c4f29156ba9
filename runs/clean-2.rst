Run clean-2: make release from a clean checkout
===============================================

Run clean-2 is one ``make release`` (``make signoff`` with the sign-off
command's release bars on both sign-off runs) from a fresh clone of commit
8ca6cc7, with build/ a link to an empty folder, started at 14:16:52 UTC on
2026-12-25. The clone stands beside the project's checkout, so that the
sign-off command's lock comparison runs in it. Its tile is run tile-10 and
its top run top-20 in the "Runs" table. This record was written while the
run was in the tile's flow; what the run gives is added below when it
ends.

What run clean-1 left
---------------------

Run clean-1 (runs/clean-1.rst) was stopped at 13:04 UTC by the end of the
working session, during the top's sign-off run (drc, lvs and the checks
after them unfinished) and the flat timing check. Its top failed clocks on
three clock pins, slew at TT 95.77 ps against 60. Read on its final
database with extracted parasitics (a session of our own), the worst pin
hangs on the leaf ``clknet_4_12__leaf_u_output_buffer/g_data[35].entry_clk``:
a BUFx8 at x 340 um driving four flops from x 306 to 375 um, 22.3 fF of
wire. The tree builder draws a tree of its own for each of the output
buffer's 64-flop gated nets, and its leaves follow the tree's geometry
rather than clusters of flops: on top-19's clock tree database 69 leaves
spanned over 60 um of half perimeter with their driver (the largest 145 um,
on the south strip's free-clock tree), 181 over 50 um.

The fix (commit 8ca6cc7)
------------------------

flow/rqd_top/clock_tree.tcl now splits every leaf whose sinks and driver
span more than 50 um (``RQD_CTS_LEAF_SPAN``) in two along its longer side:
the far half gets a copy of the leaf buffer on the same input net, and each
buffer goes to the centre of its half, so both halves keep the tree's
depth. A trial from top-19's ordered scan chains through the flow's clock
tree and global routing stages (trial top-20a, with a second change that
was not kept, below) split 183 leaves. The worst clock slew at SS by the
global routing estimate fell from 138.1 to 64.9 ps, with 3 pins over 60 ps
at SS against 14 (a session of our own on each global routing database;
the limit applies at TT, where top-19's sign-off read about 0.7 of these
estimates on its worst pin). The balance step added one delay cell ahead
of each tile buffer, and the tile clock pins arrive 13.6 ps later at FF
(264.6 against 251.0 ps, placement estimate). Global routing: no overflow,
setup +0.2 ps and hold -2.1 ps (estimates, before the hold ECO).

A weakness of the split, seen in the trial: it splits once, and it takes
the longer side from the driver's place too, so a half can still span more
than 50 um. ``clknet_leaf_split_177`` (north strip, free clock) kept five
sinks over 95 um and read 61.8 ps at SS by the estimate. It is left as is
for this run.

The second change tried, not kept
---------------------------------

Run clean-1's record gave the lowest clock layer (M5) of the strips'
non-leaf clock nets as the likely cause of top-19's slow detailed routing.
Trial top-20a also marked the strips' tree nets as signal nets, so that
global routing would route them on M2 to M7 by congestion. M5 and M6
demand did not fall (74,323 and 82,174 against top-19's 72,118 and
77,866), so the change was dropped. The router's own report after pass 1
of top-19 (1,189 violations) puts them in the output buffer (x 200 to
400 um, y 0 to 75 um: 894) and the row input (x 50 to 150 um, y 425 um:
191), on M2 (496) and M3 (421), with 33 on M6. The slow passes are the
dense logic of those two modules, as in top-16, not the clock layers.
This run's detailed routing is expected to take about as long as
top-19's.

What fills those two modules was read on top-19's databases (sessions of
our own, cell centres in 10 um bins). After global routing the densest
bins are the row input's (x 50 to 150 um, y 430 um: 49 to 58% of the
bin's area in cells) and the output buffer's (x 260 to 360 um, y 20 to
40 um: 41 to 49%). The row input's densest bin holds 52 flops and 155
clock tree cells. On the clock tree database the row input has 592 tree
buffers for its 1,162 flops under 16 clock gates, and the output buffer
1,896 for 4,921 flops under 72 gates, besides 413 dummy loads: the tree
builder draws a full tree for each gated net (leaves of 4 flops, then
levels of 2), and the 16 or 64 trees of one module overlap in the same
area. Trial top-20b (a session of the flow's clock tree and global routing
stages from top-19's ordered scan chains, at the lowest priority beside
this run; branch trial-gated-leaves) gives each clock gate's net two
levels of its own in place of a built tree: the gate's flops are halved
along the longer side of their box until a group holds at most 8 flops
within 30 um, each group gets a BUFx8 at its centre, and one BUFx12 from
the gate feeds the group buffers. The flops of one gate lie across the
whole bit-sliced module, so the groups came to about 3 flops each (1,902
leaves for the 88 gates).

.. list-table:: Trial top-20b against top-19 (global routing, estimates)
   :header-rows: 1

   * - Figure
     - top-19
     - trial top-20b
   * - tree cells of the gated nets, and dummy loads
     - 2,488 and 413
     - 1,990 and 77
   * - global routing demand, all layers (M6)
     - 856,831 (77,866)
     - 775,263 (51,742)
   * - densest 10 um bin after global routing
     - 58% (row input)
     - 47% (row input)
   * - setup at SS, hold at FF
     - +0.4 ps, -4.8 ps
     - +2.5 ps, -0.2 ps
   * - worst clock slew at SS
     - 138.1 ps
     - 64.2 ps (a split leaf of the north strip's free clock)

It has not been routed, and its skew inside a gate's group has not been
read. It is the next change for the routing time.

The sign-off steps
------------------

At commit 8ca6cc7, ``make release`` was ``make signoff`` with ``--release``
added to both sign-off runs, which also carry ``--record``. The sign-off
command refuses the two together:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The tile's sign-off step therefore stopped at once (15:38 UTC), while the
top's flow went on, and the top's sign-off step will stop the same way. The
tile's sign-off run was started by hand at 15:40 UTC in the same clone and
build, with the command line that ``make signoff-tile`` runs at that commit
(``signoff run signoff/rqd_tile.toml -j 6 --record``), and the top's is to
follow the same way once its GDS exists. The databases are those that
``make signoff`` builds at 8ca6cc7 (the flags change no flow input), but
run clean-2 is not one unbroken ``make signoff``. The Makefile now runs
the release bars in runs of their own after ``make signoff``
(``make release-runs``).

Result so far
-------------

Read at 18:30 UTC, with the top in detailed routing:

- The tile (tile-10): the same database as tile-9 and tile-8 (the routed
  database's SHA-1 in the flow's log, 893bbea5..., and the netlist and
  Liberty views byte for byte). Its detailed routing took 57.4 minutes at
  14 threads against tile-9's 43.9: CI ran beside it at the lowest
  priority from 14:21 to 14:42 UTC. Tile GDS at 15:36:50, 80 minutes
  after the start. The tile's sign-off run, by hand (15:41 to 16:02 UTC,
  6 jobs): SIGNOFF PASS, 27 checks, the lock compared (2 items), and its
  figures equal to the record (runs/signoff.csv unchanged).
- The top (top-20): synthesis to the ordered scan chains 15:38 to 15:50
  UTC; clock tree 15:50 to 15:56, with 183 leaves split, the strips
  balanced to the tiles at FF in two passes, and the 16 tile clock pins
  within 5.9 ps of each other at FF (248.4 to 254.3 ps, placement
  estimate); global routing with its repair to 16:20, no overflow (M5
  73,649, M6 81,218), setup 0.0 ps and hold -7.7 ps (estimates, before the
  hold ECO). The worst clock slew at SS by the global routing estimate is
  81.2 ps, on a leaf of 48 um in the output buffer that the split rule
  (over 50 um) left whole; 3 pins are over 60 ps at SS (top-19: 14).
- Detailed routing from 16:21 UTC: pass 0 took 46.5 minutes (7,768
  violations after it; top-19 49.2 and 7,777), pass 1 79.2 minutes (699;
  top-19 68.5 and 721). At that pace the routed top comes at about 20:30
  UTC and its sign-off run needs another hour, past the end of the
  working session (read at 19:00 UTC); the top's sign-off run, the own
  checks and the hand-off views are queued to start by themselves when
  make ends. The next session reads them, or reruns them on the routed
  database if the session's end stopped them.
