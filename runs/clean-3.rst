Run clean-3: make signoff from a clean checkout
===============================================

Run clean-3 is one ``make signoff`` from a fresh clone of commit 866200f,
with build/ a link to an empty folder, started at 19:32:29 UTC on
2026-12-25. The clone stands beside the project's checkout, so that the
sign-off command's lock comparison runs in it. Its tile is run tile-11 and
its top run top-21 in the "Runs" table. It ended at 23:07:45 UTC after
3 h 35 min 16 s (``make signoff`` exit status 2): SIGNOFF PASS for the
tile, SIGNOFF FAIL for the top on one check (slack: hold at FF -2.6 ps on
2 endpoints), every own check but flat timing passed, and the hand-off
views and the stage times were written. runs/clean-3-stage-times.txt
holds the stage times. Its rows timed "from the log before" count from the
end of the level's previous log: for ``check_targets_final`` (135.2 min)
and ``handoff_abstract`` (37.6 min), which run after other work, that
includes waiting, and they are not those steps' own times.

What changed since run clean-2
------------------------------

Run clean-2's build did not survive to this session: its top (top-20) was
in detailed routing when the working session ended, and the routed top,
its sign-off run and the own checks were never read. What it showed up to
global routing (runs/clean-2.rst) was that splitting every leaf over 50 um
once left two kinds of long leaves: a whole leaf of 48 um in the output
buffer, at 81.2 ps of clock slew at SS by the global routing estimate, and
in trial top-20a a half of a split leaf that still spanned 95 um (61.8 ps
at SS). The limit is 60 ps at TT, and top-19's sign-off read about 0.7 of
the SS estimate at TT on its worst pin, so 81.2 ps left a margin of a few
picoseconds.

Commit 866200f splits a leaf again until each leaf with two or more sinks
is within the span, and lowers the span (``RQD_CTS_LEAF_SPAN``) from 50 to
40 um. The loop was run, before the commit, on a small database of our own
(three leaves of 9, 3 and 2 flip-flops over 200, 25 and 100 um, span 40
um): it made 6 splits, and every leaf that it left held one sink or spanned
25 um or less. The `make signoff` of run clean-2 is otherwise unchanged:
the Makefile's sign-off steps carry ``--record`` and no ``--release``.

Result so far
-------------

Read at 21:20 UTC, with the top in detailed routing. This machine is
faster than the one of runs clean-1 and clean-2: the same stages take
about half the time.

- The tile (tile-11): the same database as tile-8, tile-9 and tile-10 (the
  routed database's SHA-1, 893bbea5...). Detailed routing 26.9 minutes at
  14 threads; tile GDS at 20:12:48 UTC, 40 minutes after the start. Its
  sign-off run (make's step, 6 jobs, 20:13:47 to 20:28:09 UTC): SIGNOFF PASS, 28
  checks, the lock compared, figures equal to the record (runs/signoff.csv
  unchanged). The tile's release run (``make release-tile`` in the same
  clone and build, beside the top's flow, 20:35:21 to 20:51:51 UTC): SIGNOFF PASS
  rqd_tile with ``--release``, 28 checks, the record compared (17 items).
- The top (top-21): clock tree with 501 splits of leaves over 40 um
  (clean-2: 183 leaves split once at 50 um), the strips balanced to the
  tiles at FF in two passes, tile clock pins within 5.9 ps at FF (248.4 to
  254.3 ps) and 8.6 ps at SS (placement estimate). Global routing without
  overflow (demand 857,837; M5 76,314, M6 85,707), setup -1.3 ps and hold
  -8.8 ps at its end (the flow's estimates, before the hold ECO on the
  routed top). The worst clock-pin slew at SS by the global routing
  estimate is 39.0 ps, at ``u_output_buffer/g_data[11].entry[17]``, and no
  pin is over 60 ps (clean-2: 81.2 ps, 3 pins); read in a session of our
  own on the global routing database.
- Detailed routing from 20:41 UTC: pass 0 took 25.9 minutes, 11,494
  violations after it (clean-2: 46.5 minutes and 7,768 on the older
  machine).

How the run ended
-----------------

Detailed routing of the top took 97.9 minutes in five passes (11,494,
1,265, 648, 6 and 0 violations). The ECO read the extracted top at FF with
hold worst -7.7 ps (10 endpoints) and left -2.6 ps (2 endpoints): its swaps
cannot lengthen a path whose only cell is already RVT. The top's sign-off
run (12 jobs, 22:28 to 23:04 UTC) gave::

  FAIL  slack        34 of 36 items passed, 89 s
        fail hold/func/FF: -0.002631 ns (at least 0), scan_in[47] to g_row[0].g_col[1].u_tile/scan_in[7]; 2 of 17267 endpoints miss, by 0.00347 ns in all
  PASS  clocks       10 of 10 items passed, 366 s
  PASS  drc          3 of 3 items passed, 2188 s
  SIGNOFF FAIL rqd_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check passed: the leaf split of commit 866200f closed the
clock slew miss of runs clean-1 and top-17. Setup at SS +18.1 ps, power
146.7 mW with the tiles. Own checks: scan shift at both levels, reset,
pin alignment (0 of 3,864 misaligned), cell shares and tile targets pass;
flat timing fails on seven items:

::

  VIOLATION hold at ss: tile_top slack -4.3 ps
  VIOLATION hold at ff: feedthrough slack -15.4 ps
  VIOLATION hold at ff: tile_top slack -21.6 ps
  VIOLATION hold at ff: top slack -1.6 ps
  VIOLATION skew at ff: tiles (0,0) and (1,0) differ by 23.8 ps, limit 20 ps
  VIOLATION skew at ff: tiles (0,1) and (1,1) differ by 30.6 ps, limit 20 ps
  VIOLATION skew at ff: tiles (0,1) and (0,2) differ by 28.0 ps, limit 20 ps

Block skew 87.1 ps at SS (limit 100), 64.5 ps at FF.

Diagnosis (sessions of our own on the global routing and final databases)
-------------------------------------------------------------------------

Two causes, both differences between the estimates that the flow balances
and repairs on and the routed, extracted top.

1. The reference of the port budgets. The budgets count from the register
   nearest the mean clock arrival. At FF the global routing estimate put it
   at 398.6 ps and sign-off at 345.2 ps (the gated trees' wires of the
   output buffer, which holds most of the top's registers, came out faster
   than estimated), while tile (0,1)'s clock pin moved only from 288.7 to
   279.8 ps. The path from scan_in[47] into tile (0,1) read +45.5 ps of
   hold by the estimate, above the repair's port margin (22 + 4 ps), so it
   got no buffer, and -2.6 ps in sign-off. Fix, commit f666fec: the tiles'
   scan inputs take a margin of 62 ps in that repair (44 ps lost between
   estimate and sign-off, plus the ECO's port margin of 22, less the
   repair's own 4).
2. Row 0's west branch. The clock tree step balanced the 16 tile pins
   within 5.9 ps at FF on placement parasitics; once routed they spread
   from 249.1 to 279.8 ps. Stage by stage, the routed wires of every branch
   came out faster than the global routing estimate except row 0's west
   one: the delay cell after ``clk_row_0`` went from 42.8 to 49.7 ps and
   ``clk_pin_0_1`` from 28.1 to 34.0 ps, where the other branches' first
   delay cells lost 1.5 to 7.7 ps. Tiles (0,0) and (0,1) came out 20 to
   30 ps late, which is the adjacent-tile miss, and their late clock took
   the hold of pbus_in and the scan inputs into them below 0 in flat
   timing.

Run clean-4 (commit f666fec, started 22:39:27 UTC) carries fix 1.

runs/rqd_top_routed.png is now this run's routing view of the top
(final_routing.webp.png of the flow's final report), and
runs/rqd_top_routed_small.png the same reduced to 480 pixels wide
(ImageMagick ``convert -resize 480x``).
