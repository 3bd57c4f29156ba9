# Duxbury-RQD decoder partition

**Not signed off yet.** No `make signoff` from a clean checkout has yet
given SIGNOFF PASS at both levels with every own check passing. The
latest, run clean-4 (commit f666fec, 3 h 26 min from an empty build/),
signed off the tile and failed the top on one item of the sign-off
command's routing check: a corner-spacing marker on M4 between a VDD
strap and an output-buffer net, which the router did not count. Every
other sign-off check of the top passed, slack and clocks among them; of
the own checks, flat timing missed (adjacent tiles 30.6 ps at FF, limit
20; pbus_in hold -15.0 ps; out_ready hold -2.7 ps). Commits cdf0576
(a skew phase in the ECO on the routed top), 3dfa0d8 (pbus_in's hold
margin at global routing) and 33aa862 (out_ready's margin in the ECO)
address flat timing. The first two were tried on clean-3's routed top and
at global routing from clean-4's clock tree, the third in the ECO's hold
phase only; no clean run has carried them yet. runs/clean-4.rst,
runs/top-eco-skew.rst and runs/clean-3.rst give the detail.

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![routed top, run clean-4](runs/rqd_top_routed_small.png)

The routed top of run clean-4 (top-22), reduced (423.792 x 444.960 um;
full size in runs/rqd_top_routed.png): the 16 tiles, the north strip with
the row input, the south strip with the output buffer, and the channels.

## Targets and results

Every figure below comes from run clean-4 (one `make signoff` of commit
f666fec from an empty build/; tile run tile-12, top run top-22): sign-off
figures from the sign-off command's runs, flat figures from the project's
flat timing check, cell counts and shares from the project's cell-share
check, bench figures from the testbench's workload run. runs/runs.rst
lists every run.

| Target | Limit | Result (run clean-4) |
|---|---|---|
| Tile setup, both modes, every corner | 0 ps | +64.0 ps (function mode, SS); shift +2,319.8 ps |
| Tile hold, both modes, every corner | 0 ps | +1.85 ps (FF); +7.2 ps TT, +16.6 ps SS |
| Top setup, both modes, every corner | 0 ps | +22.8 ps (function mode, SS); shift +293.6 ps |
| Top hold, both modes, every corner | 0 ps | +3.0 ps (FF); +6.8 ps TT, +12.0 ps SS |
| Top routing and DRC | clean | **missed: 1 corner-spacing marker on M4** (VDD and u_output_buffer/net6799 at 270.8, 32.1 um) in the routing check; DRC clean; tile clean |
| Clock slew at TT | 60 ps | 28.6 ps |
| Port skew (registers of the port budgets) | 5% of the period, 44.45 ps | 38.6 ps at SS |
| Block clock skew, flat | 100 ps | 86.1 ps at SS, 63.5 ps at FF |
| Adjacent tiles, flat | 20 ps at FF | **missed: 30.6 ps**, tiles (0,1) and (1,1) |
| Flat setup at SS | 0 ps | +13.1 ps worst (tile and top) |
| Flat hold at FF and SS | 0 ps | **missed at FF: -15.0 ps** on pbus_in into tile (0,0) (144 endpoints), -2.7 ps on out_ready into the output buffer (2); met at SS (+1.1 ps) |
| Port budgets | the specification's | met in the sign-off timing of both levels (port paths timed against the SDC budgets) |
| Row rate | 16 cycles | 16 |
| 64-column, 72-row block | 2,300 cycles | 2,269 |
| Flush to column 0's header | 95 cycles | 91 |
| Outline | tile 8,079 um2; top 188,571 um2 | 95.904 x 84.240 um (8,079); 423.792 x 444.960 um (188,571) |
| Tile starting utilization | 58% | 58.3% (64.2% routed) |
| SLVT share | at most 32% a level | tile 0.47%, top 0.23% of cells |
| Hold buffers | under 8% of cell area | tile 6.15%, top 3.84% |
| Static IR drop | 1% tile, 2% top | tile 0.36% (2.5 mV); top 1.72% VDD, 1.31% VSS (12.1 and 9.1 mV) at 0.7 V |
| Scan chains | at most 600 flops | 173 chains (tile 10 of 527 and 528 flops; top 13 of 507 to 523), 91,078 flops; shift simulation passes on the final netlists |
| Facing pins on one track | 0 misaligned | 0 of 3,864 |
| Cells, as placed | about 30,000 tile, about 460,000 for the block | logic cells from synthesis: tile 27,864, top 15,002, block 460,826; routed: tile 34,556, top 26,425, block 579,321 (hold buffers, repair and clock tree included; taps and fill not) |
| Power, workload activity (TT) | - | 146.7 mW for the block: 137.3 mW in the 16 tiles, 9.5 mW in the top's own cells |

## State

Closed: the specification, interface and review table; the reference model
and its cases; the RTL of both levels; the testbench and the mutant bars;
the tile, signed off (runs tile-8 to tile-12, one database); the top's
clock slew (the leaf split of commit 866200f) and its hold in sign-off
(the margin of commit f666fec); the time of a clean run (3 h 26 min on
this machine); the hand-off scripts (`make handoff`, which clean-3 and
clean-4 ran).

Open:

- Flat timing. Tiles (0,0) and (0,1) come out 20 to 30 ps late once
  routed. The ECO's skew phase (commit cdf0576) brought them within
  15.5 ps of their neighbours on clean-3's routed top; pbus_in's hold
  margin at global routing (commit 3dfa0d8) and out_ready's in the ECO
  (commit 33aa862) are meant for the two hold misses. No clean run has carried them.
- The corner-spacing marker of clean-4's top: the router's count does not
  include it, and the flow has no step that mends it yet.
- The top's detailed routing takes 88 to 98 minutes, over the aim of 90.
- Release 1.0: not cut; `make release-runs` follows a clean run that
  passes. The tile's release run passed on clean-3's tile.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the project's test command, which CI runs through `.ci/run`: the lock, bench, coverage and mutants, the reference model's cases, the four-state reset check, both levels through placement with their checks and early sign-off runs; passed on a fresh clone of commit f47432a with an empty HOME in 53 minutes on one core at the lowest priority (13.4 minutes on five cores at commit 866200f) |
| `make bench` | the testbench on the RTL at both levels |
| `make signoff` | both levels from RTL to GDS, the tile's sign-off run beside the top's flow, the top's with the project's own checks beside it, the hand-off views and a table of every stage's wall time; 3 h 26 min from an empty build/ in run clean-4 |
| `make release` | `make signoff`, then `make release-runs`: the sign-off command at both levels with its release bars (`--release`), which compare with the figures that the sign-off runs recorded |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC (func, shift) of both levels in build/handoff, with a MANIFEST |
| `make own-checks` | the project's own checks on the final databases |
| `make tile-gds`, `make top-gds` | one level's flow; the top's also by stage: `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-droute`, `top-route` |

build/ may be a link to a folder elsewhere. Every stage reruns when the
content of its inputs changes, and starts from the database that the stage
before it saved.

## Repository

rtl/ (SystemVerilog of both levels), tb/ (self-checking testbench, reset and
scan simulations), model/ (reference model, which writes tests/cases),
constraints/ (SDC, modes func and shift), flow/ (flow configuration and
scripts of each level, hand-off views), checks/ (the project's own checks),
signoff/ (sign-off configuration, locked limits, pending list), doc/
(specification, interface, design review, integration notes), runs/ (run
table, run records, layout pictures).
