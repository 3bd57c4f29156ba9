Run clean-4: make signoff from a clean checkout
===============================================

Run clean-4 is one ``make signoff`` from a fresh clone of commit f666fec,
with build/ a link to an empty folder, beside the project's checkout, from
22:39:27 UTC on 2026-12-25 to 02:05:21 UTC: 3 h 25 min 54 s, make's exit
status 2. Its tile is run tile-12 and its top run top-22. Its first 25
minutes ran beside the end of run clean-3's top sign-off run, and from
23:33 a trial of our own (top-22t, 4 threads) ran beside its global
routing. runs/clean-4-stage-times.txt holds the stage times (the rows
timed "from the log before" for ``check_targets_final`` and
``handoff_abstract`` include waiting).

Against run clean-3, commit f666fec changes one setting: the tiles' scan
inputs take a hold margin of 62 ps (was 22) in the repair at global
routing (runs/clean-3.rst, cause 1).

Result
------

- Tile (tile-12): the database of tile-8 to tile-11 (routed database
  SHA-1 893bbea5...); detailed routing 28.2 min; sign-off run SIGNOFF PASS.
- Top (top-22): global routing without overflow, 771 hold buffers (clean-3:
  725); detailed routing 88.0 min, passes 11,487, 1,215, 688, 14 and 0
  violations; the ECO left hold at FF +3.0 ps and setup at SS +22.8 ps.
  Its sign-off run (35.0 min):

  ::

    PASS  slack        36 of 36 items passed, 90 s
    PASS  clocks       10 of 10 items passed, 350 s
    FAIL  routing      5 of 6 items passed, 634 s
          fail rules/Corner_Spacing/M4: 1 in .../signoff/rqd_top/routing/violations.txt: VDD and u_output_buffer/net6799 at 270.800 32.103 um
    PASS  drc          3 of 3 items passed, 617 s
    SIGNOFF FAIL rqd_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

  Slack passes now in both modes and at every corner (hold at FF
  +3.0 ps, TT +6.8 ps, SS +12.0 ps; setup at SS +22.8 ps): the wider
  margin closed clean-3's miss. The one miss is a corner-spacing marker on
  M4 between a VDD strap and a signal net of the output buffer, which the
  router's own count (0 after pass 4) does not include; clean-3's route of
  the same netlist region had none. It is the router's outcome of this
  run, not yet fixed in the flow.
- Own checks: scan shift at both levels, reset, pin alignment, cell
  shares and tile targets pass; flat timing fails:

  ::

    VIOLATION hold at ff: feedthrough slack -15.0 ps
    VIOLATION hold at ff: top slack -2.7 ps
    VIOLATION skew at ff: tiles (0,0) and (1,0) differ by 23.8 ps, limit 20 ps
    VIOLATION skew at ff: tiles (0,1) and (1,1) differ by 30.6 ps, limit 20 ps
    VIOLATION skew at ff: tiles (0,1) and (0,2) differ by 28.0 ps, limit 20 ps

  The scan inputs into tiles (0,0) and (0,1), at -21.6 ps in clean-3,
  now pass. The skew misses are clean-3's (this commit has no skew
  phase); the feedthrough is pbus_in into tile (0,0) (144 endpoints),
  whose margin this commit left at 22 ps; the top's -2.7 ps is out_ready
  into the output buffer's out_last and out_first.

What follows
------------

Commits cdf0576 (the ECO's skew phase, trial eco-skew-a) and 3dfa0d8
(pbus_in's hold margin, the scan inputs' setup margin, trial top-22t)
address the skew and the feedthrough, and commit 33aa862 gives out_ready
the ECO's port margin (22 ps). A margin for out_ready at global routing
was tried and dropped: from clean-4's clock tree that stage inserted 564
hold buffers in its HB2xp67 step against 143 without it (the row port
with it too: 608). None of them has been through a clean run. The corner-spacing marker has no fix in the flow yet.

Probe of the marker (after the run, by hand, on clean-4's build)
----------------------------------------------------------------

The marker lies between a VDD landing pad on M4 of the M5 strap's via
stack (VIA45 and VIA34 at x 270.672 to 270.792 um, y 32.107 to 32.153 um)
and the end of net6799's M4 wire near (270.817, 32.088) um. The router's
own check, ``drt::check_drc`` with ``-box`` round the output buffer, run
on the routed 6_final.odb, finds it in 25 s, and one more corner-spacing
marker between two of the output buffer's clock nets near (276.5, 23.9)
um, which the sign-off command's routing check did not list; the router's
report after its last pass said 0. An incremental repair was tried:
net6799's wire removed and ``detailed_route`` run again on
5_3_fillcell.odb. The router redid track assignment and detailed routing
of every net, not of the one net, and was stopped after 3 minutes of its
first pass. This router offers no cheap repair on the routed database, so
the flow has none; a marker of this kind depends on the route of the run.

runs/rqd_top_routed.png is now this run's routing view of the top
(final_routing.webp.png of the flow's final report), and
runs/rqd_top_routed_small.png the same reduced to 480 pixels wide
(ImageMagick ``convert -resize 480x``).
