Run clean-6: make signoff from a clean checkout, signed off
===========================================================

Run clean-6 is one ``make signoff`` from a fresh clone of commit 2b64387,
with build/ a link to an empty folder, from 03:40:10 to 07:50:58 UTC on
2026-12-26: 4 h 10 min 48 s, make's exit status 0. Its tile is run
tile-13 and its top run top-23. For its first 16 minutes a CI run of
commit d8224eb (five cores, lowest priority) ran beside it, and from
04:51 to 05:06 the tile's release run (``make release-tile``) ran beside
the top's global routing. runs/clean-6-stage-times.txt holds the stage
times (the rows timed "from the log before" for ``check_targets_final``
and ``handoff_abstract`` include waiting). An earlier run of the same
commit, clean-5, was ended in the tile's detailed routing when the
machine stopped; it gave no result.

Against run clean-4 (f666fec), the commit adds the ECO's skew phase
(cdf0576), pbus_in's hold margin of 62 ps and the scan inputs' setup
margin of 35 ps at global routing, with a hold buffer cap of 5% (3dfa0d8),
and out_ready's hold margin of 22 ps in the ECO (33aa862).

Result
------

::

  SIGNOFF PASS rqd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  OWN CHECK reset_x: pass
  OWN CHECK tile_shares: pass
  OWN CHECK top_shares: pass
  OWN CHECK pin_alignment: pass
  OWN CHECK tile_targets: pass
  OWN CHECK tile_scan_shift: pass
  OWN CHECK top_scan_shift: pass
  OWN CHECK flat_timing: pass

- Tile (tile-13): detailed routing 30.2 min; sign-off run 16.7 min,
  SIGNOFF PASS, its figures equal to tile-12's in runs/signoff.csv. The
  release run (``--release``) passed: SIGNOFF PASS rqd_tile, 28 passed.
- Top (top-23): global routing 27.3 min without overflow, 1,405 hold
  buffers in its repair (735, 143 and 527 in three steps, as trial
  top-22t); detailed routing 115.0 min in seven passes (11,484, 1,239,
  638, 10, 1, 1 and 0 violations), against clean-4's 88.0 min in five.
  The ECO's skew phase made 25 swaps and brought the tile clock pins from
  a spread of 30.7 ps to 17.0 ps at FF by its own estimate; its hold phase
  made 92 swaps. Sign-off run 35.1 min: every check passed, the routing
  check without a marker this time. Setup at SS +15.4 ps, hold at FF
  +3.0 ps (TT +6.6, SS +12.9); shift setup +293.6 ps.
- Flat timing (extracted, 5% derate):

  ============================  ===========  ===========
  Figure                        clean-4      clean-6
  ============================  ===========  ===========
  Flat setup at SS, worst       +13.1 ps     +5.3 ps
  Flat hold at FF, worst        -15.0 ps     +0.8 ps
  Flat hold at SS, worst        +1.1 ps      +12.9 ps
  Block skew at SS / FF         86.1 / 63.5  88.1 / 65.5 ps
  Adjacent tiles at FF          30.6 ps      15.6 ps
  ============================  ===========  ===========

  The adjacent figure is tiles (0,1) and (0,2); at SS it is 17.2 ps
  (tiles (1,1) and (1,2)). The 16 tile clock pins lie from 254.2 to
  271.7 ps at FF and from 397.7 to 419.0 ps at SS.

Thin margins, all passing: flat hold at FF +0.8 ps on ``row_data[53]``
into the row input's register (the top's paths), +1.9 ps inside a tile
and +2.3 ps on the returns; flat setup at SS +5.3 ps on ``scan_in[103]``
into tile (2,2). Top detailed routing took 115 minutes, over the aim of
90.

The block as placed: 27,436 cells in the top and 34,556 in each tile,
580,332 in all; logic cells from synthesis 460,826 (the sign-off command's
count of all levels). Power with the workload's activity at TT 147.0 mW:
137.3 mW in the 16 tiles (8.58 mW each in the tile's run) and 9.8 mW in
the top's own cells. Static IR drop: top 1.73% VDD and 1.31% VSS (12.1 and
9.1 mV), tile 0.36% (2.5 mV).

Release runs
------------

On the same build, the sign-off command's release runs (``--release``,
under which an open item fails too, and whose record check compares the
figures with runs/signoff.csv as this run wrote it) passed at both levels:

::

  SIGNOFF PASS rqd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ran from 04:51 to 05:06 UTC (14.9 min), beside the top's
global routing; the top's from 07:51 to 08:22 UTC (30.6 min), after
``make signoff`` ended. This build is release 1.0.

runs/rqd_top_routed.png, runs/rqd_tile_routed.png and the two placement
pictures are this run's (final_routing.webp.png and
final_placement.webp.png of the flow's final report), and
runs/rqd_top_routed_small.png the top's routing view reduced to 480 pixels
wide (ImageMagick ``convert -resize 480x``).
