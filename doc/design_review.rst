Design review
=============

The plan was reviewed against the requirements before design work started.
Each row is a failing case that was shown on the plan, with the fix now in the
"Specification" document and the bench run (``+test=NAME``) or flow run that
checks it. The result column gives what has run so far. Bench runs are on
commit 9e078ef, and flow runs carry the names of the "Runs" table. Both
levels have been routed (the tile in runs tile-7 and tile-8, the top in runs
top-12, top-13, top-16 and top-17, and top-15 is top-13 after its hold ECO), and
a result from an earlier, placed run is marked as an estimate. R13 was found
at the top's first synthesis, R14 at its global routing. Rows C1 to C8 are
the closure findings read on run top-16's results; run top-17 (the top
from synthesis with their fixes, built by make) covers them. Row C9 was
found on top-17. Run clean-1 (``make signoff`` from a clean checkout, tile
run tile-9 and top run top-19) was stopped by the end of a working session
during the top's sign-off run; run clean-2 (tile-10, top-20, commit
8ca6cc7) was lost with its build before its top was read. Run clean-3
(tile-11, top-21, commit 866200f) is the latest complete clean run; rows
C10 and C11 were found on it. Run clean-4 (tile-12, top-22, commit
f666fec) found row C12. Run clean-6 (tile-13, top-23, commit 2b64387),
one ``make signoff`` from an empty build/, signed both levels off with
every own check passing; each row's result ends with what that run read.
Rows C13 and C14 were found on the hand-off views and the CI checks after
that, and run clean-7 (tile-14, top-24, commit d9427ee) built the top on
the corrected views.

.. list-table::
   :header-rows: 1
   :widths: 4 26 10 26 14 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R1
     - S is chosen by cell count. At S = 5 the first beat needs 16·5 + 27 =
       107 cycles from the row port to the output, over the limit of 95, and
       the drain credit loop grows. At S = 3 the array has 48 columns and
       the 64-column block does not fit.
     - misses a stated target
     - S stays at 4. A first synthesis far from the planned cell count
       corrects the planned size in the specification, not S.
     - ``+test=workload`` (``latency_cycles`` and ``block_cycles`` against
       the goals)
     - Passes, ``latency_cycles`` 91 and ``block_cycles`` 2,269. The
       tile's first synthesis gave 30,585 cells, and the planned size was
       corrected to about 30,000 with S kept at 4.
       Run clean-6 (both levels' sign-off runs): ``latency_cycles`` 91
       and ``block_cycles`` 2,269; the block has 460,826 logic cells
       from synthesis, against about 460,000.
   * - R2
     - Blocks back to back with ``out_ready`` high. The start token clears
       the rank tracker about 2 cycles before the block status beat is
       built, so the beat reports rank 0. With ``out_ready`` low over the
       end of the drain, the status beat has no place in the output buffer
       and is lost.
     - function
     - The rank and counts are copied into a status entry when the last
       slot of the flush passes the rank tracker. The output buffer has
       places for status beats.
     - ``+test=start_behind``, ``+test=ready_low_tail``
     - Both pass.
       Run clean-6: both pass in the bench of both sign-off runs.
   * - R3
     - A header that carries the status cannot leave before the drain row's
       last coefficient beat has passed stage 63, so the first output beat
       comes 96 cycles after the flush.
     - misses the 95-cycle limit
     - The header carries the column and sub-block number only and leaves
       with the first beat. The status goes in a trailer beat after the
       data.
     - ``+test=workload`` (``latency_cycles``)
     - Passes, ``latency_cycles`` 91.
       Run clean-6: ``latency_cycles`` 91 in both sign-off runs.
   * - R4
     - Stage 0 preselects its pivot operand from ``chain_in``, so the index
       bits feed a decode and a 16:1 select. Behind a return driven from the
       south strip (about 400 um of M7) the path takes about 680 of the
       889 ps.
     - margin
     - Each return gets a second register in the north strip, so every
       ``chain_in`` is driven from a flop a channel away. Latency becomes 91
       cycles. The index and kind bits of ``chain_in`` are budgeted as logic
       inputs (300 ps) in the tile constraints.
     - ``rqd_tile`` sign-off timing with the port budgets, flat timing of the
       return and tile-to-tile paths at SS
     - Placement estimate only. Tile-5 meets the port budgets at SS with
       +111.2 ps, and in top-3 the north return register to tile (0, c+1)
       has +316 ps or more. The routed tile's sign-off run (tile-7) meets
       every port budget at every corner. After the top's clock tree (top-6,
       an estimate with placement parasitics) the north return register to
       tile (0, c+1) has -6.6 to -28.0 ps of hold at FF and tile (3, c) to
       the south register -45.4 to -54.4 ps. In flat timing of the routed
       top-12 (both final netlists and their parasitics) the return paths
       have +228.9 ps of setup at SS and +1.1 ps of hold at FF, and the
       tile-to-tile paths +243.4 and +37.9 ps. In flat timing of the routed
       top-13 the return paths have +247.5 ps of setup at SS and -7.6 ps of
       hold at FF (8 endpoints), and the tile-to-tile paths +254.4 and
       +37.2 ps. After the top's hold ECO (run top-15) the return paths have
       +238.2 ps of setup at SS and +3.0 ps of hold at FF, and the
       tile-to-tile paths +254.4 and +37.2 ps, all met. In run top-16
       (built by make) they have +220.6 and +1.6 ps, and the tile-to-tile
       paths +227.8 and +38.9 ps, all met.
       Run clean-6 (flat timing): the return paths +208.4 ps of setup at
       SS and +2.3 ps of hold at FF, the tile-to-tile paths +253.9 and
       +38.0 ps, all met; the tile's sign-off run (tile-13) meets every
       port budget at every corner.
   * - R5
     - At L = 48 a slot takes 14 cycles and the credit loop about 101, so 7
       symbol credits stall the drain. The second return register lengthens
       the loop, and 7 credits then stall it at L = 64 as well. The stated
       drain rate for short rows was wrong.
     - margin
     - 8 symbol credits. The loop from the start of a slot to the return of
       its credit is 91 + ceil(L/8) + 8 cycles. From L = 33 up, 8 slots
       cover it and the row length sets the rate. Shorter rows average at
       most one loop for every 8 symbols (12.5 cycles a symbol at L = 4).
     - ``+test=workload`` (``block_cycles``), ``+test=l48``
     - Both pass, ``block_cycles`` 2,269. At L = 48 the first two headers
       come 15 cycles apart and the later ones 14.
       Run clean-6: ``l48`` and ``workload`` pass in both sign-off runs,
       ``block_cycles`` 2,269.
   * - R6
     - The row sender leaves reset a cycle after the decoder and misses the
       first credit, so it runs on 15 credits, or on none if it is 16 cycles
       late. A reset in the middle of a symbol makes a consumer that frames
       by ``out_last`` join two symbols.
     - function
     - Credits return only from 8 cycles after the decoder leaves reset, and
       the sender must leave reset within that window. ``out_first`` is
       added, so a cut symbol shows as an ``out_first`` with no ``out_last``
       before it.
     - ``+test=reset_mid``, ``+test=reset_min``
     - Both pass, ``reset_min`` with two seeds.
       Run clean-6: ``reset_mid`` and ``reset_min`` (two seeds) pass in
       the bench of both sign-off runs.
   * - R7
     - ``pbus_in`` goes straight to tile (r, 0). The top has no rows for the
       1,152 port buffers that sign-off needs, and with a minimum delay of 0
       the input misses hold at FF by about 20 ps against a tile budget that
       assumed a launch from a neighbouring tile.
     - sign-off fails (electrical, hold)
     - West and east strips about 5 um wide hold the bus port buffers. Every
       tile input is budgeted for hold against data that changes at the
       tile's own mean clock arrival.
     - ``rqd_top`` sign-off timing (electrical, hold at FF), flat timing of
       the feedthrough paths
     - Placement estimate only. In top-3, ``pbus_in`` to tile (r, 0) has
       +301.4 ps of setup at SS and +12.0 ps of hold at FF, and tile (r, 3)
       to ``pbus_out`` +152.8 and +79.8 ps. After the top's clock tree
       (top-6, estimate) ``pbus_in`` to tile (0, 0) has +35.2 ps of hold at
       FF and tile (0, 3) to ``pbus_out`` +33.9 ps. In top-12's sign-off
       run these paths meet at every corner and electrical passes. Flat
       timing of top-12 gives the feedthrough paths +177.2 ps of setup at SS
       but -10.3 ps of hold at FF (197 endpoints). In top-13's sign-off run
       these paths meet at every corner; its flat timing gives the
       feedthrough paths +174.5 ps of setup at SS and -9.0 ps of hold at FF
       (87 endpoints). After the top's hold ECO (run top-15, whose sign-off
       run meets hold at every corner) flat timing gives them +176.9 ps and
       -7.7 ps (78 endpoints, from ``pbus_in``, whose budget flat timing
       counts from the mean clock arrival of the whole partition). With
       the input ports' hold margin at global routing and in the ECO
       widened from 12 to 22 ps (run top-16, built by make), flat timing
       gives them +129.5 ps of setup at SS and +11.8 ps of hold at FF, met;
       top-16's sign-off run met hold at every corner (+3.0 ps at FF).
       Run clean-6: the top's sign-off run passes electrical and hold at
       every corner (+3.0 ps at FF); flat timing gives the feedthrough
       paths +86.3 ps of setup at SS and +28.3 ps of hold at FF, met.
   * - R8
     - With 5 um margins and a 30 um south strip, tile (3, 0) lands at
       (5, 35) um, which is 8 nm off the top's M4 and M5 tracks and off its
       row grid. Every channel crossing would need a jog.
     - breaks the pin alignment requirement
     - Tile origins are placed on the top's row grid and M4 and M5 track
       grid from the die origin (steps of 0.432 um in x and 2.16 um in y).
       The strips take the remainder.
     - pin alignment script on the placed top, in CI
     - Passes on the placed top (top-3, top-5): 3,864 pairs, 0 misaligned,
       and runs in CI on the globally placed top. Tile origins are on a pitch
       of 105.840 x 92.880 um. On the routed top-12 and top-13, 0 of 3,864
       pairs are misaligned.
       Run clean-6 (routed top): 0 of 3,864 pairs misaligned.
   * - R9
     - The tile's flop count left out the preselect, factor and inverse
       registers (about 320), so the tile has about 4,980 flops and 9 chains
       hold 553 each, over the planned 540.
     - margin
     - About 5,000 flops and 10 chains a tile, so 171 scan ports on each
       side of the top (173 since R13).
     - scan shift simulation through every chain, floorplan and scan check
       in CI (chain lengths)
     - Tile-7 stitched 10 chains of 527 or 528 flops, and the floorplan and
       scan check passes on them. The scan shift simulation of the tile's
       final netlist passes (5,271 flops on 10 chains). On the top's clock
       tree netlist of top-10 all 173 chains shift (91,078 flops). The run
       on top-12's final netlist (Icarus) did not end within its time; on
       top-13's final netlist (Verilator) all 173 chains shift and the
       simulation passes.
       Run clean-6: the scan shift simulations of the tile's and the
       top's final netlists pass (10 chains of the tile, 5,271 flops;
       173 chains, 91,078 flops).
   * - R10
     - Short blocks (L = 4) with ``out_ready`` low and two flushes in
       flight. The second block status beat finds the single status place
       taken and is lost.
     - function
     - The output buffer holds 8 status beats, and the credit of a flush's
       last symbol is held until its status beat has left. Each waiting
       status beat then holds one of the 8 symbol credits, so no more than 8
       can wait.
     - ``+test=short_stall``
     - Passes.
       Run clean-6: passes in the bench of both sign-off runs.
   * - R11
     - The plan gives no rule for how the sub-block number in the header
       advances, so a retry after repair rows, a new source block and the
       wrap at the count are undefined.
     - function
     - Every sub-block needs its own start. Only a start advances the
       number, which wraps at the count. A flush never changes it. A start
       with new_block sets it to 0.
     - ``+test=config`` (subblocks, no_start)
     - Passes.
       Run clean-6: passes in the bench of both sign-off runs.
   * - R12
     - A configuration packet with both start and flush set can be read as
       either order.
     - function
     - The decoder drains with the old L first and then starts with the
       packet's L and count.
     - ``+test=config`` (both_bits)
     - Passes.
       Run clean-6: passes in the bench of both sign-off runs.
   * - R13
     - The plan put the top at about 6,000 flops in 11 chains. The first
       synthesis gives 6,679 flops, which is 607 a chain with 11, over the
       limit of 600.
     - breaks the scan chain limit
     - 13 chains in the top, about 514 flops each, so the top has 173 scan
       ports on each side (bits 160 to 172 are its own chains).
     - scan shift simulation and the floorplan and scan check, on the
       stitched top
     - Top-6 stitched 13 chains: 3 of 507 flops in the north strip and 10
       of 522 in the south strip, and top-10 13 chains of 507 to 523. The
       scan shift simulation passes on top-10's clock tree netlist and on
       the final netlists of top-13, top-15 and top-16 (13 top chains, 173
       in all; in top-16 each top chain is ordered by clock net after the
       stitch).
       Run clean-6: the top's final netlist has 13 chains of 507 to 523
       flops, and the scan shift simulation of all 173 chains passes.
   * - R14
     - The plan has one reset register, in the north strip, for the whole
       partition. Its net reaches all 16 tiles and the corners of the south
       strip, up to about 600 um away. At the top's global routing (top-8)
       its path to the south return registers missed setup at SS by 274 ps,
       and setup repair (top-9) stalled at -120 ps.
     - misses a stated target
     - A reset register in each strip, both loaded from the synchronizer in
       the same cycle. The north one serves the north strip and tile rows 0
       and 1, the south one the south strip and tile rows 2 and 3. The reset
       timing at the ports does not change.
     - ``+test=reset_mid``, ``+test=reset_min``, and the top's timing from
       run top-10 on
     - The bench passes unchanged. At global routing of top-10 no reset
       path misses setup (13 endpoints miss, all scan paths, worst -83 ps,
       global route estimate), and none misses in the sign-off timing of
       the routed top-10 either.
       Run clean-6: the bench passes, and the top's sign-off run meets
       setup and hold at every corner in both modes (reset paths among
       them).
   * - C1
     - The H-tree's branches are left to the router's choice of layer. In
       run top-16, 95 um of ``clk_row_0_net`` lay on M2 beside the row
       input (M6 in top-13), row 0's tiles were clocked late, and flat
       timing read a block skew of 116.8 ps at SS (limit 100) and 39.6 ps
       between adjacent tiles at FF (limit 20).
     - misses a stated target
     - A buffer on the row's line above each tile pin, so that every
       H-tree branch drives buffers only, and the clock layers at M5 to
       M7 (specification, section "Clock tree"). Open: with every
       non-leaf clock net on M5 to M7, the row input's own clock trees
       fill M6 beside the row-0 line, which then runs 90 um on M4.
     - flat timing (skew figures), trial global routes on top-16's and
       top-17's clock tree databases
     - Top-17: every H-tree branch but one on M5 and M6; block skew 100.5
       ps at SS and adjacent tiles 28.2 ps at FF, both still missed, from
       row 0's west branch alone (tiles (0,0) and (0,1) 23 to 28 ps late at
       FF); rows 1 to 3 lie within 12.7 ps at FF. Top-18 and top-19
       (run clean-1) give global routing M6 at its full capacity
       (flow/rqd_top/pre_grt.tcl): the row-0 line on M6 (219 um), and the
       16 tile clock pins within 7.1 ps at FF at global routing
       (estimate). Run clean-3 (top-21): block skew 87.1 ps at SS, met;
       adjacent tiles 30.6 ps at FF, missed, again from row 0's west
       branch, whose routed wires came out slower than estimated while the
       other branches' came out faster (row C11).
       Run clean-6 (top-23): block skew 88.1 ps at SS and 65.5 ps at FF,
       adjacent tiles 15.6 ps at FF, both met in flat timing. Closed.
   * - C2
     - A port buffer drives a wire across the array with no repeater: in
       run top-16, 131 um of M3 and 38 um of M4 from ``scan_in[106]`` to
       tile (2, 2), 152.6 ps at SS with the next cell, and flat timing
       missed setup by 10.0 ps.
     - misses a stated target
     - A longest unbuffered wire of 100 um on every data net of the top,
       derived from the layers' RC and the period (specification, section
       "Long wires"), applied by design repair at the clock tree step and
       at global routing.
     - flat timing (setup at SS, both modes in the sign-off run)
     - Top-17: flat setup at SS met on every path kind (tile to top
       +6.5 ps, top +11.9 ps); 1,083 repeaters at the clock tree step.
       Run clean-6: flat setup at SS met on every path kind, worst +5.3
       ps (``scan_in[103]`` into tile (2,2)), the top's own paths +16.6
       ps.
   * - C3
     - Detailed routing of the top took 3 h 18 min (top-16), its late
       passes in the output buffer and the row input at 44 to 50% cell
       density in strips at 12%.
     - rebuild time
     - Placement target density 0.30 in place of 0.40 (instance padding
       does not reach the global placer).
     - detailed routing time of the top, clock slew in the sign-off run
     - Top-17: 1 h 59 min, 7 passes, 0 violations; densest bins after
       global routing 51% and 41% (60% and 63% in top-16). Side effect:
       the output buffer's gated leaf clock nets grew to 55 um half
       perimeter, and the sign-off run read 100.3 ps of clock slew at TT
       on 264 of its flops (limit 60), fixed in row C9. Top-19 (run
       clean-1): 3 h 28 min (first three passes 49, 68 and 42 min against
       33, 41 and 22), with more violations on M5 and M6, where global
       routing now gives M6 its full capacity (row C1) and the strips'
       clock nets below the H-tree hold 44,290 um of M5 to M7 guides
       (24,278 in top-17). Routing those nets as signal nets did not
       lower M5 and M6 demand (trial top-20a), and the router's report
       after pass 1 of top-19 puts 894 of its 1,189 violations in the
       output buffer and 191 in the row input, on M2 and M3: the cause is
       still those modules' density (runs/clean-2.rst). Run clean-3, on a
       faster machine: 97.9 min in five passes, over the aim of 90 min,
       though the clean run as a whole takes 3 h 35 min (row C4). Open.
       Run clean-6: 115.0 min in seven passes (clean-4: 88.0 min in
       five), over the aim of 90 min; the clean run took 4 h 11 min.
       Open as an aim only.
   * - C4
     - A clean ``make signoff`` needs the tile's flow (about 2 h 15 min),
       the top's flow and two sign-off runs one after another, beyond
       6 hours.
     - rebuild time
     - The tile's sign-off run goes beside the top's flow; each stage's
       wall time is written by ``make stage-times``.
     - a clean ``make signoff``
     - Run clean-1 (commit 71445e7), the first clean run: the tile's
       detailed routing at 14 threads took 43.9 min (106 at 8, same
       result), the tile's flow 65 min, its sign-off run 20 min beside
       the top's flow. The top's detailed routing is slower than
       top-17's (row C3), so the run takes about 6 h 45 min; clean-1 was
       stopped after 5 h 42 min by the end of its working session, in the
       top's sign-off run. Run clean-2 is under way; its sign-off steps
       stopped at once (``--release`` with ``--record``, refused) and are
       run by hand, so it is not one unbroken ``make signoff`` either.
       Run clean-3 (commit 866200f): one unbroken ``make signoff`` from an
       empty build/ in 3 h 35 min, the tile's flow 40 min, the top's
       detailed routing 98 min, the top's sign-off run 36.5 min
       (runs/clean-3-stage-times.txt). Closed on this machine.
       Run clean-6 (commit 2b64387): one ``make signoff`` from an empty
       build/ in 4 h 10 min 48 s, with the tile's release run beside it
       (runs/clean-6-stage-times.txt).
   * - C5
     - Top-16's sign-off run read 8.2 mW of power where top-15's read
       145.4 mW.
     - record
     - The top's power counts each tile copy with the power of the tile's
       own sign-off run, which top-16's run did not have (its tile run
       had been stopped). ``make signoff`` now runs the tile's sign-off
       first.
     - the top's sign-off run after the tile's
     - Top-17's run, after the tile's run of the same session: see the
       run record (runs/top-closure.rst).
       Run clean-6: 147.0 mW for the block, 137.3 mW of it in the 16
       tiles (8.58 mW each from the tile's run of the same build).
   * - C6
     - Top-16's sign-off run failed levels and record: the tile's run was
       stopped part-way, and the top's ran without ``--record``.
     - procedure
     - ``make signoff`` runs the tile's sign-off run, with ``--record``,
       before the top's, also with ``--record``.
     - ``make signoff``
     - Top-17's run passed levels after the tile's run of the same
       session.
       Run clean-6: both sign-off runs with ``--record``, the tile's
       first; the top's run passed levels.
   * - C7
     - Tile hold at FF is +1.8 ps, and flat timing read +0.9 ps inside a
       tile in top-16.
     - thin margin
     - None: the tile's database is left alone unless a flat path fails.
     - flat timing (inside a tile)
     - Top-17: +1.9 ps inside a tile at FF, met.
       Run clean-6: +1.9 ps inside a tile at FF, met; tile hold at FF
       +1.85 ps in its sign-off run.
   * - C8
     - The README said that both levels pass sign-off while no one run of
       ``make`` has passed both levels with the own checks.
     - documentation
     - The README says in its first lines that the block is not signed
       off, and names the runs behind each figure.
     - README
     - Done for top-17.
       Done for run clean-6: the README's first lines say that the block
       is signed off by that run, and its table takes every figure from
       it.
   * - C9
     - Top-17's sign-off run read 100.3 ps of clock slew at TT on 264 of
       the output buffer's flops (limit 60), whose gated leaf nets held 8
       flops spread over up to 98 um once placement spread the strip
       (row C3); the port skew read 44.9 ps against 44.45.
     - misses a stated target
     - The strips' clock tree builder works at a maximum fanout of 5
       (flow/rqd_top/back_end.mk, ``RQD_CTS_MAX_FANOUT``), which took the
       leaves to 4.2 flops on average.
     - the clocks check of the top's sign-off run
     - Top-18 and top-19 at global routing: worst estimated clock slew at
       TT 37.4 ps in the output buffer (top-17 on the same estimate
       80.3 ps); port registers within 22 ps of their mean at SS
       (estimate, on a set of port registers of our own choosing).
       Top-19's sign-off run (clean-1): port skew passes; clock slew at
       TT 95.8 ps on 3 of 6,744 pins (top-17: 264), the worst on a leaf
       spanning 77.7 um. Commit 8ca6cc7 splits every leaf over 50 um
       (flow/rqd_top/clock_tree.tcl, ``RQD_CTS_LEAF_SPAN``): on trial
       top-20a the worst clock slew at SS by the global routing estimate
       fell from 138.1 to 64.9 ps. Commit 866200f splits again until
       every leaf is within 40 um (501 splits in run clean-3). Run
       clean-3's sign-off run: clock slew at TT 27.8 ps, port skew 38.1 ps
       at SS; the clocks check passed. Closed.
       Run clean-6: clock slew at TT 27.8 ps, port skew 37.6 ps at SS;
       the clocks check passed.
   * - C10
     - The port budgets count from the register nearest the mean clock
       arrival. At FF the global routing estimate put it at 398.6 ps and
       run clean-3's sign-off at 345.2 ps, while the tile clock pins moved
       about 9 ps, so a path from an input port into a tile lost about
       44 ps of hold between the repair at global routing and sign-off:
       scan_in[47] into tile (0,1) read +45.5 ps by the estimate, got no
       buffer, and -2.6 ps in sign-off; pbus_in into tile (0,0) read
       -15.4 ps in flat timing.
     - misses a stated target
     - The tiles' scan inputs (commit f666fec) and pbus_in (commit
       3dfa0d8) take a hold margin of 62 ps in the repair at global
       routing (44 ps, plus the ECO's port margin of 22, less the
       repair's own 4).
     - the top's sign-off run (hold at FF), flat timing (hold at FF)
     - Run clean-4 (scan-input margin): sign-off hold at FF +3.0 ps, and
       flat hold of the scan inputs into the tiles met; pbus_in still
       -15.0 ps and out_ready -2.7 ps in flat timing. Trial top-22t at
       global routing: pbus_in +83.0 ps of hold at FF by the estimate
       (clean-3: +43.4), 1,405 hold buffers. Commit 33aa862 gives
       out_ready the ECO's port margin. Not yet routed.
       Run clean-6 (all three margins): sign-off hold at FF +3.0 ps;
       flat hold at FF met on every path kind: the feedthrough paths
       (pbus_in) +28.3 ps, the top's paths +0.8 ps (``row_data[53]``;
       out_ready no worse), tile to top +12.7 ps. Closed.
   * - C11
     - The clock tree step balances the tile clock pins on placement
       parasitics (within 5.9 ps at FF in run clean-3); routed, they
       spread from 249.1 to 279.8 ps, tiles (0,0) and (0,1) late.
     - misses a stated target
     - A skew phase in the ECO on the routed top swaps the cells of late
       branches to SLVT and of early ones to RVT until each tile pin is
       within 2 ps of the median (commit cdf0576).
     - flat timing (adjacent tiles at FF)
     - Trial eco-skew-a on clean-3's routed top: tile pins 254.4 to
       270.1 ps, adjacent tiles 15.5 ps at FF in flat timing. No clean
       run has carried it yet.
       Run clean-6: the skew phase made 25 swaps; tile clock pins 254.2
       to 271.7 ps at FF, adjacent tiles 15.6 ps (limit 20) in flat
       timing. Closed.
   * - C12
     - Run clean-4's top failed the sign-off command's routing check on
       one corner-spacing marker on M4, between a VDD strap and
       u_output_buffer/net6799 at (270.8, 32.1) um, after the router
       reported 0 violations.
     - misses a stated target
     - None yet: the flow has no step that reads or mends such a marker,
       and the next clean run routes a different netlist. A probe on
       clean-4's routed database (runs/clean-4.rst) found that the
       router's own check, run on the routed database, lists the marker
       (and one more between two clock nets, which the sign-off command
       did not list), and that routing the one net again in this router
       redoes every net, so no cheap repair on the routed database was
       found.
     - the top's sign-off run (routing)
     - Clean-3's top had none; clean-4's has one.
       Run clean-6: the routing check passed, with no marker. The flow
       still has no repair for such a marker; a route with one would
       fail sign-off again.
   * - C13
     - The Liberty views' setup and hold arcs carried no OCV. The views
       were written with the derates at 1.0, and a derate at the level
       above moves only a model's delay arcs, so every check arc at an
       input held the block's clock and data delays without the 5% (about
       8 ps of hold on a tile input at FF). The tool also counts the
       constraints' input driver into the check arcs, and writes one,
       late, clock-to-output delay for both analyses.
     - misses a stated target
     - The view step times each input with the derates and without them
       and adds the difference to its check arcs, and gives the hold arcs
       the driver's delay back (flow/views/check_ocv.tcl). The hold margin
       that the single clock-to-output delay leaves is given for each
       output group and corner in hold_margins.txt and in the integration
       notes. The top is built and signed off on the new tile views.
     - ``make ci-views`` (a small block's model against its flat timing,
       and the same on its model without the added OCV, which must fail);
       checks/view_vs_flat.sh on one input of each level; the top's
       sign-off run on the new tile views
     - CI of commit d9427ee: ``ci-views`` passes, and fails on the model
       without the added OCV (5.9 ps of hold at the small block's input).
       Run clean-7: the tile's views match its own flat timing within
       0.13 ps of hold and 1.1 ps of setup on ``chain_in[40]``, and the
       top's within 0.10 and 1.4 ps on ``row_data[29]``. The top built on
       the new views fails sign-off on port skew at SS (50.5 ps) and misses
       flat block skew (112.6 ps) and flat hold (-1.1 ps) through the ECO's
       clock swaps (runs/clean-7.rst). Trial top-24e (commit fc306cc, the
       ECO's clock swaps bounded and the row port given its port margin)
       passes port skew and flat hold (+0.5 ps) and reads flat block skew
       at 103.8 ps. Trial top-24l (commit 351daa9, whose ECO draws the
       top's registers within 90 ps of clock arrival at SS) passes sign-off
       at both levels and every own check at commit d5f5106: flat block
       skew 90.0 ps at SS, flat hold at FF +0.5 ps, port skew 39.7 ps
       (runs/clean-8.rst). Run clean-8 repeated it from an empty build
       (commit d5f5106), with the same layout and figures: both levels
       signed off and every own check passes. Done.
   * - C14
     - The only test of the tiles' orientation looped over tile instances
       in the tile's own database, which holds none, and pin alignment
       compared only the x of chain pins and the y of bus pins, so a top
       with every tile placed MX passed every check.
     - misses a stated target
     - Pin alignment checks that all 16 tiles are placed R0 and that each
       facing pin lies on the edge toward its partner; it runs on the
       globally placed top in CI and on the final top in the own checks.
     - ``make top-pins-bad`` in CI (a copy of the placed top with every
       tile mirrored, which must fail); the own check on the final top
     - CI of commit d9427ee: 16 tiles, 0 out of R0, 0 of 3,864 pairs
       misaligned on the placed top; on the mirrored copy 16 tiles out of
       R0 and 984 chain pairs with a pin off its edge, and the check
       fails. Run clean-7: the own check on the final top passes with the
       same figures, and fails on the mirrored copy. Closed.
   * - V1
     - The requirements ask for each reset to be tested alone in
       mid-traffic, with an access in the first cycle after it ends, and
       at its minimum length from a random start state. The partition has
       one reset, ``rst_n``, and one clock, so "together" and "in each
       cycle of a transfer between clocks" have nothing to test.
     - verification
     - Named bench runs: ``+test=reset_mid`` (``rst_n`` low for 8 to 16
       cycles while a row and an output symbol are both under way);
       ``+test=reset_min`` with two seeds (8 cycles, the minimum, at a
       random point of a random case, with the row sender driving random
       beats while ``rst_n`` is low); after every reset the row sender
       leaves its own reset 0 to 7 cycles after the decoder and checks
       that the first credit comes at the 11th or 12th edge, that 16
       follow in consecutive cycles and that none comes before. The row
       port's first possible access is the cycle after its first credit,
       and ``reset_mid`` checks that the first beat goes in that cycle;
       the output consumer holds ``out_ready`` high from the first cycle
       after reset in every run except where a run lowers it on purpose
       (``ready_random``, ``ready_low_tail``, ``short_stall``).
     - ``+test=reset_mid``, ``+test=reset_min``
     - All pass (the bench of this session's sign-off runs: the tile's on
       tile-8's database, and top-17's). No
       run drives ``row_valid`` in the first cycle after reset without a
       credit, which the interface forbids.
       Run clean-6: all pass in the bench of both sign-off runs
       (``reset_mid`` seed 3, ``reset_min`` seeds 4 and 5).
