Tile rerun and hold ECO attempt, run tile-7
===========================================

The scan stitch script became one script for both levels (the top's chains
start at port bit 160 and keep to the north or south strip), and it now names
the port buffers and their nets with underscores (``scan_in_buffer_3``), so
the old renaming ECO is no longer needed. That change restarted the tile at
scan stitching. Run tile-7 is that rebuild, at 8 threads, from the same
placement as tile-5 and tile-6.

The rebuild gave the same figures as tile-6, which shows the names do not
steer the tools::

  ECO before: slow setup 64.0 ps, hold 16.6 ps
  ECO before: fast setup 177.2 ps, hold 1.8 ps
  [INFO DRT-0199]   Number of violations = 9500.   (pass 0)
  [INFO DRT-0199]   Number of violations = 0.      (last pass)

Detailed routing took 68 minutes and global routing 7. Global routing ended
with no overflow (23.3% of the resources in use).

Hold ECO
--------

Hold at FF is +1.8 ps inside the tile, and flat timing of the partition is
expected to read 4 to 6 ps worse, so a hold ECO on the routed tile was tried.
It read the routed database before metal fill, extracted it, read the SDC in
function mode (shift paths already meet hold), removed the fillers, started
incremental global routing, ran ``repair_timing -hold -hold_margin 8``,
legalized only the new buffers, and routed again.

The first try used the flow mode (scan_en free) and a 12 ps margin. It found
2,311 endpoints under the margin and added 2,269 buffers (+3.3% area), which
would have taken the hold-buffer share past 8%, and incremental global
routing then stopped on congestion::

  [ERROR GRT-0116] Global routing finished with congestion.

The second try, in function mode with an 8 ps margin, added 1,060 buffers
for 1,070 endpoints. Incremental global routing passed, but no existing wire
was cut for the new buffers (the script found none on their nets), detailed
routing started over on all 298,936 guides with 300,388 violations in its
first pass, and it ended in a crash::

  Error: checkConnectivity break, net scan_in[2]
  Segmentation fault

The ECO stage was dropped. The tile is signed off as routed by the flow,
with +1.8 ps of hold at FF, and flat timing will show whether that margin is
enough. A later attempt should raise the function-mode hold margin in the
flow itself, before detailed routing, instead of patching the routed
database.

Hold ECO on tile-8's final database
-----------------------------------

A hold ECO script was tried again on a copy of tile-8's 6_final.odb, one
thread, beside the top's routing: extraction, ``remove_fillers``,
``global_route -start_incremental``, ``repair_timing -hold`` with HB1xp67
freed and a 4 ps margin, legalization of the new cells only, the wires of
their nets taken up, ``global_route -end_incremental`` and
``detailed_route``. The margin found 50 endpoints and the repair inserted
16 buffers (32 nets to route, whose wires the resizer had already dropped).
Incremental global routing stopped as before::

  [ERROR GRT-0116] Global routing finished with congestion.

With ``-allow_congestion`` it rerouted the 16 nets (GRT-0115, a warning),
and detailed routing then loaded guides for every net of the tile
(133,854 vertical wires in track assignment) and began to route the whole
tile again, which at one thread would have taken hours. It was stopped.
The router keeps no existing wire here, so an ECO on a routed database has
to hand it only the changed nets, for example by holding every other net
as special wiring in a scratch database and splicing the new routes back.
That script has not been written, and no ECO stage is in the flow.

Router probe: guides only on the nets to route
----------------------------------------------

Whether the router keeps the wires of nets that have no guides was probed
on tile-8's 6_final.odb, one thread, with no cell changed: the wires of 20
two-pin signal nets were taken up, the guides of the other 34,204 nets
were cleared (``clearGuides``), and ``detailed_route`` ran with at most
five passes::

  [INFO DRT-0157] Number of guides:     82
  [INFO DRT-0199]   Number of violations = 523.     (pass 0, 2 hours 26 minutes)
  Viol/Layer          M1     M2     M3
  Metal Spacing      185    336      1
  Total wire length = 132169 um.

The router read only the 20 nets' guides and kept every other wire (the
total wire length is the whole tile's), but its first pass still visited
every part of the die, and it reported 523 metal spacing items on M1 and
M2, which the routed tile did not have. The probe was stopped after that
pass, so whether later passes clear them, and where they lie, was not
read. An ECO stage on this route would take about a full pass of the
router's time per round (on one thread; the flow routes the tile at 8).
