# Duxbury-RQD decoder partition

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![placed tile](runs/rqd_tile_placed.png)

The picture is the placed tile of run tile-5. The four bands, top to bottom,
are pivot stages 0 to 3.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C), setup | 889 ps | tile placed +111.2 ps WNS, ideal clock | tile-5 |
| Hold at SS and FF | 0 ps slack | tile placed -0.5 ps at FF before the clock tree | tile-5 |
| Row rate | 16 cycles | 16 | bench workload |
| 64-column, 72-row block | 2,300 cycles | 2,269 | bench workload |
| Flush to column 0's header | 95 cycles | 91 | bench workload |
| Tile size (planned 28,000 cells) | 56,000 cells | 30,585 cells after synthesis, 29,027 placed | tile-5 |
| Top size (planned 11,000 cells) | 22,000 cells | 14,412 cells (Yosys count of the top's own logic) | RTL count |
| Tile starting utilization | 58% | 58.3% | tile-5 |
| SLVT share | at most 32% | 0% (placed tile) | tile-5 |
| Hold buffers | under 8% of cell area | not measured yet | |
| Skew across tiles and top | 100 ps | not measured yet | |
| Static IR drop | 1% tile, 2% top | not measured yet | |
| Scan chains | at most 600 flops | not stitched yet | |

All figures come from commit 9f4ff1f and the runs listed in runs/runs.rst.

## State

Closed: the specification, interface and review table; the reference model
and its cases; the full-size RTL of both levels; the testbench, whose 12
runs pass at both levels; mutants (the bars are met, one equivalent mutant
survives); the tile placed at 889 ps within the goal.

Open: the top's placement; scan stitching, clock trees, routing, GDS and
views at both levels; the full sign-off run; the project's own checks on the
routed design (scan shift simulation, four-state reset simulation, flat
timing, flat skew, pin alignment). The design is not signed off.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make model` | regenerates tests/cases from the reference model |
| `make bench` | the testbench on the RTL at both levels |
| `make tile-place` | the tile from RTL to detailed placement |
| `make ci` | what CI runs; this is the project's test command |

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| tb/ | the self-checking testbench |
| model/ | the reference model in Python, which writes tests/cases |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | ORFS configuration, Tcl hooks and checks for each level |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
