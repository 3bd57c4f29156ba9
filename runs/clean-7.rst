Run clean-7: the top on tile views with OCV on their check arcs
================================================================

Run clean-7 rebuilt both levels on this machine from an empty build/ after
the Liberty views gained the 5% OCV on their setup and hold arcs. The tile
came from ``make tile-gds`` of commit e114f2a (18:05 to 18:54 UTC on
2026-12-26), whose tile inputs equal those of every later commit here. Then
``make signoff`` of commit d9427ee ran on that build from 19:13:48 UTC. Two
earlier starts of ``make signoff`` on the same tile (commits 2eb9122 and
7a651fd) were stopped by hand in the top's first stages, each time
because the view script changed (the driver's delay on the check arcs).
The tile is run tile-14 and the top run top-24. CI runs of commits
7a651fd and d9427ee (five cores, lowest priority) ran beside the top's
first stages and global routing, and both passed.

Result
------

::

  SIGNOFF PASS rqd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL rqd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
  OWN CHECK tile_shares: pass
  OWN CHECK top_shares: pass
  OWN CHECK reset_x: pass
  OWN CHECK tile_targets: pass
  OWN CHECK pin_alignment: pass
  OWN CHECK tile_scan_shift: pass
  OWN CHECK top_scan_shift: pass
  OWN CHECK flat_timing: FAIL

The block is not signed off by this run. The top's sign-off run fails its
clocks check on port skew at SS:

::

  FAIL  clocks       9 of 10 items passed, 410 s
          fail port_skew/func/SS/clk: 0.050484 ns (at most 0.04445), u_output_buffer/g_status[1].entry[52]$_DFF_P_/CLK at 0.5251, mean 0.5755; 2 of 253 port registers over

Flat timing misses two targets:

::

  skew at ss: block 112.6 ps, limit 100 ps
  hold at ff: top slack -1.1 ps

- Tile (tile-14): the same tile as tile-13. Its layout pictures are
  byte for byte those of clean-6, and its sign-off run passed.
- Top (top-24): global routing 29.2 min without overflow. Its hold
  repair placed 589 buffers in the HB3xp67 step and 814 in the HB2xp67
  step, and then reached the 5% buffer cap, so the HB1xp67 step placed
  only 5 (clean-6: 735, 143 and 527). 21 endpoints stayed under 0, the
  worst -10.6 ps, all on scan hops inside the output buffer. Detailed
  routing took 85.2 min in seven passes (11,142, 1,227, 523, 5, 1, 1 and
  0 violations). The ECO's skew phase made 17 swaps and brought the tile
  clock pins from 246.4 to 258.1 ps to 252.3 to 254.6 ps at FF. Its hold
  phase made 120 swaps and left hold at FF +3.0 ps, and setup at SS read
  +14.6 ps after it.
- Flat timing (extracted, 5% derate):

  ============================  ===========  ===========
  Figure                        clean-6      clean-7
  ============================  ===========  ===========
  Flat setup at SS, worst       +5.3 ps      +6.5 ps
  Flat hold at FF, worst        +0.8 ps      -1.1 ps
  Flat hold at SS, worst        +12.9 ps     +14.0 ps
  Block skew at SS / FF         88.1 / 65.5  112.6 / 78.0 ps
  Adjacent tiles at FF          15.6 ps      2.2 ps
  ============================  ===========  ===========

  The hold miss is on 8 bits of ``row_data`` into the row input's entry
  registers, the worst ``row_data[29]``. The block skew runs from
  ``u_output_buffer/g_status[1].entry[53]`` at 559.6 ps to
  ``u_output_buffer/g_data[14].entry[4]`` at 672.1 ps at SS. The tiles lie
  within 600.9 to 636.2 ps. Adjacent tiles differ by up to 16.9 ps at SS.

Cause
-----

The new tile views ask about 8 ps more hold at every tile input at FF. The
hold repair at global routing reached its 5% buffer cap in its second step,
which clean-6's did not, and left 21 of the output buffer's scan hops to
the ECO. Where a
hop has no cell to slow, the ECO's hold phase moves the capturing
register's clock earlier by swapping the buffers above it to SLVT. For one
endpoint under ``g_status[1]`` it swapped three levels of that entry's
gated tree (``clkbuf_4_10__f``, ``clkbuf_3_5_0`` and ``clkbuf_0``), the
last two only to reach its 3 ps margin, and a leaf of ``g_status[2]``.
The 64 registers of ``g_status[1]`` then clock 10 to 15 ps earlier than
the other status entries. They are port registers, so port skew fails,
and they are the block's earliest registers, so flat block skew fails
too. The late end, ``g_data[14]`` and ``g_data[42]`` and ``g_data[43]``
at 662 to 672 ps, is 10 ps later than clean-6's latest register. The
``row_data`` hold miss is on a port that the ECO gives no port margin (it
gives one to ``scan_in``, ``pbus_in`` and ``out_ready``); clean-6 met it
by 0.8 ps.

Not done in this session, for lack of time: a bound on the ECO's clock
swaps from the port skew and block skew limits, and more room for the hold
repair at global routing so that the output buffer's hops get buffers.
Either needs the top to be routed again (about 3.5 hours from global
routing).

Trial top-24e: the ECO again on clean-7's routed top
----------------------------------------------------

Commit fc306cc changes two things in the ECO on the routed top. Step 2 of
the hold phase swaps the clock buffers above a capturing register only
until its endpoint meets 0 ps (it went on to the 3 ps margin before), and
the row port takes the ECO's input port margin of 22 ps, as ``out_ready``
does. ``make signoff`` of fc306cc on clean-7's build reran the ECO and
what follows it, from 22:32:47 UTC: top-24e. The hold phase made 363 swaps,
most of them the row input's entry registers to RVT, plus four leaf
buffers of the north strip's free tree to SLVT. On ``g_status[1]`` only
the leaf went to SLVT. The phase left hold at FF +0.5 ps with the port
margins, and setup at SS read +14.4 ps after the setup phase.

::

  FAIL  clocks       10 of 11 items passed, 370 s
          fail pending/port_skew*: nothing fails under the pending row rqd_top:clocks:port_skew*: remove the row
  OWN CHECK flat_timing: miss, listed in signoff/pending
  skew at ss: block 103.8 ps, limit 100 ps

Port skew now passes, and the clocks check failed only on the pending row
that listed it, which is now removed. Every other check of the top's sign-off run passed: setup at SS +14.4 ps,
hold at FF +0.5 ps (TT +6.9, SS +14.0), port skew 40.8 ps at SS. Flat timing meets hold
at FF (+0.5 ps; the row port's entry registers) and setup at SS (+6.4 ps),
and still misses block skew at SS: 103.8 ps, from
``u_output_buffer/g_status[6].entry[49]`` at 568.3 ps to
``u_output_buffer/g_data[14].entry[4]`` at 672.1 ps. At FF the block skew
is 77.3 ps and adjacent tiles differ by 2.2 ps. The late end is the gated
trees of data entries 14, 42 and 43, which no ECO phase touches; it was
not read further in this session.

Views
-----

The tile's views were written at 19:15 to 19:18 UTC and the top's at
22:14 to 22:28 (4.5 min a corner, against 0.4 min in clean-6, for the two
timing passes over every input). OCV added to the check arcs, as listed in
``rqd_tile_CORNER_ocv.txt`` and ``rqd_top_CORNER_ocv.txt``:

==========================  =============  =============
Arcs                        FF (ps)        SS (ps)
==========================  =============  =============
Tile hold                   7.9 to 12.4    13.6 to 21.1
Tile setup                  7.3 to 20.6    12.6 to 29.7
Top hold, data ports        14.8 to 25.7   \-
==========================  =============  =============

Against timing of the same paths in the level's own netlist with the 5%
derate (``checks/view_vs_flat.sh``), slack in ps:

::

  rqd_tile fast chain_in[40]     flat      view   view-flat
  rise  hold                  -80.209   -80.192    0.017
  rise  setup                 604.633   604.046   -0.587
  fall  hold                  -88.135   -88.111    0.024
  fall  setup                 605.900   605.326   -0.574
  rqd_tile slow chain_in[40]
  rise  hold                 -123.998  -123.873    0.125
  rise  setup                 625.420   624.333   -1.087
  rqd_top fast row_data[29]
  rise  hold                 -325.537  -325.538   -0.001
  fall  hold                 -330.583  -330.581    0.002
  rqd_top slow row_data[29]
  rise  hold                 -503.257  -503.156    0.101
  rise  setup                 904.524   903.161   -1.363

The same tile hold arc without the added OCV and driver delay would read
8.9 ps better than flat timing at FF, and the top's 21.4 ps. The hold
margins of the clock-to-output arcs (``hold_margins.txt``) reach 15.4 ps
at FF and 27.5 ps at SS on the top's outputs, and 7.9 and 16.2 ps on the
tile's. runs/signoff.csv is left at clean-6's figures, the record of
release 1.0; this run rewrote it in its build only.

Pin alignment
-------------

On the final top the own check reads 16 tiles, none out of R0, and 0 of
3,864 pairs misaligned. ``checks/pin_alignment_bad.sh`` on a copy of the
final top with every tile mirrored (MX) reports 16 tiles out of R0 and
3,864 misaligned pairs, 984 of them chain pairs with a pin off its edge,
and fails, as CI also shows on the globally placed top.

runs/rqd_top_routed.png, runs/rqd_top_placed.png and
runs/rqd_top_routed_small.png are this run's (final_routing.webp.png and
final_placement.webp.png of the flow's final report, the small one
reduced to 480 pixels wide with ImageMagick ``convert -resize 480x``).
