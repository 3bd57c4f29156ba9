Trial eco-skew-a: the tile clock pins brought together on the routed top
=========================================================================

Run clean-3's routed top read its 16 tile clock pins from 249.1 to
279.8 ps at FF (sign-off timing), with tiles (0,0) and (0,1) late by 20 to
30 ps: flat timing missed the 20 ps limit between adjacent tiles and, with
the late clock, the hold of pbus_in and of the scan inputs into those
tiles (runs/clean-3.rst). The clock tree step balances on placement
parasitics, and the routed wires of one branch can come out slower than
estimated while the others come out faster, so the correction belongs on
the routed, extracted top.

The change
----------

A skew phase joins the ECO on the routed top (flow/rqd_top/eco_hold.tcl,
eco_skew_steps.tcl), after the map phase and before the hold phases, in a
session of the fast corner: the cells of a tile pin's branch (its pin
buffer, branch buffer and delay cells) swap to the SLVT cell of the same
name where every tile below the cell is late, or to the RVT cell where
every tile below it is early, one cell at a time, the tile furthest from
the median first, until each pin is within ``RQD_ECO_SKEW_TOLERANCE``
(2 ps) of the median pin or its branch has no cell left. No wire or cell
position changes, so the extracted parasitics stay valid. The setup phase
leaves the skew phase's swaps alone.

The trial
---------

The seven ECO phases were run by hand, with the flow's ``run`` target and
this commit's scripts, on a copy of run clean-3's 5_3_fillcell.odb and its
extracted SPEF, at 2 threads; then flat timing (checks/flat_timing.sh) on
the resulting netlist with clean-3's final SPEF (the swaps change no
wire). Tolerance 5 ps was tried first: 11 swaps, pins from 249.1 to
270.1 ps (spread 21.1). With 2 ps, 22 swaps (11 to SLVT on the late
branches, 11 to RVT on the early ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-3 as routed
     - trial eco-skew-a
   * - tile clock pins at FF (ECO session)
     - 249.1 to 279.8 ps
     - 254.4 to 270.1 ps
   * - ECO result, hold at FF (sign-off's view)
     - -2.6 ps, 2 endpoints
     - +3.0 ps, 0 endpoints
   * - ECO result, setup at SS
     - +18.1 ps
     - +18.1 ps
   * - flat, adjacent tiles at FF (limit 20)
     - 30.6 ps
     - 15.5 ps
   * - flat, adjacent tiles at SS
     - 40.3 ps
     - 15.9 ps
   * - flat, block skew at SS (limit 100)
     - 87.1 ps
     - 87.1 ps
   * - flat hold at FF: feedthrough; tile and top
     - -15.4 ps (144); -21.6 ps (19)
     - -4.7 ps (82); -10.4 ps (6)
   * - flat setup at SS, tile and top
     - +10.8 ps
     - -0.9 ps (1: scan_in[103] into tile (2,2))

The phase closes the adjacent-tile miss with 4.5 ps to spare and, on
clean-3's database, the sign-off hold miss too. What it leaves in flat
timing: the scan inputs into tiles (0,1) and (0,0) (-10.4 ps), which the
wider hold margin at global routing of commit f666fec is meant to close;
pbus_in into tiles (0,0) and (2,0) (-4.7 ps, 82 endpoints), whose margin
at global routing is still 22 ps; and one setup path into tile (2,2),
whose clock the phase moved 3.5 ps earlier. The trial is not a run of make:
the phase first runs in a flow run at the next clean run.

Trial top-22t: the margins at global routing
--------------------------------------------

The two hold misses left are port paths into a tile that the repair at
global routing does not reach: by its estimate, at FF, pbus_in into the
tiles of column 0 read +43.4 to about +55 ps of hold on clean-3's global
routing database and the scan inputs into tiles (0,0) and (0,1) +43.5 and
+45.5 ps, above the repair's port margin. Commit f666fec widened the
tiles' scan inputs to 62 ps; the next commit gives pbus_in the same margin
(the same 44 ps between estimate and sign-off), the tiles' scan inputs a
setup margin of 35 ps (was 25), and the repair a cap of 5% of the
instances. Trial top-22t ran the flow's global routing stage with those
settings, by hand, from run clean-4's clock tree database (4 threads):
no overflow; hold buffers 735, 143 and 527 in the three steps (clean-4:
158, 106 and 507); top cells 27,436 and 4,800.3 um2 (clean-4: 26,425 and
4,722.4); after the repair, by the estimate, pbus_in into column 0 from
+83.0 ps of hold at FF, the scan inputs into tiles (0,0) and (0,1) +90.1
and +96.1 ps, and the lowest setup at SS into a tile +3.0 ps
(scan_in[3] of tile (2,3); clean-3's global routing: -6.8 ps). The first
step's HB3xp67 buffers add about 45 ps at FF where 20 would do, so the
ports overshoot the margin; that costs setup only where setup is long.
Not routed: the next clean run carries it.
