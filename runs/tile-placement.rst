Tile placement, runs tile-1 to tile-5
=====================================

These runs took ``rqd_tile`` from synthesis through detailed placement at
889 ps, with scan flops swapped in, the 68 clock gates of the RTL, 5% OCV and
27 ps of setup uncertainty. The goal was a placed WNS at SS no worse than
-45 ps (5% of the period).

Synthesis (ORFS Yosys, hierarchical, LVT only, no adder map, ``-noabc``)
gave 30,585 cells and 5,267 flops on the first RTL, against the plan's
28,000 and 5,000. After the scan swap the cell area is about 4,410 um2, so
the tile at 58% is 95.904 x 84.240 um (222 x 0.432 by 39 x 2.16), not the
plan's 88 x 77.

Cause and fix
-------------

In tile-1 the worst path was a function path through the byte select of the
cancel datapath, which was decoded from the shared ``tile_index`` flop::

  tile_index_q[0]$_DFF_P_/QN  62.8
  place2277/Y (BUFx3, fanout 16)  157.6
  g_stage[3].u_stage/_4057_/Y (OA21x2, fanout 21)  368.4
  place1714/Y (BUFx6f, fanout 37)  428.2
  ... g_cancel[0].u_multiply ... beat_out[0]/D  734.5   slack -8.5

The stage was changed to take the coefficient-beat match a cycle early into
one flop for each byte of its own column (commit 146558e), so the scalar
select is one AND-OR from local flops. Function paths then had +82 ps or
more.

From tile-2 on, the worst path was ``scan_en`` to the SE pins of the 5,339
scan flops and clock gates, budgeted with an input delay of 500 ps. The
buffer tree that repair builds for it moved by up to 100 ps between runs
(tile-4 changed only the clock's driving cell and fell to -84.3 ps). In both
signed-off modes ``scan_en`` is a case-analysis constant, so that path is
never timed there. The flow keeps ``scan_en`` free so that shift paths get
hold repair, and in tile-5 it times ``scan_en`` with a maximum input delay of
0, which keeps the tree within one period.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Worst path
   * - tile-1
     - first run
     - -8.5
     - tile_index_q to the cancel multiplier
   * - tile-2
     - control pins beside clk
     - +2.0
     - scan_en to SE
   * - tile-3
     - one-hot match in the stage
     - +22.8
     - scan_en to SE
   * - tile-4
     - driving cell on clk, scan port budgets
     - -84.3
     - scan_en to SE
   * - tile-5
     - scan_en flow budget 0
     - +111.2
     - chain_out[64] output path

In tile-5 the worst function paths are ``chain_out[64]`` (+111.2 ps, flop,
inverter and port buffer in 130.8 of the 242 ps allowed) and
``tile_index_q[0]`` to ``g_stage[3].u_stage/inverse_q[5]`` (+117.3 ps).
Hold at FF before the clock tree is -0.5 ps on the input and bus flops, left
to repair after the tree. The placement check and the target check both pass
on tile-5.

Not run: scan stitching, clock tree, routing, DRC, LVS and IR drop.
