Tile clock tree and routing, run tile-6
=======================================

Run tile-6 took the placement of tile-5 (RTL of commit 146558e, 95.904 x
84.240 um) on through scan stitching, the clock tree, global and detailed
routing, fill and GDS, at 8 threads. Nothing before detailed placement was
changed, so its databases were kept.

Scan stitching
--------------

The 5,271 scan flops are split by x into ten slices of 527 or 528, one for
each pair of scan ports, and each slice is stitched from north to south in
bands of eight rows (2.16 um), serpentine within a band. Each scan port gets
a BUFx2 beside its pin, and the tie cells that held scan_out low are
removed. The chain wire from flop to flop is 1.29 to 1.43 um a flop, about
7.1 mm in all, and half-perimeter wire length grew by 2%. The target check
traces every chain and fails on a merged chain, on a chain in random order
(23 um a flop) and on an unstitched database.

Clock tree
----------

The tree is built from the tile's clk pin with LVT buffers (BUFx4, BUFx8,
BUFx12) and clock wires estimated as M5. The builder makes one tree for the
68 clock gates, one for the 1,036 ungated flops and one below each gate.
Insertion delay at SS is about 256 ps to an ungated flop::

  clkbuf_leaf_61_clk_regs/Y (BUFx8_ASAP7_75t_L)   255.64
  tile_index_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) 255.90

Repair after the tree, with the SDC read again so that the port budgets
count from the mean clock arrival, found no setup violation and 3,210 hold
endpoints, almost all of them SI pins where the chain crosses from one clock
branch to another, and the chain_in and bus_in flops, which sit later than
the mean arrival. It inserted 3,925 hold buffers (BUFx2), 5.85% of the cell
area::

  [INFO RSZ-0046] Found 3210 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3925 hold buffers.

Global routing
--------------

Global routing ended with no overflow on any layer (M2 42.8%, M3 32.0%, M4
25.8%, M5 3.0%, M6 4.2%), setup WNS +50.5 ps at SS on tile_index_q to
g_stage[3].u_stage/inverse_q[5], and 221 more hold buffers.

Detailed routing and final
--------------------------

Detailed routing started with no overflow and setup met at global route.
It took 76 minutes, most of them in the first two passes::

  [INFO DRT-0199]   Number of violations = 9500.   (pass 0)
  [INFO DRT-0199]   Number of violations = 1108.   (pass 1)
  [INFO DRT-0199]   Number of violations = 0.

Signal wire is 132 mm, almost all on M2 to M4. Fill, the final database and
the GDS followed. With the flow's extracted SPEF read for each corner, setup
WNS is +64.0 ps at SS and the worst hold is +1.9 ps at FF, on an SI hop
between two pivot rows of stage 3. That is below the 6 ps that hold repair
aimed for, so flat timing of the top may show a hold miss of a few ps here.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold FF (ps)
     - Cells
     - Utilization
     - Hold buffers
   * - placed (tile-5)
     - +111.2
     - -0.5
     - 29,027
     - 57.3%
     - 0
   * - clock tree
     - +91.7
     - +5.9
     - 34,335
     - 64.0%
     - 3,925 (5.85% of area)
   * - global route
     - +50.5
     - +6.0
     - 34,556
     - \-
     - 4,146
   * - final
     - +64.0
     - +1.9
     - 34,556
     - 64.2%
     - 4,144 (6.15% of area)

SLVT stays at 161 cells (0.5%). The target check passes on the final
database, with every chain traced through its hold buffers.

Sign-off
--------

The full sign-off run on 6_final.odb and 6_final.gds ended in SIGNOFF FAIL
with 23 checks passed. Setup (+64.0 ps at SS) and hold (+1.9 ps at FF)
equal the flow's figures, and drc, lvs, equiv, rtl, clocks, crossings,
bench, gatesim, coverage and mutants pass. Three checks failed for one
cause::

  fail SS: 40 of 34224 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0], ...
  error run: the parasitics do not fit the layout (net scan_out_buffer\[8\] not found)

The stitch named the scan port buffers and their nets after the port bit,
with brackets (``scan_out_buffer[8]``). The netlist escapes such a name, but
the SPEF reads it as a bit of a bus that does not exist. A scripted ECO stage
on the routed database (7_eco.odb) renames the 20 buffers and 10 nets with an
underscore, and changes nothing else, so the GDS of the final stage still
matches it. On 7_eco.odb, parasitics, slack, electrical, corners, clocks, lvs,
power and ir pass (run rqd_tile-eco): power 8.58 mW on the workload, static
drop 0.36% (2.5 mV) against the tile's 1.0%, clock skew 17.3 ps. The fourth check, record, fails until a full run is made with
--record.

A second full run on 7_eco.odb with ``--record`` (run rqd_tile-record)
passed 26 checks, among them slack in both modes at SS, TT and FF, drc,
lvs, equiv, rtl, gatesim, coverage, mutants, power and ir. Its only failure
was the pending row for record, which had nothing left under it and has been
removed; runs/signoff.csv holds its figures::

  SIGNOFF FAIL rqd_tile (not signed off): 26 passed; failed: record
  fail pending/*: nothing fails under the pending row rqd_tile:record: remove the row

No run after that removal has been made, so the tile has no SIGNOFF PASS
yet.

Tile-8: the tile rebuilt on a new machine
-----------------------------------------

The build folder did not carry over to a new machine, so ``make tile-gds``
rebuilt the tile from the committed files at 8 threads (run tile-8, RTL
146558e, the inputs of tile-7). It repeats tile-7 to the digit::

  [INFO DRT-0199]   Number of violations = 9500.   (pass 0, as tile-7)
  [INFO DRT-0199]   Number of violations = 0.      (last pass)
  finish: setup WNS 64.01 ps, hold 1.76 ps, cell area 4,941 um2 (64.2%)

From RTL to GDS it took 2 hours 13 minutes, 106 minutes of it in detailed
routing, where tile-7 had taken 68.

The full sign-off run (``signoff run signoff/rqd_tile.toml -j 4 --record``,
sign-off command 1.6d, 32 minutes) gives::

  SIGNOFF PASS rqd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal those in runs/signoff.csv (setup +64.0 ps, hold +1.85 ps,
skew 17.3 ps, static drop 0.36%, 8.58 mW). The drc check ran on 36 of the
tile's 90 windows, judged no item, and left 12,018 markers in the 12 rules
that stock blocks break too unjudged. The project's own checks on the final
tile pass: scan shift (10 chains, 5,271 flops, now in Verilator), cell shares
(hold buffers 6.15% of cell area, utilization 58.33% at the start and 64.22%
at the end), the floorplan and scan targets, and the four-state reset
simulation.
