Trial top-24l and run clean-8: the ECO's latency phase
=======================================================

Trial top-24l: the ECO with its latency phase on clean-7's routed top
----------------------------------------------------------------------

Trial top-24e had left one miss: flat block skew at SS, 103.8 ps against
100. This trial reran the ECO on the routed top of run clean-7 with the
latency phase of commit 830881e, and everything after it: ``make signoff``
of commit 351daa9 on a copy of clean-7's build, from 00:59:12 UTC on
2026-12-27 to 02:43:41 UTC. Up to the filler step the database is clean-7's
(top-24): no input of those stages differs between d9427ee and 351daa9,
since commit 351daa9 only moves the ECO's settings out of back_end.mk into
eco.mk. That move changed back_end.mk, which the scan stitch stamp reads,
and a first start at 00:57 reran the stitch before it was stopped by hand.
Its three databases were byte for byte clean-7's; their dates and the
stitch stamp were set back by hand on the copy so that the ECO was the
first stage to run.

Cause, read on clean-7's routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session of the slow corner on top-24e's database, with the ECO's SPEF and
constraints, read the clock arrival at each of the top's 6,744 registers.
It gave the same end points as flat timing (568.3 and 672.1 ps), so the
top's own session sees the block skew's two ends. Only 12 registers lay
above 655 ps, and 73 below 570 ps.

- Late end: the gated trees of output buffer data entries 14, 42 and 43
  have four levels. In entry 14 the third level
  (``clkbuf_3_6_0``, BUFx12) drives six leaves over 115 um of half
  perimeter; its wire to ``clkbuf_4_12__f`` took 37 ps and left 115 ps of
  slew at the leaf's input, and the leaf (BUFx8, one register) added 45 ps:
  589.5 ps at the third level's output, 672.1 ps at the register.
- Early end: the status entries' gated trees have three levels, and their
  leaves clock the entries' registers at 568 to 570 ps.

The tiles' registers lie inside, from 600.9 to 636.2 ps.

What changed
~~~~~~~~~~~~

The ECO gained a latency phase (``eco_latency_steps.tcl``), in a session of
the slow corner after the skew phase: while the top's registers spread over
more than ``RQD_ECO_LATENCY_SPAN`` (90 ps), the buffers above the register
at the end further from the median go to SLVT (late end) or RVT (early end),
leaf first, each only where every register below it lies on that side of
the median, and only while setup and hold at SS do not drop. The hold
phase's clock buffer swaps may no longer clock a register before the top's
earliest one, and the setup phase leaves the latency swaps alone.

Result
~~~~~~

::

  SIGNOFF PASS rqd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  OWN CHECK tile_shares: pass
  OWN CHECK top_shares: pass
  OWN CHECK reset_x: pass
  OWN CHECK pin_alignment: pass
  OWN CHECK tile_targets: pass
  OWN CHECK tile_scan_shift: pass
  OWN CHECK top_scan_shift: pass
  OWN CHECK flat_timing: passed, but is still listed in signoff/pending

At 351daa9 signoff/pending still listed the flat timing miss, so the own
check failed on that row alone and make ended with status 2. Commit d5f5106
empties signoff/pending; ``make own-flat_timing`` of d5f5106 on the same
build is recorded below.

- ECO (7 phases' logs, 01:00 to 01:06 UTC): skew phase 17 swaps (tile clock
  pins 252.3 to 254.6 ps at FF, as in top-24e). Latency phase 35 swaps, none
  refused: 7 to SLVT on the late end (the leaves of entries 14, 42 and 43
  and entry 14's third level) and 28 to RVT on the leaves of status entries
  2, 3, 5 and 6; the top's registers then lay from 570.1 to 660.1 ps at SS,
  setup at SS unchanged at +11.3 ps. Hold phase 360 swaps, hold at FF
  +0.5 ps (0.2 ps with the port margins), no clock buffer swap undone by
  the new floor (359.3 ps at FF). Setup phase: nothing under its 2 ps
  margin; setup at SS +11.5 ps.
- Top sign-off (66.9 min, the DRC check last, at 4,000 s; it ran beside
  the clean-8 run's tile routing, against 37.6 min in clean-7): setup at SS +11.5 ps (TT +121.3, FF +160.8; shift
  +293.5), hold at FF +0.5 ps (TT +6.4, SS +13.7); port skew 39.7 ps at SS
  (limit 44.45; ``g_status[5].entry[16]`` at 536.0 ps against a mean of
  575.7), 30.6 ps at TT and 25.0 ps at FF; clock slew 56.1 ps at TT
  (limit 60, ``g_data[62].entry[4]``, as in top-24e); IR drop 1.73%
  (12.1 mV); 147 mW.
- Cell shares: 27,837 logic cells, 76 SLVT (0.27%), 4,239 hold buffers,
  5.98% of the logic area.
- Flat timing (extracted, 5% derate):

  ============================  ===========  ===========  ===========
  Figure                        clean-6      top-24e      top-24l
  ============================  ===========  ===========  ===========
  Flat setup at SS, worst       +5.3 ps      +6.4 ps      +6.5 ps
  Flat hold at FF, worst        +0.8 ps      +0.5 ps      +0.5 ps
  Flat hold at SS, worst        +12.9 ps     +14.0 ps     +13.7 ps
  Block skew at SS / FF         88.1 / 65.5  103.8 / 77.3 90.0 / 70.5 ps
  Adjacent tiles at FF / SS     15.6 / 17.2  2.2 / 16.9   2.2 / 16.9 ps
  ============================  ===========  ===========  ===========

  The block skew at SS runs from 570.1 ps (``g_status[3].entry[3]``) to
  660.1 ps (``g_data[43].entry[4]``), the top's registers at both ends, as
  the latency phase read them. The worst flat hold at FF is a scan hop
  inside the output buffer (``g_data[7].entry[36]`` to
  ``g_data[54].entry[33]``), the worst flat setup at SS ``out_ready`` into
  the output buffer's read select.

- ``make own-flat_timing`` of commit d5f5106 on the same build, with
  signoff/pending empty (02:50 to 03:06 UTC, beside the clean-8 run's global
  routing): ``OWN CHECK flat_timing: pass``, with the same figures.
- Hand-off views: written from 02:24 to 02:43 UTC (MANIFEST
  ``351daa9+changes``, the change being runs/signoff.csv, which the sign-off
  runs rewrite in the build's checkout); the top's three Liberty views took
  5.5 to 6.2 min each.

Stage times of this trial are in clean-8-trial-stage-times.txt (the lines
of 2026-12-27; "explore" lines are the sessions that read the latencies).

Run clean-8: the same from an empty build/
------------------------------------------

Run clean-8 rebuilt both levels on this machine from an empty build/. The
tile came from ``make signoff`` of commit 351daa9 (tile flow 01:00 to
02:19:48 UTC, beside the trial above; its views by 02:24:49, the top's
synthesis by 02:25:41). That make was then stopped by hand in the top's
floorplan, and ``make signoff`` of commit d5f5106, whose only changes are
signoff/pending and the specification, ran on the same build from 02:26:38
UTC: the top from its floorplan on, both sign-off runs, the own checks and
the hand-off views. The tile is run tile-15 and the top run top-25. CI of
d5f5106 ran beside the top's global routing.

Result
~~~~~~

::

  SIGNOFF PASS rqd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  OWN CHECK tile_shares: pass
  OWN CHECK top_shares: pass
  OWN CHECK reset_x: pass
  OWN CHECK pin_alignment: pass
  OWN CHECK tile_targets: pass
  OWN CHECK tile_scan_shift: pass
  OWN CHECK top_scan_shift: pass
  OWN CHECK flat_timing: pass

Both levels are signed off by this run, every own check passes, and
``make signoff`` ended without an error at 06:04:12 UTC. The tile's
sign-off run took 16.3 min and the top's 40.7 min.

- Tile (tile-15): its final database and netlist are byte for byte
  tile-14's (clean-7); the GDS differs only in its date stamps.
- Top (top-25): every database up to the clock tree is byte for byte
  clean-7's, and global routing's log equals clean-7's but for run time
  and paths. Detailed routing took 95.9 min (router log) with the same violation counts
  at each pass as clean-7 (11,142, 1,227, 523, 5, 1, 1, 0). The ECO gave
  the same swaps as trial top-24l, and the final netlist, DEF and ECO
  journal are byte for byte top-24l's, so every figure of trial top-24l
  above holds for this run; the sign-off and flat timing runs here read
  them again.
- Top sign-off: the same figures as top-24l: setup at SS +11.5 ps
  (shift +293.5), hold at FF +0.5 ps (TT +6.4, SS +13.7), port skew 39.7 ps
  at SS, clock slew 56.1 ps at TT, IR drop 1.73%, 147 mW; its DRC check
  ended at 2,443 s.
- Flat timing: block skew 90.0 ps at SS and 70.5 ps at FF, adjacent tiles
  2.2 ps at FF (16.9 ps at SS), setup at SS +6.5 ps, hold at FF +0.5 ps and
  at SS +13.7 ps.
- Hand-off views: written from 05:46 to 06:04 UTC (MANIFEST
  ``d5f5106+changes``, the change being runs/signoff.csv, which the sign-off
  runs rewrite); the top's three Liberty views took 4.8 to 5.6 min each,
  and their hold margins equal top-24l's.

Stage times are in clean-8-stage-times.txt (tile flow 80 min and the top
from its floorplan 3 h 38 min, both beside other runs of this machine). The
sign-off runs rewrote runs/signoff.csv, which now holds this run's figures. The layout pictures of the
flow's final report are byte for byte clean-7's, which runs/ already holds.
