Top scan stitching, clock tree and global routing, run top-6
=============================================================

Run top-6 took the placement of top-5 (RTL of commit 9015061) on through
scan stitching, the top's own clock tree script and the repair after it, at
4 threads. The tile's views now come from the routed tile of run tile-7:
its abstract is the same file as before, so the placed database was kept,
and its Liberty now has the tile's clock tree (insertion 205.4 ps at SS and
122.7 ps at FF, clock pin 6.0 fF). Top synthesis and placement were not run
again on these views, so a clean build of the top will differ from this run
in its placement.

Scan stitching
--------------

The top's 6,741 scan flops split 1,521 north and 5,220 south of the middle,
so the north strip gets 3 chains of 507 and the south strip 10 of 522. The
chains take port bits 160 to 172. A north chain ends at its scan_out pin on
the south edge, 400 um away, which is the worst function-mode path of the
run (below).

Clock tree
----------

The H-tree, the strip taps and the balancing are described in the
specification. Four problems were found on the way, each in its own trial
run on the same placement:

1. The first trial used views written from the placed tile, whose clock pin
   carried the tile's whole unbuffered clock net (1,144 fF). The last H-tree
   buffer then took 1,100 ps to its pins. Views written from the tile's
   clock tree stage (1.6 fF) were used for the later trials.

2. The tree builder left every tap alone::

     [WARNING CTS-0105] Net "clk_tap_south_free" already has clock buffer clk_tap_south_free. Skipping...

   The taps had been marked as timing-repair cells (source type TIMING), which
   the builder takes for a tree already built. Without the mark it builds
   all four tap trees and the 88 gated trees.

3. With one tap a strip, the registers behind the clock gates arrived up to
   517 ps after the free-running ones in the south strip (810 against 293 ps
   at SS), and hold repair stopped at its buffer limit::

     [INFO RSZ-0032] Inserted 7083 hold buffers.
     [ERROR RSZ-0060] Max buffer count reached.

   Each strip now has a tap for its clock gates and one for its other
   registers, and each tap's registers are balanced on their own.

4. Balanced at SS, the gated and free groups still came apart by about
   100 ps at FF (out_data[54]/SI: launch 303 ps, capture 401 ps), because a
   clock gate is about five times faster at FF while a buffer is less than
   twice as fast. The balance is now made at FF.

The balanced tree, at FF with placement parasitics and clock wires as M5::

  Clock: balanced at FF, tiles 328.5 ps, north_free 331.1 ps, south_free 326.5 ps,
         south_gated 328.1 ps, north_gated 332.8 ps
  Clock: tile pins from 387.1 to 387.8 ps at SS
  Clock: tile pins from 223.9 to 224.4 ps at FF
  Clock: groups at SS, north_free 619.2 ps, south_free 572.4 ps, south_gated 583.8 ps,
         north_gated 627.2 ps

The tiles' registers are at 593 ps at SS (pins plus 205.4 ps), so the
strips lie within 21 ps below and 34 ps above them at SS. The 16 tile pins lie
within 0.7 ps of each other. The balance took one delay cell ahead of the
root, 13 ahead of each north tap and 3 ahead of the south free tap.

Repair after the tree
---------------------

With a hold margin of 10 ps, repair stopped at its buffer limit again with
7,108 buffers and -19.6 ps left, since nearly every scan hop between two
registers under different leaf buffers is a few ps short once the 5% derate
is applied. At a margin of 0 the repair closed hold with 3,366 buffers::

  [INFO RSZ-0046] Found 2578 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3366 hold buffers.
  Summary: top cells 23783 (taps 15360 apart) 4188.9 um2, flops 6743, SLVT 1.3%
  Summary: setup WNS: worst slack max -105.2
  Summary: hold worst: worst slack min -0.6

The repair at a margin of 0 was run on the database that the script saves
just before its repair step (4_1_cts_balanced.odb), not as a new run of the
whole script. The 3,366 hold buffers are 5.9% of the top's cell area.

In the flow's own mode (scan_en free) setup is still 105 ps short, on the
three north chains' scan_out paths and on the clock gates' test enables,
which the sign-off modes hold constant. Function-mode timing in sessions of
one corner each (timing.tcl, placement parasitics, platform clock wire RC)
reads::

  stage 4_cts, mode func, corner slow: setup WNS -76.3 ps, TNS -2544 ps
  stage 4_cts, mode func, corner fast: hold worst -67.6 ps
  return 0 tile (3,0) to south register min  -53.0
  return 0 north register to tile (0,1) min  -28.0

The hold misses at FF between the tiles and the return registers did not show
in the repair session, which loads both corners and estimates clock wires as
M5. They are estimates until the top is routed and extracted.

Global routing: stopped at pin access
-------------------------------------

Global routing stops before it starts::

  [ERROR DRT-0073] No access point for g_row\[0\].g_col\[0\].u_tile/bus_in[0] (rqd_tile).
  (and the same for rows 1 to 3)

Only bit 0 of bus_in, and only in column 0, fails. The pin is on M4 on the
tile's west edge, on the top's M4 track, like the other 143 bits and like
bus_in[0] of columns 1 to 3, which pass. The error is already there on the
floorplan database. Each of the following was tried in a scratch session of
pin access alone, and none of them removed the error:

* removing every supply shape of the top, and every standard cell;
* moving the port buffer of the net, and moving the four pbus_in port pins of
  bit 0 by 2.4 um;
* swapping the net of tile (1,0)'s pin with that of tile (1,1), and
  disconnecting every other pin of tile (1,0);
* moving the column-0 tiles east by 0.432, 4.32 and 21.6 um;
* moving the tile's bottom M4 obstruction 0.048 um further from the pin;
* pin_access with -min_access_points 1, with -via_access_layer M5, and with
  via-in-pin access from M3 to M5.

The pin is reachable only from the side, since the abstract obstructs M5
over the west edge (the east edge, where M5 is open above bus_out, passes).
The error follows the column-0 tiles wherever they stand and whatever their
pin connects to, which suggests that the router computes the access of a
class of like instances once, on one member, and that the column-0 tiles
form a class of their own.

Pin access was then run on the placed top's DEF read with other tile
abstracts. With the raw abstract that OpenROAD writes, which obstructs only
the tile's own metal, pin access passes. With the project's abstract, which
obstructs M1 to M6 over the whole tile less each pin grown by one pitch, it
fails. The layers were then opened one at a time:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Pin access
   * - project's, as in top-6
     - DRT-0073 on bus_in[0] of the column-0 tiles
   * - no M4 obstruction
     - DRT-0073 on chain_in[0] of the column-0 tiles
   * - no M1 to M3 obstruction
     - DRT-0073 on bus_in[0]
   * - no M5 obstruction
     - passes
   * - M5 open one pitch round each M4 pin
     - DRT-0073 on bus_in[0]
   * - M5 open three pitches above each M4 pin
     - DRT-0073 on chain_in[0] (an M5 pin)
   * - each pin layer open two pitches round its pins, and the layer above
       open three pitches, where the tile has no metal of its own
     - passes

The abstract script now does the last of these. The router needs a via from
above to reach these pins, and the tile's own metal, taken from the raw
abstract, stays obstructed. To go on at once, the clock tree database of
top-6 was written out as DEF and read back with the new abstract, so that
the tile master carries its new obstructions. (Changing the obstructions of
the master inside the database was tried first and had no effect on the
router.) Pin access then passes in the global routing step (230 s).

Global routing: congestion in the south strip
---------------------------------------------

Global routing then ran 90 extra iterations without removing its overflow
and was stopped. The congestion report after 15 iterations lists 12,548
overflowing edges, most of them horizontal, and half of them within x = 280
to 360 um of the south strip, where the output buffer's 4,096 flops and
their read selects sit next to the out_* ports::

  violation type: Horizontal congestion
    srcs: net:clknet_0_u_output_buffer\/g_data\[26\].entry_clk ...
    comment: capacity:24 usage:48 overflow:24
    bbox = (294.1200, 26.2200) - (294.6900, 26.7900)

The south strip is 28% full on average, so the placement's target density
of 0.60 let the output buffer pack far more tightly than its wiring needs.
The next run (top-7) places the top again from synthesis on the new
abstract with a target density of 0.35, at 8 threads.

Runs top-7 and top-8
--------------------

Top-7 placed the top again from synthesis on the new abstract at a target
density of 0.35, at 8 threads, and stitched, built the tree and repaired as
in top-6 (3,758 hold buffers). Global routing then stopped at once::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (353, 28) usage=3818 limit=3300

The gcell (353, 28) is at x = 201 um, y = 16 um, in the middle of the south
strip. Spread along the strip, the output buffer's west-east wiring needed
more tracks than the 30 um strip has on M2 to M6 in all. Packed (top-6) or
spread (top-7), the strip is too thin for that logic, so top-8 doubles it to
60 um (die 423.792 x 444.960 um) and places at 0.45.

Top-8 at the clock tree stage, placement parasitics::

  Summary: die 423.792 x 444.960 um, top cells 25191 (taps 16480 apart) 4318.1 um2, flops 6743, SLVT 1.2%
  Summary: south_strip: 15727 cells, 2947.4 um2 in 21166.0 um2, utilization 13.9%
  Clock: balanced at FF, tiles 347.9 ps, north_free 345.2 ps, south_free 346.0 ps,
         south_gated 346.5 ps, north_gated 345.6 ps
  Clock: groups at SS, north_free 651.7 ps, south_free 603.6 ps, south_gated 605.2 ps,
         north_gated 658.4 ps
  [INFO RSZ-0032] Inserted 5035 hold buffers.
  Summary: setup WNS: worst slack max -118.5   (flow mode, scan_en free)
  Summary: hold worst: worst slack min -3.4

The tiles' registers are at 425.3 + 205.4 = 630.7 ps at SS, so the strips
lie within 27 ps of them at SS and 3 ps at FF. The 5,035 hold buffers are
about 8.5% of the top's cell area (0.0729 um2 each), over the limit of 8%,
against 3,366 in top-6.

Global routing of top-8 ended with no overflow on any layer::

  M2  7.78%   M3 18.19%   M4 11.45%   M5  5.52%   M6  2.32%   M7  0.16%
  Total          8899784        763216            8.58%             0 /  0 /  0

Its first repair, in the flow's mode, spent its time on scan_en, which the
repair now leaves out (sign-off holds it constant). The second found 249
setup misses and spent over 900 passes on the north chains' scan_out paths
(-237.9 ps, scan_out[161]) without gain, so the repair at global routing now
fixes hold only and leaves setup to sign-off. The north chains end at their
scan_out pins on the south edge, about 440 um away. Placing those pins on the
north edge would take that path away.

Hold repair at global routing added about 900 buffers for 1,198 endpoints
(placement of top-8, GRT parasitics). Function-mode timing of the globally
routed top in sessions of one corner each (timing.tcl, placement
parasitics, platform clock wire RC)::

  stage 5_1_grt, mode func, corner slow: setup WNS -96.5 ps, TNS -1743.4 ps
  stage 5_1_grt, mode func, corner fast: hold worst -114.1 ps
  return 0 tile (3,0) to south register min    -49.7   (fast)
  return 0 north register to tile (0,1) min    -36.5   (fast)
  bus row 0 pbus_in to tile (0,0) min           23.1   (slow)

Detailed routing of top-8 started at 8 threads. Its first pass took about
58 minutes and ended with 15,537 violations::

  [INFO DRT-0199]   Number of violations = 15537.
  [INFO DRT-0195] Start 1st optimization iteration.

The run was still in its second pass at the end of this work, so the top has
no detailed route, GDS or sign-off run yet.
