# Duxbury-RQD decoder partition

**Signed off at commit d5f5106 by run clean-8, from an empty build/.**
SIGNOFF PASS for rqd_tile and rqd_top, and every own check passes. The
Liberty views carry the 5% OCV on their setup and hold arcs, the top is
built on the tile's new views, and the ECO on the routed top draws the
top's registers within 90 ps of clock arrival at SS: flat block skew at SS
90.0 ps against 100 (103.8 ps in trial top-24e, 112.6 ps in run clean-7).
Trial top-24l had first run that ECO on clean-7's routed top; clean-8
reproduced it byte for byte from an empty build/. signoff/pending is empty.
runs/clean-8.rst gives the detail. Release 1.0 (tag `v1.0`, run clean-6,
commit 2b64387) was the last signed-off build before this; its Liberty
views lack the OCV on their check arcs.

Duxbury-RQD is a streaming Gauss-Jordan decoder for RaptorQ (RFC 6330) source
blocks over GF(256), hardened on ASAP7 for 1.125 GHz (889 ps). Rows arrive on a
64-bit credit port, pass a chain of 64 pivot stages, one column each, and the
decoder returns one intermediate symbol per column on a 64-bit valid/ready
port. The partition is 16 copies of one logic-only tile, `rqd_tile` (four
pivot stages and a 144-bit slice of the neighbour's passing bus), in a 4 x 4
array, and the top control, `rqd_top`.

![routed top, run clean-8](runs/rqd_top_routed_small.png)

The routed top of run clean-8 (top-25), reduced (423.792 x 444.960 um;
full size in runs/rqd_top_routed.png): the 16 tiles, the north strip with
the row input, the south strip with the output buffer, and the channels.
The flow's final pictures of clean-8 are byte for byte those of run
clean-7, whose routing and placement it repeats; the ECO changes only
cells' threshold voltages in place.

## Targets and results

The first result column comes from run clean-6 (release 1.0, one `make
signoff` of commit 2b64387 from an empty build/; tile run tile-13, top run
top-23), the second from run clean-8 (`make signoff` from an empty build/,
the tile from commit 351daa9 and the top from d5f5106, whose flow inputs
are the same; tile run tile-15, top run top-25, whose databases equal trial
top-24l's). Sign-off figures come from the sign-off command's runs, flat
figures from the project's flat timing check, cell counts and shares from
the project's cell-share check and the sign-off command, bench figures from
the testbench's workload run. runs/runs.rst lists every run, clean-7 and
trials top-24e and top-24l included.

| Target | Limit | Result (run clean-6, release 1.0) | Result (run clean-8) |
|---|---|---|---|
| Tile setup, both modes, every corner | 0 ps | +64.0 ps (function mode, SS); shift +2,319.8 ps | the same tile as clean-6 (tile-15), sign-off passed |
| Tile hold, both modes, every corner | 0 ps | +1.85 ps (FF); +7.2 ps TT, +16.6 ps SS | the same tile as clean-6 |
| Top setup, both modes, every corner | 0 ps | +15.4 ps (function mode, SS); shift +293.6 ps | +11.5 ps (function mode, SS); shift +293.5 ps |
| Top hold, both modes, every corner | 0 ps | +3.0 ps (FF); +6.6 ps TT, +12.9 ps SS | +0.5 ps (FF); +6.4 ps TT, +13.7 ps SS |
| Routing and DRC, both levels | clean | clean: 0 router violations, routing and DRC checks pass at both levels | clean: 0 router violations, routing and DRC checks pass at both levels |
| Clock slew at TT | 60 ps | top 27.8 ps, tile 27.9 ps | top 56.1 ps (`u_output_buffer/g_data[62].entry[4]`), sign-off's clocks check |
| Port skew (registers of the port budgets) | 5% of the period, 44.45 ps | 37.6 ps at SS | 39.7 ps at SS (30.6 TT, 25.0 FF) |
| Block clock skew, flat | 100 ps | 88.1 ps at SS, 65.5 ps at FF | 90.0 ps at SS, 70.5 ps at FF |
| Adjacent tiles, flat | 20 ps at FF | 15.6 ps, tiles (0,1) and (0,2) (17.2 ps at SS) | 2.2 ps (16.9 ps at SS) |
| Flat setup at SS | 0 ps | +5.3 ps worst (scan_in[103] into tile (2,2)) | +6.5 ps worst (out_ready into the output buffer) |
| Flat hold at FF and SS | 0 ps | +0.8 ps at FF (row_data[53] into the row input), +12.9 ps at SS | +0.5 ps at FF (a scan hop inside the output buffer), +13.7 ps at SS |
| Port budgets | the specification's | met in the sign-off timing of both levels (port paths timed against the SDC budgets) | met in the sign-off timing of both levels |
| Row rate | 16 cycles | 16 | 16 |
| 64-column, 72-row block | 2,300 cycles | 2,269 | 2,269 |
| Flush to column 0's header | 95 cycles | 91 | 91 |
| Outline | tile 8,079 um2; top 188,571 um2 | 95.904 x 84.240 um (8,079); 423.792 x 444.960 um (188,571) | the same |
| Tile starting utilization | 58% | 58.3% (64.2% routed) | the same |
| SLVT share | at most 32% a level | tile 0.47%, top 0.33% of cells | tile 0.47%, top 0.27% of cells |
| Hold buffers | under 8% of cell area | tile 6.15%, top 5.42% | tile 6.15%, top 5.98% |
| Static IR drop | 1% tile, 2% top | tile 0.36% (2.5 mV); top 1.73% VDD, 1.31% VSS (12.1 and 9.1 mV) at 0.7 V | tile 0.36%; top 1.73% (12.1 mV) |
| Scan chains | at most 600 flops | 173 chains (tile 10 of 527 and 528 flops; top 13 of 507 to 523), 91,078 flops; shift simulation passes on the final netlists | the same chains; shift simulation passes on the final netlists |
| Facing pins on one track | 0 misaligned | 0 of 3,864 | 0 of 3,864, every tile R0 and every facing pin on its edge |
| Cells, as placed | about 30,000 tile, about 460,000 for the block | logic cells from synthesis: tile 27,864, top 15,002, block 460,826; placed: tile 34,556, top 27,436, block 580,332 (hold buffers, repair and clock tree included; taps and fill not) | top 27,837 placed; logic cells from synthesis 460,826 for the block |
| Power, workload activity (TT) | - | 147.0 mW for the block: 137.3 mW in the 16 tiles, 9.8 mW in the top's own cells | 147 mW for the block |

## State

Closed: the specification, interface and review table; the reference model
and its cases; the RTL of both levels; the testbench and the mutant bars;
the Liberty views with the 5% OCV on their check arcs and the hold
margins of their clock-to-output arcs (doc/integration.rst, section
"Timing views"); the tiles' orientation check in CI and in the own checks;
the top built and signed off on the tile's views with the OCV, within the
block skew limit (run clean-8).

Open:

- The hand-off views in build/handoff are written by `make signoff`; those
  of run clean-8 name commit `d5f5106+changes` in their MANIFEST (the
  change is runs/signoff.csv, which the sign-off runs rewrite). No release
  tag stands at this build: the release bars (`make release-runs`) have not
  been run on it.
- The views' clock-to-output arcs hold the late delay only. The chip must
  add the hold margins in hold_margins.txt, up to 15.4 ps at FF and
  27.5 ps at SS on the top's outputs.
- Thin margins in clean-8, all passing: top and flat hold at FF +0.5 ps;
  clock slew 56.1 ps at TT against 60 on the output buffer's data
  entries; port skew 39.7 ps against 44.45; flat setup at SS +6.5 ps;
  tile hold at FF +1.85 ps.
- The router's own count can miss a corner-spacing marker at a strap's
  via stack (clean-4; review row C12); clean-6, clean-7 and clean-8 had
  none, and the flow has no repair step for one.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD, OpenSTA
(`sta`) and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the project's test command, which CI runs through `.ci/run`: the lock, bench, coverage and mutants, the reference model's cases, the four-state reset check, the views' OCV on a small block, both levels through placement with their checks (pin alignment also on a copy with every tile mirrored, which must fail) and early sign-off runs; passed on a fresh clone of commit 4e604a4 with an empty HOME in 16.2 minutes on the otherwise idle 15-core machine (17.5 minutes at commit d5f5106 at the lowest priority beside the top's global routing) |
| `make bench` | the testbench on the RTL at both levels |
| `make signoff` | both levels from RTL to GDS, the tile's sign-off run beside the top's flow, the top's with the project's own checks beside it, the hand-off views and a table of every stage's wall time; 4 h 11 min from an empty build/ in run clean-6 (3 h 26 min in clean-4); in clean-7 the tile took 49 min and the rest 3 h 15 min; in clean-8, beside other runs, the tile 80 min and the top from its floorplan 3 h 38 min |
| `make release` | `make signoff`, then `make release-runs`: the sign-off command at both levels with its release bars (`--release`), which compare with the figures that the sign-off runs recorded |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC (func, shift) of both levels in build/handoff, the hold margins of the views' clock-to-output arcs (hold_margins.txt), with a MANIFEST |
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
