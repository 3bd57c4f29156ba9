# Duxbury-RQD decoder partition

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![routed top](runs/rqd_top_routed.png)

The picture is the routed top of run top-13 (423.792 x 444.960 um), the
routing view that the flow's final report writes: the 16 tiles (light blue),
the north strip with the row input and drain sequencer, the south strip with
the output buffer at its east end, and the channels. Run top-15, the top
that is signed off, is the same layout: its hold ECO changed no wire and no
cell position. The placed top of run top-10 is in runs/rqd_top_placed.png.

**Sign-off.** Both levels pass the sign-off command in full: the tile as run
tile-8 and the top as run top-15 (build/signoff/rqd_top, figures in
runs/signoff.csv), each with SIGNOFF PASS. Top-15 is top-13's routed
database (0 router violations after nine passes, 5 hours 11 minutes at 14
threads) through the flow's new ECO stage, which swaps cells on short paths
to RVT (same footprint and pins, longer delay) with no wire or position
changed, in sessions of one corner each (runs/top-eco.rst): hold at FF went
from -14.5 ps on 406 endpoints to +2.6 ps, with setup at SS +5.9 ps. Two of
the project's own targets are still missed and listed in signoff/pending:
flat timing of the assembled block, on paths from the ports only (hold at
FF -7.7 ps from pbus_in, setup at SS -17.5 ps from scan_in[62]), and the
top's hold-buffer share (8.36% against under 8%). Top-15 was built by the
flow's scripts called stage by stage on top-13's databases, not by make
from a clean checkout. Run top-16 is the top built by ``make signoff`` from
its synthesis on (the tile's stages up to date), with two flow changes
answering those misses: the top's chains put in order of clock net after
the stitch (flow/rqd_top/scan_order.tcl), and wider hold margins on the
input ports and a setup margin on the tiles' scan inputs at global
routing. It reached global routing with 0 overflow, setup -2.4 ps at one
endpoint and hold +1.1 ps (estimates), and hold buffers at 4.41% of the
top's cell area (runs/top-hold.rst); its detailed routing had not ended
when these figures were written, so top-15 stays the signed-off top.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), routed | 0 ps slack at 889 ps | +64.0 ps | tile-7 and tile-8, sign-off run |
| Tile hold at SS and FF, routed | 0 ps slack | +16.6 ps SS, +1.8 ps FF | tile-7 and tile-8, sign-off run |
| Top setup at SS, function mode | 0 ps slack | +5.9 ps at SS, met in both modes at every corner (sign-off run, routed with 0 router violations) | top-15 sign-off run |
| Top hold at SS and FF, function mode | 0 ps slack | +2.6 ps at FF, +6.3 ps at TT, +7.4 ps at SS, in both modes; top-13 before the ECO read -14.5 ps at FF (406 endpoints) | top-15 sign-off run |
| Row rate | 16 cycles | 16 | bench workload |
| 64-column, 72-row block | 2,300 cycles | 2,269 | bench workload |
| Flush to column 0's header | 95 cycles | 91 | bench workload |
| Tile size (planned about 30,000 cells) | 1.5 x 56,000 | 30,011 cells in synthesis | tile-7 sign-off run |
| Top size (planned about 21,000 cells) | 1.5 x 22,000 | 20,763 cells in synthesis | top-3 |
| Tile starting utilization | 58% | 58.3% | tile-7, cell share check |
| SLVT share | at most 32% at each level | tile 0.47%; top 0.52% | tile-7, top-15 |
| Hold buffers | under 8% of cell area | tile 6.15%; top 8.36% (6,132 HB1xp67, 357.6 of 4,275.8 um2) on the routed top-13 and top-15 (the ECO adds no cell); 7.86% (5,348 HB1xp67 to HB3xp67) on top-14 and 4.41% (2,840, chains in order of clock net) on top-16, both after global routing | tile-8, top-15, top-14, top-16 (cell share check) |
| Clock skew | within 100 ps across the block | tile 17.3 ps; block 80.7 ps at SS, 66.2 ps at FF (flat timing, extracted) | tile-7 sign-off run, top-15 |
| Adjacent tiles | within 20 ps at FF | 13.1 ps worst, tiles (0,1) and (1,1) (flat timing, extracted); 19.2 ps at SS | top-15 |
| Static IR drop | 1% tile, 2% top | tile 0.36%; top 1.72% VDD, 1.30% VSS at the bump points of the plan (ir check log) | tile-7, top-15 sign-off run |
| Scan chains | at most 600 flops each | tile 10 chains of 527 and 528; top 13 chains of 507 to 523; the shift simulation passes on the tile's final netlist and on the final top-15 netlist with the tile's (173 chains, 91,078 flops, in Verilator) | tile-8, top-15 |
| Facing pins on one track | 0 misaligned | 0 of 3,864 pairs on the final top | top-15 |
| Flat timing and flat skew | met | setup at SS met on tile-to-tile (+254.4), return (+238.2) and feedthrough (+176.9) paths, missed on two tile-to-top paths (-17.5 ps, from scan_in[62]) and one top path (-0.6 ps, from out_ready); hold at SS met (+3.6 ps); hold at FF met on tile-to-tile (+37.2) and return (+3.0) paths, missed on feedthrough (-7.7 ps, 78 endpoints), tile-to-top (-7.5, 9) and top (-4.6, 1) paths, all from ports; skew met | top-15, flat timing check |

The tile figures come from the RTL of commit 146558e (runs tile-7 and tile-8), the top's
from the RTL of commit 637ca65, the flow of commit fddd53c to detailed routing (run top-13) and the ECO stage of commit de01023 (run top-15), and the bench figures from 637ca65. The
top's timing before routing uses placement parasitics and the routed tile's
views. Each run is in runs/runs.rst, with a record for each run that decided
something.

## State

Closed: the specification, interface and review table (R1 to R13); the
reference model and its cases; the full-size RTL of both levels; the
testbench, whose 12 runs pass at both levels, with 100% line and branch
coverage, now also in CI, and the mutant bars met (one equivalent mutant
survives); the tile from RTL to GDS with SIGNOFF PASS (tile-8); the tile's
views for the top, one Liberty for each corner written in a session of its
own and without a driving cell on the clock; the top's 13 scan chains; the
top's H-tree and balanced strip trees; run top-13: detailed routing with 0
violations and GDS; the hold ECO stage (flow/rqd_top/eco_hold.tcl) and run
top-15 with SIGNOFF PASS, every check of the sign-off command passing in
both modes at every corner (setup +5.9 ps at SS, hold +2.6 ps at FF); the
top's hand-off views from top-15 (GDS, netlist, SPEF, SDC, LEF and Liberty
at SS, TT and FF, written by the hand-off rules' scripts); the four-state
reset simulation; the scan shift simulation (Verilator) of the tile's final
netlist and of the final top-15 netlist with the tiles' (173 chains, 91,078
flops); the SLVT, hold-buffer and utilization check of the tile and the SLVT
check of the top (0.52%); pin alignment of the final top (0 of 3,864
misaligned); the block skew (80.7 ps at SS) and the skew between adjacent
tiles (13.1 ps at FF) in flat timing.

Open: flat timing of the assembled block misses on paths from the ports
(hold at FF: -7.7 ps from pbus_in on 78 feedthrough endpoints, -7.5 ps from
the tiles' scan inputs on 9 endpoints, -4.6 ps from scan_in[164]; setup at
SS: -17.5 ps from scan_in[62] into tile (2,1), -0.6 ps from out_ready),
where flat timing counts the port budgets from the mean clock arrival of the
whole partition and the top's own timing from the top's registers; the
top's hold-buffer share (8.36% on top-13 and top-15), most of it from the
clock tree step's repair of scan hops between the output buffer's clock
gates, where the 5% derate on the gated clock paths below their common
buffer costs about 13 ps a hop (runs/top-hold.rst): with the hold repair
graded by the miss and the chains in order of clock net, run top-16 reads
4.41% after global routing, and is not yet routed; the build of the top by
make (run top-16), whose detailed routing, ECO, final stage, sign-off run
and own checks had not ended when this was written; tile (0,1)'s clock branch, which
detours round the row input's clock trees on M2 and M3 (6 ps after its
neighbour at FF); the top's detailed routing time (5 hours 11 minutes in
top-13), which with the tile's 2 hours leaves no room for the top's
sign-off in a working session on a new machine. The flow's final report
reads its timing in one session with the slow and fast corners loaded,
which read a hold path 6.6 ps longer than sign-off on the ECO's first try
(runs/top-eco.rst); its timing figures are not used for sign-off. Each open
own check is listed in signoff/pending with the figures of the run that
last measured it.

RTL freeze: the RTL was frozen at commit 9015061 and changed once since,
at commit 637ca65, for a reason from a report: the single reset register
missed setup by 274 ps across the die (review row R14). From here an RTL
change needs a reason from a report, a review or a failing test.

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
| `make signoff` | both levels to GDS, the sign-off run of each, the own checks, then the hand-off views |
| `make ci` | what CI runs; this is the project's test command |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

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
