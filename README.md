# Duxbury-RQD decoder partition

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![placed top](runs/rqd_top_placed.png)

The picture is the placed top of run top-5: the 16 tiles (grey), the north
strip with the row input and drain sequencer (blue), the south strip with the
output buffer (red) and the return registers over the channels.

**The design is not signed off.** The tile is routed, and its last full
sign-off run passed all 26 checks that apply, failing only on a pending row
that had nothing left under it (now removed); no run has given SIGNOFF PASS
yet. The top is placed, not routed.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), routed | 0 ps slack at 889 ps | +64.0 ps | tile-6, sign-off run |
| Tile hold at SS and FF, routed | 0 ps slack | +16.6 ps SS, +1.9 ps FF | tile-6, sign-off run |
| Top setup at SS, placed, function mode | 0 ps slack | +6.8 ps (estimate on placed-tile views) | top-5 |
| Row rate | 16 cycles | 16 | bench workload |
| 64-column, 72-row block | 2,300 cycles | 2,269 | bench workload |
| Flush to column 0's header | 95 cycles | 91 | bench workload |
| Tile size (planned about 30,000 cells) | 1.5 x 56,000 | 30,011 cells in synthesis | tile-6 sign-off run |
| Top size (planned about 21,000 cells) | 1.5 x 22,000 | 20,763 cells in synthesis | top-3 |
| Tile starting utilization | 58% | 58.3% | tile-5 |
| SLVT share | at most 32% at each level | tile 0.5%, top 0% | tile-6, top-5 |
| Hold buffers | under 8% of cell area | tile 6.15% | tile-6 |
| Tile clock skew | within 100 ps across the block | 17.3 ps in the tile | tile-6 sign-off run |
| Static IR drop | 1% tile, 2% top | tile 0.36%; top not measured | tile-6 ECO sign-off run |
| Scan chains | at most 600 flops each | tile 10 chains of 527 and 528; top 13 chains of about 514, not stitched | tile-6 |
| Facing pins on one track | 0 misaligned | 0 of 3,864 pairs | top-5 |
| Flat timing and flat skew | met | not run (the top is not routed) | |

The tile figures come from the RTL of commit 146558e (runs tile-5 and
tile-6, committed with af97f0a), the top's from commit 9015061 (run top-5),
and the bench figures from 9015061. Each run is in runs/runs.rst, with a
record for each run that decided something.

## State

Closed: the specification, interface and review table (R1 to R13); the
reference model and its cases; the full-size RTL of both levels; the
testbench, whose 12 runs pass at both levels, with 100% line and branch
coverage and the mutant bars met (one equivalent mutant survives); the tile
routed with no router violation, and its sign-off run passing timing in both
modes at every corner, DRC, LVS, equivalence, gate simulation, crossings,
placement and grid, and, on the ECO database, parasitics, power and IR drop; the top placed with every return and bus path met;
pin alignment; the four-state reset simulation; the scan shift simulation of
the tile's final netlist.

Open: a clean full sign-off run of the tile to show SIGNOFF PASS; the tile's hold slack at FF
(+1.9 ps) is below the 6 ps kept for flat timing; the top's clock tree,
routing, views from the routed tile, stitching of its 13 chains and its
sign-off run, which has not been run; flat timing and flat skew of the
assembled block (not run, listed in signoff/pending); coverage in CI and the
RTL freeze.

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
| `make top-place` | the top through placement on the tile's views |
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
| checks/ | the project's own checks (reset, scan shift) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
