# Duxbury-RQD decoder partition

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![routed top](runs/rqd_top_routed.png)

The picture is the routed top of run top-12 (423.792 x 444.960 um), the
routing view that the flow's final report writes: the 16 tiles (light blue),
the north strip with the row input and drain sequencer, the south strip with
the output buffer at its east end, and the channels. The placed top of run
top-10 is in runs/rqd_top_placed.png.

**The design is not signed off.** The tile is routed and its full sign-off
run gives SIGNOFF PASS (run tile-8, the tile rebuilt by make from a clean
build folder on a new machine, with the figures of tile-7). The top
was rebuilt as run top-12 (runs/top-route.rst): the return fences no longer
take the strips' whole height, which had piled the output buffer and the row
input up beside them, the target density is 0.40, the strips and channels
carry M5 and M6 straps so that the rails reach M7 by the tile's via stack,
the north strip's clock taps have a feed buffer of their own, and hold repair
may use the kit's HB1xp67 hold buffer. Its detailed routing finished with 0
violations after eight passes (top-10 stalled at 2,966), and it was taken to
GDS. In its full sign-off run the function, logic and layout checks pass,
routing and lvs included; slack fails (setup -7.7 ps at SS on one scan
input into row 2, hold -20.8 ps at FF on 221 endpoints at the top's own scan
inputs and scan hops). The drc check could not end within the session.
In the 73 of its 387 windows that it finished, it found 17,695 markers on the
grid's own vias above M6 (V6.M7.AUX.2, V7.M8.AUX.2), which the sign-off
command 1.6d counts with the rules that stock blocks break and leaves
unjudged, and 328 items of other rules, all in the strips. Top-12's build
did not carry over to the new machine, and the top was rebuilt as run
top-13 with hold repaired to margins at global routing (runs/top-route.rst).
After its global routing setup reads +2.6 ps and hold -5.7 ps on 32 output
buffer scan hops (estimates), and the hold buffers take 8.36% of the top's
cell area, over the limit of 8%. Its detailed routing was still running
when these records were written, so top-13 has no routed database, GDS or
sign-off run yet, and the figures below for the routed top are top-12's.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), routed | 0 ps slack at 889 ps | +64.0 ps | tile-7 and tile-8, sign-off run |
| Tile hold at SS and FF, routed | 0 ps slack | +16.6 ps SS, +1.8 ps FF | tile-7 and tile-8, sign-off run |
| Top setup at SS, function mode | 0 ps slack | -7.7 ps, 1 endpoint, scan_in[22] into tile (2,0) (sign-off run, routed with 0 router violations) | top-12 |
| Top hold at SS and FF, function mode | 0 ps slack | -25.8 ps SS (8 endpoints), -20.8 ps FF (221 endpoints, 0.33 ns in all), on the top's own scan input ports and scan hops | top-12 sign-off run |
| Row rate | 16 cycles | 16 | bench workload |
| 64-column, 72-row block | 2,300 cycles | 2,269 | bench workload |
| Flush to column 0's header | 95 cycles | 91 | bench workload |
| Tile size (planned about 30,000 cells) | 1.5 x 56,000 | 30,011 cells in synthesis | tile-7 sign-off run |
| Top size (planned about 21,000 cells) | 1.5 x 22,000 | 20,763 cells in synthesis | top-3 |
| Tile starting utilization | 58% | 58.3% | tile-7, cell share check |
| SLVT share | at most 32% at each level | tile 0.47%; top 0.59% | tile-7, top-12 |
| Hold buffers | under 8% of cell area | tile 6.15%; top 5.04% (3,579 HB1xp67, 208.7 of 4,138.5 um2) on the routed top-12, 8.36% (6,132 HB1xp67) on top-13 and 7.86% (5,348 HB1xp67 to HB3xp67) on top-14, both after global routing | tile-8, top-12, top-13, top-14 (cell share check) |
| Clock skew | within 100 ps across the block | tile 17.3 ps; top strip groups within 31 ps of each other at SS and 12 ps at FF, tiles balanced to them at FF (estimate) | tile-7 sign-off run, top-10 |
| Adjacent tiles | within 20 ps at FF | 26.7 ps between tiles (0,1) and (1,1), the only pair over; others within 14.6 ps (flat timing, extracted) | top-12 |
| Static IR drop | 1% tile, 2% top | tile 0.36%; top 1.72% VDD, 1.30% VSS at the bump points of the plan (ir check log) | tile-7, top-12 sign-off run |
| Scan chains | at most 600 flops each | tile 10 chains of 527 and 528; top 13 chains of 507 to 523; shift simulation passes on the tile's final netlist, on the top's clock tree netlist of top-10 and on the placed top-13 (173 chains, 91,078 flops) | tile-8, top-10, top-13 |
| Facing pins on one track | 0 misaligned | 0 of 3,864 pairs on the final top | top-12 |
| Flat timing and flat skew | met | setup at SS met on tile-to-tile (+243.4), return (+228.9) and feedthrough (+177.2) paths, missed on tile-to-top scan paths (-78.1 ps); hold at FF -21.3 ps on top paths, -10.3 ps on feedthrough paths; block skew 111.1 ps at SS; adjacent tiles 26.7 ps at FF | top-12, flat timing check |

The tile figures come from the RTL of commit 146558e (runs tile-7 and tile-8), the top's
from the RTL of commit 637ca65 and the flow of commit 60fea44 (run top-12), and the bench figures from 637ca65. The
top's timing before routing uses placement parasitics and the routed tile's
views. Each run is in runs/runs.rst, with a record for each run that decided
something.

## State

Closed: the specification, interface and review table (R1 to R13); the
reference model and its cases; the full-size RTL of both levels; the
testbench, whose 12 runs pass at both levels, with 100% line and branch
coverage, now also in CI, and the mutant bars met (one equivalent mutant
survives); the tile from RTL to GDS with SIGNOFF PASS (tile-8); the tile's views for
the top, one Liberty for each corner written in a session of its own and
without a driving cell on the clock; the top's 13 scan chains; the top's
H-tree and balanced strip trees; pin alignment of the placed top; the
four-state reset simulation; the scan shift simulation (Verilator) of the
tile's final netlist and of the top's clock tree and placed netlists; the
SLVT, hold-buffer and
utilization check of the tile, and the SLVT and hold-buffer check of the
top (0.59% and 5.04%); the top's detailed routing (0 violations), routing,
lvs and ir checks, and pin alignment of the final top (run top-12).

Open: the top's rebuild (top-13) and its full sign-off run, whose drc check
had not ended on top-12 and judged GCUT.AUX.1, M4.W.5, M2.A.1, M3.W.1,
V1.M2.EN.2 and M1.A.1 items in the strips (clocks, constrained, exceptions,
levels, goals, faults and record had not reported); the top's detailed
routing time (3 hours 48 minutes in top-12, with its later passes on one
thread), which with the tile's 2 hours leaves no room for the top's sign-off
in a working session on a new machine; setup on the function-mode scan path into tile row 2
(-7.7 ps in sign-off, -78.1 ps in flat timing) and hold on the top's own
scan inputs and hops (-20.8 ps at FF, 221 endpoints); flat hold at FF on top
(-21.3 ps), tile-to-top (-17.2 ps) and feedthrough paths (-10.3 ps), the
block skew at SS (111.1 ps) and tile (0,1)'s clock, 26.7 ps after tile
(1,1)'s at FF; the top's scan shift simulation on its final netlist. The hold-buffer share of top-13 (8.36%), most
of it from the clock tree step's repair of scan hops between the output
buffer's clock gates, where the 5% derate on the gated clock paths below
their common buffer costs about 13 ps a hop (runs/top-hold.rst); the hold
repair now grades its buffers by the miss (HB3xp67, HB2xp67, then
HB1xp67), and run top-14, top-13 with that repair, reads 7.86% after global
routing but has not been routed. A hold ECO on a routed database was tried twice on
a copy of the tile, and the router then routes every net again
(runs/tile-eco.rst), so the flow has no ECO stage. Each open own check is listed in signoff/pending
with the figures of the run that last measured it.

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
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-gds` | the top by stage, on the tile's views |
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
