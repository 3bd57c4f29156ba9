# Duxbury-RQD decoder partition

**Not signed off yet.** No single `make signoff` from a clean checkout has
yet given SIGNOFF PASS at both levels with every own check passing. The
tile passes (run tile-8). The last top with SIGNOFF PASS is run top-15,
built stage by stage by hand, whose flat timing missed hold; the latest
top, run top-17 (built by make, commit c7e9b16), meets setup and hold in
its sign-off timing but fails its clocks check (clock slew in the output
buffer), and its flat timing misses the block and adjacent-tile skews and
one hold path by 3.6 ps. What is open is listed below. signoff/pending
is empty for the clean run, so that any miss fails it; a miss that stays
after it goes back there with its reason.

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330)
source blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows
arrive on a 64-bit credit port, pass a chain of 64 pivot stages, one column
each, and the decoder returns one intermediate symbol per column on a
64-bit valid/ready port. The partition is 16 copies of one logic-only tile,
`rqd_tile` (four pivot stages and a 144-bit slice of the neighbour's
passing bus), in a 4 x 4 array, and the top control, `rqd_top`.

![routed top, run top-17](runs/rqd_top_routed_small.png)

The routed top of run top-17 (423.792 x 444.960 um; the flow's routing
view, reduced; full size in runs/rqd_top_routed.png): the 16 tiles, the
north strip with the row input, the south strip with the output buffer,
and the channels.

## Targets and results

Runs: tile-8 (the tile, RTL of commit 146558e, SIGNOFF PASS), top-15 (the
top on top-13's routing through the hold ECO, commit de01023, SIGNOFF
PASS), top-17 (the top built by make from synthesis, commit c7e9b16, this
table's top figures unless marked). Sign-off figures come from the
sign-off command's runs, flat figures from the flat timing check
(extracted, one session a corner). Each run is in runs/runs.rst.

| Target | Limit | Result | Run |
|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C) | 0 ps at 889 ps | +64.0 ps | tile-8 |
| Tile hold at SS and FF | 0 ps | +16.6 ps SS, +1.8 ps FF | tile-8 |
| Top setup, both modes, every corner | 0 ps | +25.0 ps (SS, function mode) | top-17 |
| Top hold, both modes, every corner | 0 ps | +3.0 ps (FF) | top-17 |
| Top clocks check (clock slew at TT, port skew) | 60 ps; 5% of the period | missed: 100.3 ps on 264 output-buffer flops; port skew 44.9 ps against 44.45 | top-17 |
| Block clock skew (flat) | 100 ps | missed: 100.5 ps at SS (top-15: 80.7) | top-17 |
| Adjacent tiles (flat) | 20 ps at FF | missed: 28.2 ps, tiles (0,1) and (1,1) (top-15: 13.1) | top-17 |
| Flat setup at SS | 0 ps | +6.5 ps worst (tile to top), met on every path kind | top-17 |
| Flat hold at FF | 0 ps | missed: -3.6 ps on one path, scan_in[45] into tile (0,1); +1.7 ps and more on every other path kind | top-17 |
| Port budgets | the specification's | met in the sign-off timing of both levels (port arcs against the SDC budgets) | tile-8, top-17 |
| Row rate | 16 cycles | 16 | bench workload |
| 64-column, 72-row block | 2,300 cycles | 2,269 | bench workload |
| Flush to column 0's header | 95 cycles | 91 | bench workload |
| Outline | tile 8,079 um2; top 188,571 um2 | 95.904 x 84.240 um (8,079); 423.792 x 444.960 um (188,571) | tile-8, top-17 |
| Tile starting utilization | 58% | 58.3% | tile-8 |
| SLVT share | at most 32% a level | tile 0.47%; top 0.5% | tile-8, top-17 |
| Hold buffers | under 8% of cell area | tile 6.15%; top 3.82% | tile-8, top-17 |
| Static IR drop | 1% tile, 2% top | tile 0.36%; top 1.73% VDD, 1.30% VSS (12.1 and 9.1 mV at 0.7 V, the plan's bump points) | tile-8, top-17 |
| Scan chains | at most 600 flops | 173 chains (tile 10 of 527 and 528; top 13 of 507 to 523); shift simulation passes on the final netlists | tile-8, top-17 |
| Facing pins on one track | 0 misaligned | 0 of 3,864 | top-17 |
| Cells per level, as placed | about 30,000 tile, 21,000 top; about 460,000 for the block | tile 29,027 after detailed placement and 34,556 routed; top 18,587 and 24,167; block 483,019 after detailed placement and 577,063 routed (16 tiles and the top, without taps and fill) | tile-8, top-17 |
| Power, workload activity | - | 145.9 mW for the block: the top's own cells 8.6 mW and each of the 16 tiles 8.58 mW from the tile's own run, all on the bench's workload | tile-8, top-17 |

## State

Closed: the specification, interface and review table; the reference
model and its cases; the RTL of both levels (frozen; changed once since,
for a reason from a report, review row R14); the testbench, whose 12 runs
pass at both levels with full line and branch coverage, and the mutant
bars; the tile from RTL to GDS with SIGNOFF PASS (tile-8) and its views;
the top's H-tree with a buffer at each tile pin and clock layers M5 to M7,
its 13 scan chains in order of clock net, the longest unbuffered wire of
100 um (specification, section "Long wires"), and its hold ECO stage; the
own checks of four-state reset, scan shift, cell shares, tile targets and
pin alignment on run top-17.

Open (run top-17, runs/top-closure.rst):

- Clock slew at TT in the output buffer (100.3 ps, limit 60). The placement
  target of 0.30, which cut the top's detailed routing from 3 h 21 min to
  1 h 59 min, spreads the 64 flops of each gated data beat over 222 um,
  and the tree builder's leaves for these nets stay at 8 flops; the
  cluster-size, diameter and max-cap settings tried on trial clock tree
  steps left the leaves unchanged. A maximum fanout of 5 for the tree
  builder took them to 4.2 flops and the placement estimate of the worst
  slew from 80.5 to 37.4 ps; it is now in the flow, and run top-18 took
  it to global routing (37.4 ps, none over 60, against 80.3 ps for
  top-17 on the same estimate), not yet through detailed routing.
- Row 0's west clock branch: with every non-leaf clock net on M5 to M7,
  the row input's clock trees fill M6 beside the row-0 line, which runs
  90 um on M4, so tiles (0,0) and (0,1) are clocked 23 to 28 ps late at
  FF. This alone fails the adjacent-tile skew, the block skew (by 0.5 ps)
  and the one flat hold path. On top-17's clock tree database, global
  routing with M6 at its full capacity put the whole row-0 line on M6
  with no overflow; that setting is now in the flow
  (flow/rqd_top/pre_grt.tcl), and run top-18's global routing put the
  line on M6 (219 um), not yet through detailed routing.
- The east tiles of rows 1 to 3 are clocked 10 to 11 ps after the west
  ones at FF: the routes are symmetric, but the east branches' extracted
  capacitance is 15.2 fF against about 11 fF for the west ones (more
  neighbours in the east channels); a spacing rule on the H-tree's nets
  has not been tried.
- A clean `make signoff` has not been run. From the stage times of runs
  tile-8 and top-17 (tile flow about 2 h 15 min, top flow about 3 h, the
  tile's sign-off run of 22 minutes beside the top's flow, the top's of
  58 minutes with the own checks beside it, as in this session, and the
  hand-off views about 10 minutes), it would take about 6 h 25 min, over
  the 6 hours asked for. The tile's detailed routing (1 h 46 min at 8
  threads, alone on the machine) now runs at 14 threads; the first clean
  run is the first to route the tile so.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make model` | regenerates tests/cases from the reference model |
| `make bench` | the testbench on the RTL at both levels |
| `make reset-x` | the four-state reset simulation, and the same check on a broken copy |
| `make tile-gds` | the tile from RTL to GDS |
| `make tile-views` | the tile's abstract and its Liberty at each corner, from its final database |
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-droute`, `top-route`, `top-gds` | the top by stage, on the tile's views; `top-route` is the hold ECO stage on the detailed routing of `top-droute` |
| `make own-checks` | the project's own checks on the final databases, each under its key in signoff/pending |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty (SS, TT, FF) of both levels in build/handoff |
| `make signoff` | both levels to GDS, the tile's sign-off run beside the top's flow, then the top's, the own checks, the hand-off views and a table of every stage's wall time (`make stage-times`); a clean run has not been timed yet |
| `make signoff-tile`, `signoff-top` | one level's sign-off run, with its figures written to runs/signoff.csv |
| `make ci` | what CI runs; this is the project's test command |

CI runs `.ci/run`, which installs what it uses and calls `make ci`; it
took 20 minutes on a fresh clone of commit dc765c3 with an empty HOME.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| tb/ | the self-checking testbench, the reset and scan simulations |
| model/ | the reference model in Python, which writes tests/cases |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | ORFS configuration, Tcl hooks and checks for each level |
| checks/ | the project's own checks (reset, scan shift, flat timing and skew, cell shares) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
