# Duxbury-RQD decoder partition

**Not signed off yet.** No `make signoff` from a clean checkout has yet
given SIGNOFF PASS at both levels with every own check passing. Run
clean-1 (commit 71445e7) signed off the tile and failed the top's clocks
check on 3 of 6,744 clock pins (slew at TT 95.8 ps against 60, on a leaf
clock net 77.7 um long), and was stopped by the end of its working
session in the top's sign-off run. Run clean-2 (commit 8ca6cc7, which
splits long leaves) passed `--release` with `--record`, which the sign-off
command refuses, so its sign-off steps stopped at once and are run by hand
with make's own command lines: it is not one unbroken `make signoff`. Its
tile (run tile-10, the same database as tile-8 and tile-9) gave SIGNOFF
PASS with the lock compared; its top (top-20) was in detailed routing
when this commit was made (passes 0 and 1 in 46.5 and 79.2 minutes,
top-19's pace), so the top's sign-off ends after this working session. Until a
clean run's top is read, the top's figures below are those of run top-17,
whose clocks check and flat timing missed (runs/clean-1.rst,
runs/clean-2.rst).

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![routed top, run top-17](runs/rqd_top_routed_small.png)

The routed top of run top-17, reduced (423.792 x 444.960 um; full size in
runs/rqd_top_routed.png): the 16 tiles, the north strip with the row input,
the south strip with the output buffer, and the channels.

## Targets and results

Sign-off figures come from the sign-off command's runs, flat figures from
the project's flat timing check (extracted, one session a corner), bench
figures from the testbench's workload run. Runs tile-9 (in clean-1) and
tile-8 are the same tile database; top-17 was built by make from synthesis
at commit c7e9b16. runs/runs.rst lists every run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C) | 0 ps at 889 ps | +64.0 ps | tile-9 |
| Tile hold at SS and FF | 0 ps | +16.6 ps SS, +1.8 ps FF | tile-9 |
| Top setup, both modes, every corner | 0 ps | +25.0 ps (SS, function mode) | top-17 |
| Top hold, both modes, every corner | 0 ps | +3.0 ps (FF) | top-17 |
| Top clocks check (clock slew at TT, port skew) | 60 ps; 5% of the period | missed: 100.3 ps on 264 output-buffer flops; port skew 44.9 ps against 44.45 | top-17 |
| Block clock skew (flat) | 100 ps | missed: 100.5 ps at SS (top-15: 80.7) | top-17 |
| Adjacent tiles (flat) | 20 ps at FF | missed: 28.2 ps, tiles (0,1) and (1,1) (top-15: 13.1) | top-17 |
| Flat setup at SS | 0 ps | +6.5 ps worst (tile to top), met on every path kind | top-17 |
| Flat hold at FF | 0 ps | missed: -3.6 ps on one path, scan_in[45] into tile (0,1); +1.7 ps and more on every other path kind | top-17 |
| Port budgets | the specification's | met in the sign-off timing of both levels (port arcs against the SDC budgets) | tile-9, top-17 |
| Row rate | 16 cycles | 16 | bench workload |
| 64-column, 72-row block | 2,300 cycles | 2,269 | bench workload |
| Flush to column 0's header | 95 cycles | 91 | bench workload |
| Outline | tile 8,079 um2; top 188,571 um2 | 95.904 x 84.240 um (8,079); 423.792 x 444.960 um (188,571) | tile-9, top-17 |
| Tile starting utilization | 58% | 58.3% | tile-8 |
| SLVT share | at most 32% a level | tile 0.47%; top 0.5% | tile-8, top-17 |
| Hold buffers | under 8% of cell area | tile 6.15%; top 3.82% | tile-8, top-17 |
| Static IR drop | 1% tile, 2% top | tile 0.36%; top 1.73% VDD, 1.30% VSS (12.1 and 9.1 mV at 0.7 V, the plan's bump points) | tile-9, top-17 |
| Scan chains | at most 600 flops | 173 chains (tile 10 of 527 and 528; top 13 of 507 to 523); shift simulation passes on the final netlists | tile-8, top-17 |
| Facing pins on one track | 0 misaligned | 0 of 3,864 | top-17 |
| Cells per level, as placed | about 30,000 tile, 21,000 top; about 460,000 for the block | tile 29,027 after detailed placement and 34,556 routed; top 18,587 and 24,167; block 483,019 after detailed placement and 577,063 routed (16 tiles and the top, without taps and fill) | tile-8, top-17 |
| Power, workload activity | - | 145.9 mW for the block: the top's own cells 8.6 mW and each of the 16 tiles 8.58 mW from the tile's own run, all on the bench's workload | tile-9, top-17 |

## State

Closed: the specification, interface and review table; the reference model
and its cases; the RTL of both levels; the testbench (12 runs, full line and
branch coverage at both levels) and the mutant bars; the tile, signed off in
the clean run; the hand-off scripts (`make handoff`).

Open:

- The top's sign-off in one clean run. Top-17 missed the clocks check (clock
  slew at TT 100.3 ps in the output buffer, limit 60; port skew 44.9 ps
  against 44.45) and flat timing (block skew 100.5 ps at SS, adjacent tiles
  28.2 ps at FF, one hold path -3.6 ps). Top-19 (clean-1) fixed all but 3
  clock pins, whose leaf spanned 77.7 um; commit 8ca6cc7 splits every leaf
  over 50 um (estimated worst clock slew at SS 64.9 ps against 138.1 on
  the same trial). Run clean-2 carries it.
- The time of a clean run. The tile's flow is down to 65 minutes, but the
  top's detailed routing took 3 h 28 min in top-19 against 1 h 59 min in
  top-17, so a clean run takes about 6 h 45 min, over the 6 hours asked
  for. The router's violations after its second pass lie in the output
  buffer and the row input on M2 and M3 (894 and 191 of 1,189); their
  density is the cause still to work on. Routing the strips' clock nets
  off M5 to M7 was tried and did not lower M5 and M6 demand. Giving each
  clock gate's net two levels of its own in place of a built tree (trial
  top-20b, branch trial-gated-leaves) cut global routing demand by 10%
  and the densest bin from 58% to 47%; it has not been routed
  (runs/clean-2.rst).
- Release 1.0: the release runs (`make release-runs`) follow a clean run
  that passes; the release is cut only if they pass too. Not cut.
- Splitting leaves over 50 um once leaves some long ones: a split half
  can still span more than 50 um, and a 48 um leaf in the output buffer
  reads 81.2 ps of clock slew at SS by top-20's global routing estimate.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the project's test command, which CI runs through `.ci/run`: the lock, bench, coverage and mutants, the reference model's cases, the four-state reset check, both levels through placement with their checks and early sign-off runs; 20.5 minutes on a fresh clone of commit 0f0ad4e with an empty HOME |
| `make bench` | the testbench on the RTL at both levels |
| `make signoff` | both levels from RTL to GDS, the tile's sign-off run beside the top's flow, the top's with the project's own checks beside it, the hand-off views and a table of every stage's wall time |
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
