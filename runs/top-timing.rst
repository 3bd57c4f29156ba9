Top timing at global routing, runs top-8 to top-10
===================================================

Run top-8 reached global routing with no overflow, and its detailed routing
was started from that database. Its repair at global routing fixed hold only,
so its setup misses were read in sessions of their own, in function mode at
SS, on the globally routed database. Three causes stood out, and runs top-9
and top-10 were made to remove them.

Paths of top-8
--------------

With parasitics from the global routes, function mode at SS read a worst
slack of -274 ps and a TNS of -41.4 ns. Grouped by start and end::

  endpoints  worst (ps)  from -> to
         63      -247.0  rst$_DFF_P_ -> u_output_buffer/data_read_select[*]
         16      -258.5  rst$_DFF_P_ -> u_rank_tracker/redundant[*]
          3      -256.9  rst$_DFF_P_ -> g_return[*].u_south/q[*]
          5      -146.2  rst$_DFF_P_ -> g_row[*].g_col[*].u_tile (rst)
         24       -84.9  scan_in[*] -> g_row[*].g_col[*].u_tile
         22       -86.5  tile scan_out[*] -> scan_out[*] ports
          3       -47.1  u_output_buffer/symbol_credit -> u_chain_head/credits[*]

1. The reset register sits in the north strip beside the clock port, and
   its net reaches every tile and the corners of the south strip, up to
   about 600 um away. Its path to ``g_return[0].u_south/q[81]`` took 873 ps
   from the register's output through 11 buffers and three gates.

2. The scan ports of every tile chain stood on the north edge (``scan_in``)
   and the south edge (``scan_out``), so a chain of tile row 3 began 400 um
   from its port, and one of row 0 ended 400 um from its port. Function mode
   times these ports with half a period. The three north chains of the top
   ended on the south edge too.

3. The north strip's taps hung on the clock trunk's first buffer behind 15
   delay cells, and the south strip's on the trunk's second buffer, two
   repeaters and 3 delay cells. Balanced at FF, the two strips came apart at
   SS, and with the global routes the north strip's free registers were
   clocked at 672.7 ps and the south strip's at 552.1 ps, which costs every
   north-to-south path 120 ps::

     rst$_DFF_P_/CLK                          672.7  (north, 15 delay cells)
     g_return[0].u_south/q[81]$_SDFF_PP0_/CLK 552.1  (south, one cycle on)

Run top-9: scan ports and strip taps
------------------------------------

Run top-9 restarted from the floorplan with two changes. The scan ports of a
tile in rows 0 and 1 now both stand on the north edge and those of rows 2 and
3 on the south edge, and the top's north chains have both ports on the north
edge (the stitch takes the north share from ``RQD_SCAN_NORTH``, set with the
port places). The strip taps now hang on the H-tree at the level of the tile
buffers (the row-0 line for the north strip, the south split point for the
south strip), and the delay cells for the tiles go ahead of the eight tile
buffers.

The first clock tree of top-9 read -573 ps at SS. The path ran from the last
flop of a north chain to its new ``scan_out`` pin on the north edge through
a port buffer still placed on the south edge (449 ps of wire at the end),
because the stitch put the ``scan_in`` buffer on the north row and the
``scan_out`` buffer on the south row whatever the port's edge. The stitch now
puts each port buffer in the core row on its pin's edge. On the tile, whose
ports keep their edges, the stitched database came out byte for byte the
same as before.

The clock tree of top-9 after that fix::

  Clock: pass 0, tiles 307.8 ps, north_free 266.0 ps, south_free 316.7 ps, south_gated 336.2 ps, north_gated 279.5 ps
  Clock: delay cells tiles 2 north_free 5 south_free 1 south_gated 0 north_gated 4
  Clock: balanced at FF, tiles 334.2 ps, north_free 332.3 ps, south_free 330.6 ps, south_gated 335.8 ps, north_gated 330.6 ps
  Clock: tile pins from 398.0 to 409.3 ps at SS
  Clock: tile pins from 227.3 to 235.9 ps at FF
  Clock: groups at SS, north_free 608.5 ps, south_free 580.6 ps, south_gated 598.7 ps, north_gated 611.9 ps
  [INFO RSZ-0032] Inserted 2038 hold buffers.
  Summary: setup WNS: worst slack max -40.6

The repair after the tree needed 2,038 hold buffers, against 5,035 in top-8,
since the strips now reach their registers through buffers and wire like the
tiles' and no longer through long chains of delay cells that are fast at FF.
The tile pins spread by 11 ps at SS and 8.6 ps at FF, because the row-0 line
and the south split now carry the strip feeds as well.

At global routing, setup repair started from -280.7 ps on 200 endpoints and
stalled at -120.1 ps after 450 passes, every one of them on the reset
register's fanout (``g_return[0].u_south/q[81]``, the output buffer and the
rank tracker). Buffering and sizing cannot bring a single register's net
across 600 um in one cycle, so the run was stopped there.

Run top-10: a reset register in each strip
------------------------------------------

The RTL now has two reset registers (module ``rqd_reset_register``), both
loaded from the synchronizer in the same cycle. The north one, fenced in the
north strip, serves the row input, the chain head, the north return
registers and tile rows 0 and 1. The south one, fenced in the south strip,
serves the output buffer, the rank tracker, the south return registers and
tile rows 2 and 3. The reset timing at the ports is unchanged, and the bench
passes its 15 runs with the same figures (16, 2,269 and 91 cycles).

Top-10 was built at 7 threads from synthesis to global routing. Its clock
tree balanced in three passes (tiles 360.4 ps at FF, the four strip groups
between 353.7 and 365.3 ps), with the groups between 635.9 and 666.3 ps at
SS against 455 + 205 ps for the tiles' registers. At global routing the
flow's repair found only 13 setup endpoints, all scan paths into tile rows 1
and 2 (-83 ps after repair, flow mode, global route estimate), and no reset
path among them::

  [INFO RSZ-0094] Found 13 endpoints with setup violations.
      final |  4 | 27 | 0 | 0 | 0 | -0.0% | -83.185 | -364.8 | -364.8 | 7 | g_row\[2\].g_col\[3\].u_tile/scan_in[1]
  [INFO RSZ-0046] Found 1472 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1647 hold buffers.

Global routing ended with no overflow (8.05% of the resources in use).
Function-mode timing in sessions of one corner, with placement parasitics,
read -75.4 ps of setup at SS and -78.6 ps of hold at FF, the hold on the
return from tile (3, 2) to its south register. Those sessions estimate clock
wires with the platform's RC, and the flow's own sessions, which estimate
them as M5, see no such miss, so only the extracted top can settle it.

The first scan shift simulation of the top, on the netlist of top-10's clock
tree stage, stopped in Icarus::

  error: 'clk_tiles_0_east' has already been declared in this scope.

Each drawn tree buffer and its net had the same name. The clock tree script
now names the nets with the suffix ``_net``. Top-10's tree had been built
before that fix, so its 72 drawn nets were renamed by the same rule on its
globally routed database before detailed routing. A rebuild from the
committed scripts gives them those names at once. With the names fixed, the
simulation shifts all 173 chains (91,078 flops, 16 tiles of 5,271 and the
top's 6,742) in 77 minutes on one core.

Hold ECO on a routed database
-----------------------------

An ECO stage for the routed top (extraction, ``repair_timing -hold``,
legalization of the new cells only, incremental global routing, detailed
routing) was written and first run on a copy of the routed tile. At a
3 ps margin it found 27 endpoints and inserted nothing, since all were
already above 0 ps. At 12 ps, to make it insert, it added 1,575 buffers,
and incremental global routing then stopped::

  ECO: 1575 cells new or resized, 3150 pins on nets to route, 0 wires taken up
  [ERROR GRT-0116] Global routing finished with congestion.

The resizer had already dropped the wires of every net that it split. The
stage was not run on the top, whose detailed routing needed about an hour
at 14 threads, and was taken out of the flow. The top is finished as
routed.

Detailed routing of top-10
--------------------------

Detailed routing of top-10 ran at 14 threads. Its first three passes::

  [INFO DRT-0199]   Number of violations = 16371.   (pass 0, 36 minutes)
  [INFO DRT-0199]   Number of violations = 3589.    (pass 1, 48 minutes)
  [INFO DRT-0199]   Number of violations = 2966.    (pass 2, 40 minutes)

  Viol/Layer       M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
  CutSpcTbl         0    0    0    0  112    0   58    0    6    0    1    0
  EOL               0   98    0   54    0   88    0    8    0    1    0    0
  Metal Spacing    53   66    0  383    0   98    0   32    0   16    0    2
  Recheck           9  219    0  170    0   23    0    5    0    1    0    0
  Short             0  163    7   92    2   76    0    6    0   11    0    0
  eolKeepOut        0  450    0  191    0  425    0   35    0    4    0    0

Most of each pass after the first ran on one thread: the last tenth of the
second pass took 8 minutes at 100% CPU of the 1,400% given. At that rate the
route would not have converged within the working session, and the router
saves nothing before it ends, so the run was stopped in its fourth pass and
started again with ``DETAILED_ROUTE_END_ITERATION=1`` on the command line
(not in the committed flow), to take a database with the violations of its
second pass on to the final report, GDS and the sign-off checks, so that
every other miss could be measured. That setting ends the router after its
second pass, not its first. The rerun repeated the first pass exactly
(16,371 violations) and was in its second pass when this record was
written. Where the violations lie has not been read yet: the router writes
its report only at the end of a pass that is a multiple of five, or at its
end.

Top-10 after two passes
-----------------------

The rerun ended after its second pass with 3,589 violations, exactly as the
first run had, and went through the final report and the GDS merge. The
flow's final report (flow mode, extracted, both corners) reads setup
-18.6 ps and hold -40.5 ps, with 425 hold violations. The sign-off command
was run on it with its timing and layout groups only (``--only`` corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
placement, grid, routing, antenna, ir, power), so the run is no sign-off::

  PASS  placement, parasitics, corners, power, grid, exceptions, clocks, constrained, sdc, ir
  FAIL  slack   setup/func/SS: -0.025994 ns, scan_in[105] to g_row[2].g_col[2].u_tile/scan_in[5]; 6 of 17267 endpoints miss
                hold/func/SS: -0.033857 ns, scan_in[161] to u_row_input/input_entry[65]$_DFF_P_/SI; 3 endpoints miss
                hold/func/FF: -0.014932 ns, same path; 399 of 17267 endpoints miss, by 1.019 ns in all
  FAIL  electrical  slew/func/SS: 32 pins over; worst output1665/A 0.3564 ns (at most 0.32),
                u_output_buffer/g_data[31].entry[63]$_DFF_P_/SE 0.3493 ns

Every setup miss is a function-mode scan path from a port into a tile of
rows 1 and 2, which stand two rows from either edge. The worst hold misses
are on a north chain's ``scan_in`` port into the row input, and the 399 at
FF are mostly a few ps each. The slew misses are on the output buffer's
scan enable pins and one port buffer. The return paths, the reset
registers' fanout and the tile-to-tile paths meet at every corner in this
run. Pin alignment on the final top finds 0 of 3,864 pairs misaligned, and
static IR drop reads 1.77% on VDD and 1.32% on VSS at the plan's bump points
(limit 2% at the top), and the share check reads 0.69% SLVT and 8.90% hold-buffer area (5,236
buffers), over the limit of 8%.

Not run on it: drc, lvs, equiv, rtl, gatesim, structure, crossings, levels
and the rest of the function group, the scan shift simulation of the final
netlist and the hand-off views.

Flat timing of the assembled block (checks/flat_timing.sh, both final
netlists and SPEFs) fails with 11 problems::

  setup at SS: tile-to-tile +242.0, return +234.0, feedthrough +157.8, tile-to-top -92.6 ps (24), top -2.4 ps (2)
  hold at FF:  tile-to-tile +32.8, return +2.7, feedthrough -28.6, tile-to-top -27.7, inside tile +1.1, top -14.3 ps
  skew at ss: block 104.9 ps, limit 100 ps
  skew at ff: tiles (0,0) and (1,0) differ by 22.5 ps, limit 20 ps

The tile-to-top setup misses are the scan paths above. The adjacent-tile
skew between rows 0 and 1 comes from the north strip's taps, which now load
the row-0 clock line; the next tree should feed them through a buffer of
their own from the north split point.
