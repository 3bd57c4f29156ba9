# Duxbury-RQD decoder partition

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![routed top](runs/rqd_top_routed.png)

The picture is the routed top of run top-16 (423.792 x 444.960 um), the
routing view that the flow's final report writes: the 16 tiles (light blue),
the north strip with the row input and drain sequencer, the south strip with
the output buffer at its east end, and the channels. The placed top of run
top-10 is in runs/rqd_top_placed.png.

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
from a clean checkout.

**Run top-16** is the top built by ``make signoff`` from its synthesis on
(the tile's stages up to date), with two flow changes that answer those
misses: the top's chains put in order of clock net after the stitch
(flow/rqd_top/scan_order.tcl), and wider hold margins on the input ports
with a setup margin on the tiles' scan inputs at global routing. It routed
clean in five passes in 3 hours 18 minutes (top-13: nine passes, 5 hours
7 minutes), and its sign-off run (12 jobs) ended SIGNOFF FAIL with 28
checks passed, drc and lvs among them, setup +20.1 ps at SS and hold
+3.0 ps at FF; two checks failed: levels, since the tile's own sign-off run
of this session was stopped part-way and had emptied its folder, and
record, whose cell area, wire length and power differ from top-15's figures
in runs/signoff.csv (the run was started without --record; its power of
8.2 mW against 145.4 probably lacks the tiles for the same reason, not
shown). Top-15 stays the signed-off top (runs/top-route.rst); the next
step is ``make signoff``, which now runs both levels with --record. Its hold buffers are 4.41% of the
top's cell area, and flat timing meets hold on every path kind, but two
scan inputs miss setup by 10.0 ps and the clock of row 0's tiles arrives
late: block skew 116.8 ps (limit 100) and adjacent tiles 39.6 ps at FF
(limit 20), both met in top-15. runs/signoff.csv holds top-15's figures.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), routed | 0 ps slack at 889 ps | +64.0 ps | tile-7 and tile-8, sign-off run |
| Tile hold at SS and FF, routed | 0 ps slack | +16.6 ps SS, +1.8 ps FF | tile-7 and tile-8, sign-off run |
| Top setup at SS, function mode | 0 ps slack | +5.9 ps at SS, met in both modes at every corner (sign-off run, routed with 0 router violations); top-16 +20.1 ps | top-15 and top-16 sign-off runs |
| Top hold at SS and FF, function mode | 0 ps slack | +2.6 ps at FF, +6.3 ps at TT, +7.4 ps at SS, in both modes; top-13 before the ECO read -14.5 ps at FF (406 endpoints); top-16 +3.0 ps at FF, +6.7 at TT, +14.4 at SS | top-15 and top-16 sign-off runs |
| Row rate | 16 cycles | 16 | bench workload |
| 64-column, 72-row block | 2,300 cycles | 2,269 | bench workload |
| Flush to column 0's header | 95 cycles | 91 | bench workload |
| Tile size (planned about 30,000 cells) | 1.5 x 56,000 | 30,011 cells in synthesis | tile-7 sign-off run |
| Top size (planned about 21,000 cells) | 1.5 x 22,000 | 20,763 cells in synthesis | top-3 |
| Tile starting utilization | 58% | 58.3% | tile-7, cell share check |
| SLVT share | at most 32% at each level | tile 0.47%; top 0.52% | tile-7, top-15 |
| Hold buffers | under 8% of cell area | tile 6.15%; top 4.41% on the routed top-16 (2,840 HB1xp67 to HB3xp67, 180.5 of 4,091.9 um2, chains in order of clock net); 8.36% on top-13 and top-15 (6,132 HB1xp67) | tile-8, top-16 (cell share check) |
| Clock skew | within 100 ps across the block | tile 17.3 ps; block 80.7 ps at SS, 66.2 ps at FF (flat timing, extracted) on top-15; 116.8 ps at SS on top-16 (missed: row 0's tiles late) | tile-7 sign-off run, top-15, top-16 |
| Adjacent tiles | within 20 ps at FF | 13.1 ps worst, tiles (0,1) and (1,1) (flat timing, extracted), 19.2 ps at SS on top-15; 39.6 ps at FF on top-16 (missed, same tiles) | top-15, top-16 |
| Static IR drop | 1% tile, 2% top | tile 0.36%; top 1.72% VDD, 1.30% VSS at the bump points of the plan (ir check log) | tile-7, top-15 sign-off run |
| Scan chains | at most 600 flops each | tile 10 chains of 527 and 528; top 13 chains of 507 to 523; the shift simulation passes on the tile's final netlist and on the final top-15 and top-16 netlists with the tile's (173 chains, 91,078 flops, in Verilator) | tile-8, top-15, top-16 |
| Facing pins on one track | 0 misaligned | 0 of 3,864 pairs on the final top | top-15, top-16 |
| Flat timing and flat skew | met | top-16: hold met at SS (+14.5 ps) and at FF on every path kind (feedthrough +11.8, tile-to-top +7.8, top +3.0 ps); setup at SS met on tile-to-tile (+227.8), return (+220.6), feedthrough (+129.5) and top (+7.8) paths, missed on two tile-to-top paths (-10.0 ps, scan_in[106] and scan_in[26]); skew missed (above). Top-15: hold at FF missed on feedthrough (-7.7 ps), tile-to-top (-7.5) and top (-4.6) paths, setup -17.5 ps from scan_in[62]; skew met | top-16, top-15, flat timing check |

The tile figures come from the RTL of commit 146558e (runs tile-7 and tile-8), the top's
from the RTL of commit 637ca65, the flow of commit fddd53c to detailed routing (run top-13) and the ECO stage of commit de01023 (run top-15), or the flow of commit e3a61dc throughout (run top-16, built by make), and the bench figures from 637ca65. The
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

Open: on run top-16, the top built by make, flat timing misses setup at SS
by 10.0 ps on two scan inputs (scan_in[106] and scan_in[26], about 150 ps
of wire behind one repeater into row 2), and the clock of row 0's tiles
arrives late, so that block skew (116.8 ps at SS, limit 100) and the skew
between adjacent tiles (39.6 ps at FF, limit 20) miss where top-15 met
them: the net from clk_row_0 to the row-0 west branch reads 60.8 ps at FF
(33.1 in top-15), since 97 of its 217 um were routed on M2 where
top-13's lay on M6: the trunk nets need a layer range of their own
(runs/top-route.rst); top-16's
sign-off run fails levels and record for the reasons above (its hand-off
views were written by ``make handoff`` without an error); tile (0,1)'s
clock branch, which detours round the row input's clock trees on M2 and
M3; the top's detailed routing time (3 hours 18 minutes in top-16), spent
after the second pass in the output buffer's and the row input's windows
at 44 to 50% cell density in strips at 10 to 12%, which placement padding
might spread (not tried). Closed by top-16: the top's hold-buffer share
(4.41%, from 8.36%), flat hold at every path kind, and a build of the top
by make. The flow's final report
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
