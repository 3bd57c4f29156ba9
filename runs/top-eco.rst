Hold ECO on the routed top, run top-15
=====================================

Run top-13's routed top missed hold at FF in sign-off (-14.5 ps on 406
endpoints in function mode, 404 in shift mode, -8.2 ps at TT on 4). The
flow's own final report read the same database within 0.2 ps of sign-off::

  hold violation count 412                       (6_finish.rpt, top-13)
  -14.35   slack (VIOLATED)   scan_in[164] -> u_output_buffer/g_data[8].entry[3]/SI

while global routing's estimate had read -5.7 ps on 32 endpoints. The
routed clock wires of the output buffer's 72 gated trees decide its scan
hops, and the estimate does not see them (runs/top-hold.rst). A repair on
the extracted parasitics of the routed top therefore aims at the figure
that sign-off reads. Two ECOs were run on copies of top-13's routed
database, in scratch folders outside the build.

Attempt 1: hold buffers, their nets routed again (stopped)
----------------------------------------------------------

The first script read ``5_2_route.odb`` (no fillers), extracted it,
repaired hold to 3 ps with the graded buffers of repair_hold.tcl, legalized
the new cells with every other cell locked, and cleared the guides of every
net but the new cells' nets, since the router keeps the wires of a net that
has no guide (runs/tile-eco.rst)::

  ECO: before, hold worst -14.7 ps, 412 endpoints under 0
  [INFO RSZ-0046] Found 1512 endpoints with hold violations.   (HB1xp67 to 3 ps)
  ECO: 1480 cells new or resized, 2958 nets to route, 0 wires taken up
  ECO: guides kept on 2958 nets, cleared on 28862
  [INFO DRT-0157] Number of guides:     16869
      Completing 10% with 70505 violations.
      Completing 30% with 372241 violations.
      Completing 50% with 431125 violations.      (18 minutes, 14 threads)

The whole first route of the top had ended its first pass with 10,833. The
router does not see the kept wires of the unguided nets while it routes the
guided ones, so every new route is laid over them; the count grows with the
number of routed nets (523 for 20 nets on the tile probe, over 400,000 here).
The run was stopped halfway through the first pass. The 1,480 buffers
(about 86 um2) would also have taken the top's hold-buffer share from 8.36%
to about 10%.

Attempt 2: threshold-voltage swap, one session with both corners
-----------------------------------------------------------------

ASAP7's RVT cells have the same footprints and pins as the LVT ones and
longer delays. A swap from LVT to RVT therefore lengthens a short path with
no wire or position changed, and the extracted parasitics stay valid. The
DRC deck has no width or spacing rule on the VT layers (only VT.AUX.2, no
overlap of LVT, SLVT and SRAMVT), and an RVT cell carries none of them.

The first version of ``flow/rqd_top/eco_hold.tcl`` ran in one session with
the slow and fast corners loaded, as the flow's stages do. It extracted
``5_3_fillcell.odb``, read the constraints again on these parasitics (the
port budgets count from the mean arrival of the routed tree), set minimum
port delays of -12 ps on the scan and bus ports for the repair only (they
stand for flat timing's later port reference: run top-13 read the top's
own scan inputs 8.7 ps shorter there than in sign-off), and swapped cells
in up to three rounds:

- step 1: for each endpoint under 3 ps, worst first, the cells of its worst
  hold path go to RVT one at a time (cells that drive only that path, then
  the others by fanout, the launching register last) until it has the margin;
- step 2: where no cell is left, the capturing register goes to RVT (its
  hold time is shorter), then up to three buffers above its clock pin, not
  past the clock gate, to SLVT.

Its log (7 threads, 6 minutes)::

  ECO: before, hold worst -14.7 ps (412 endpoints under 0), setup worst 0.8 ps
  ECO: 1519 endpoints under 3 ps
  ECO: round 1, step 1 (1856 cells to RVT so far, 0 refused for setup), with port margins, hold worst -17.1 ps (11 endpoints under 0)
  ECO: step 2, u_output_buffer/g_data[8].entry[3]$_DFF_P_ to SDFHx1_ASAP7_75t_R, endpoint +0.8 ps
  ECO: step 2, clkbuf_3_2__f_u_output_buffer/g_data[8].entry_clk to BUFx8_ASAP7_75t_SL, endpoint +2.5 ps
  ECO: 2013 swaps; 54 endpoints left under 3 ps with port margins
  ECO: after the swaps, hold worst 2.2 ps (0 endpoints under 0), setup worst 0.3 ps

That database, taken through the final stage and GDS, went to a full
sign-off run, which was stopped in drc once these had failed::

  OPEN  slack   fail setup/func/SS: -0.00034 ns, out_ready to u_output_buffer/out_data[27]$_DFFE_PP_/D
                fail hold/func/FF: -0.003447 ns, g_row[3].g_col[3].u_tile/chain_out[0] to
                     u_output_buffer/g_data[22].entry[0]$_DFF_P_/D; 5 of 17267 endpoints miss
  FAIL  lvs     fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
  FAIL  routing fail rules/Min_Area/M2: 17019 ... (and 12 more rules)
                note: no wire has a patch: extract_parasitics drops them, so write the
                database and the DEF before it

Two causes, both read from this run:

- The hold path into g_data[22].entry[0] read +3.2 ps in the ECO's session
  and -3.4 ps in sign-off. The same database and parasitics in a session of
  the fast corner alone read -3.45 ps: with both corners loaded, the fast
  corner's capacitances came out lower (47.2 fF against 41.8 fF on one
  clock net) and its capture clock 11.7 ps earlier.
- The ECO wrote its database after extract_parasitics, which drops the
  router's patches: the GDS lost seven M2 stubs (KLayout's DEF reader
  joined the short segments, 11 warnings in the merge log) and the routing
  check found the minimum-area and spacing items that the patches had
  mended.

Attempt 3: the ECO stage in phases, one corner a session (run top-15)
----------------------------------------------------------------------

The stage now runs in six sessions of one corner each; only the first
extracts, and it writes no database:

=======  =======  ==========================================================
phase    corner   does
=======  =======  ==========================================================
map      slow     extracts 5_3_fillcell.odb to 5_4_eco.spef, writes the
                  setup slack of every pin
hold     fast     steps 1 and 2 as above, in up to three rounds; a swap
                  needs 25 ps of setup slack in the map on its guarded pins
setup    slow     for each endpoint under 2 ps of setup: the hold swaps on
                  its path undone, then its cells to SLVT, slowest first
recheck  fast     step 1 again, leaving the setup phase's cells alone
typical  typical  the same at the typical corner
report   slow     setup figures, no change
=======  =======  ==========================================================

Its logs on top-13's ``5_3_fillcell.odb`` (2 threads, 17 minutes in all)::

  ECO: before (slow corner), setup worst 0.6 ps, 0 endpoints under 0
  ECO: before this phase (fast corner), hold worst -14.5 ps, 406 endpoints under 0
  ECO: 1323 endpoints under 3 ps
  ECO: round 1, step 1 (1678 swaps so far, 0 refused by the setup map), with port margins (fast corner), hold worst -16.8 ps, 4 endpoints under 0
  ECO: round 2, step 1 (1819 swaps so far, 0 refused by the setup map), with port margins (fast corner), hold worst -9.3 ps, 1 endpoints under 0
  ECO: 1827 swaps in this phase; 2 endpoints left under 3 ps with port margins
  ECO: after this phase (fast corner), hold worst 2.6 ps, 0 endpoints under 0
  ECO: before this phase (slow corner), setup worst 0.2 ps, 0 endpoints under 0
  ECO: 0 hold swaps undone, 1 cells to SLVT
  ECO: after this phase (slow corner), setup worst 5.9 ps, 0 endpoints under 0
  ECO: after this phase (fast corner), hold worst 2.6 ps, 0 endpoints under 0      (recheck, 1 swap)
  ECO: before this phase (typical corner), hold worst 6.3 ps, 0 endpoints under 0
  ECO: result (slow corner), setup worst 5.9 ps, 0 endpoints under 0

The fast corner alone read top-13's hold exactly as sign-off had (-14.5 ps
on 406 endpoints). In the final database 1,801 cells are RVT (top-13 had
none) and 21 more are SLVT than in top-13 (306 against 285, read by a
short odb count), 20 of them clock buffers of the output buffer's gated
trees. Of the hold phase's swaps, 30 are step 2's: 10
capturing registers to RVT and 20 clock buffers to SLVT. The only endpoint
still short with the port margins is the top's own scan input scan_in[164]
into g_data[8].entry[3] (-9.3 ps with the 12 ps margin, +2.7 ps without).

The first hold session of this run stopped after writing its database with
a Tcl parse error, because the script was edited while it ran; it was run
again from the map phase's output, and its journal then held both runs'
swaps (the hold phase now starts the journal afresh).

Run top-15
----------

Run top-15 is top-13's routed database (flow of commit fddd53c, RTL
637ca65) through this ECO stage (commit de01023, its scripts called phase by
phase with two threads), then the flow's final stage and GDS, whose merge
log has none of the joining warnings. Its full sign-off run (12 jobs, 70
minutes, drc 3,969 s on 387 of the die's 1,935 windows)::

  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  figures: ... setup_slack_ns=0.005887 hold_slack_ns=0.002562 timed_endpoints=36172 ...
  SIGNOFF PASS rqd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Read from its timing reports, per mode and corner (ns)::

  func  SS setup 0.0059 hold 0.0074     shift SS setup 0.2969 hold 0.0074
  func  TT setup 0.0906 hold 0.0063     shift TT setup 0.2987 hold 0.0063
  func  FF setup 0.1257 hold 0.0026     shift FF setup 0.2983 hold 0.0026

These equal the ECO's own sessions to the 0.1 ps (setup +5.9 ps at SS,
hold +2.6 ps at FF and +6.3 ps at TT). The first full run of top-15 was
stopped two minutes in, when its slack check failed only on the stale
pending row ``rqd_top:slack``; the row was removed and the run started
again.

The project's own checks on top-15's final database: pin alignment 0 of
3,864 misaligned; scan shift through all 173 chains (91,078 flops) passes;
hold buffers 8.36% of the top's cell area and SLVT 0.52% (cell share
check; the ECO adds no cell); flat timing::

  FIGURE flat_setup_ss_tile_top_ns -0.0175     (2 endpoints, from scan_in[62])
  FIGURE flat_setup_ss_top_ns -0.0006          (1, from out_ready)
  FIGURE flat_hold_ff_return_ns 0.0030         (top-13: -0.0076)
  FIGURE flat_hold_ff_feedthrough_ns -0.0077   (78, from pbus_in; top-13: -0.0090, 87)
  FIGURE flat_hold_ff_tile_top_ns -0.0075      (9, from the tiles' scan inputs; top-13: -0.0112, 13)
  FIGURE flat_hold_ff_top_ns -0.0046           (1, scan_in[164]; top-13: -0.0231, 392)

Every flat miss starts at a port. Flat timing counts the port budgets from
the mean clock arrival of the whole partition, the tiles' registers
included, where the top's own timing counts them from the top's registers;
the ECO's 12 ps port margin covered part of that difference. The hand-off
views of the top (abstract, Liberty at SS, TT and FF, one session a corner)
were written from top-15's final database by the hand-off rules' scripts.

Probe: a wider port margin
--------------------------

Flat timing's feedthrough paths (``pbus_in`` to the bus registers of tiles
(r, 0)) are the one flat miss on a path kind that the requirements name
(-7.7 ps at FF). The ECO phases were run again on a copy of top-13's
``5_3_fillcell.odb`` with ``RQD_ECO_PORT_HOLD_MARGIN=21`` (2 threads, 6
minutes)::

  ECO: 1421 endpoints under 3 ps
  ECO: 1934 swaps in this phase; 81 endpoints left under 3 ps with port margins
  ECO:   g_row[0].g_col[0].u_tile/bus_in[5]     -3.3 ps   (with the 21 ps margin)
  ECO: after this phase (fast corner), hold worst 2.6 ps, 0 endpoints under 0
  ECO: result (slow corner), setup worst 5.9 ps, 0 endpoints under 0

The worst bus input of tile (0,0) rose from at least +15 ps (margin 12) to
+17.7 ps in the top's own timing, and then had no cell left to swap on its
path, so flat timing would still read it some 5 ps short. The probe was
not taken to the final stage; the flow keeps the 12 ps margin. Closing
these paths needs delay that a swap cannot give (a buffer, and so a route).

Probe: the west tiles' clock earlier
------------------------------------

An earlier clock at tiles (r, 0) would lengthen the feedthrough hold paths
as flat timing reads them. On top-15's final database with sign-off's FF
parasitics (a session of the fast corner alone), the four buffers of each
row's west branch (``clk_delay_tiles_r_west_0`` to ``_2`` and
``clk_tiles_r_west``) were swapped to SLVT::

  PROBE before hold 2.56 n 0 setup(FF) 125.67 t00=200.5 t01=206.0 t10=194.5 t11=195.7 ...
  PROBE after hold 2.56 n 0 setup(FF) 121.03 t00=195.3 t01=200.7 t10=189.9 t11=191.0 ...

(tNM: clock arrival at tile (N, M)'s clk pin, ps). The branch serves
columns 0 and 1 alike, so both moved by about 5 ps; since flat timing's port
reference is the mean arrival of the partition's registers, of which the
west half moved, the feedthrough paths would gain only about half of that.
Not adopted.
