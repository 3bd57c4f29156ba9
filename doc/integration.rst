Chip integration
================

The decoder partition, ``rqd_top``, is handed to chip integration as one hard
block of 423.792 x 444.960 um with no macros. Inside it, 16 instances of the
tile ``rqd_tile`` sit in a 4 x 4 array with the control in strips around it.
The chip sees only the top's ports, its supply pins on M8 and M9 and its
timing views. Behaviour at the ports is given in the "Interface" document,
and the design in the "Specification" document.

Status: run clean-8 (tile run tile-15, top run top-25; ``make signoff``
from an empty build, the top from commit d5f5106) signed off both levels on
the tile views that carry the OCV on their check arcs, and passed every
project check (see the "Runs" record of trial top-24l and clean-8). Release
1.0 (run clean-6, commit 2b64387; tile run tile-13, top run top-23) was
signed off before it, but its views were written without the OCV on their
check arcs. Every figure below is clean-6's unless it names another run;
where it names trial top-24l, run clean-8 gave the same layout and the same
figure.

Delivered files
---------------

``make handoff`` writes the views below to build/handoff from the final
databases of both levels, and ``MANIFEST`` there lists every file with its
size, SHA-256 and the commit of the checkout that wrote it. The files below
in build/handoff come from run clean-8, both levels from the same build,
and the tile's are the ones that the top's flow and its sign-off run read.
Clean-8 wrote them from 05:46 to 06:04 UTC on 2026-12-27; its MANIFEST
names the commit as ``d5f5106+changes``, the change being runs/signoff.csv,
which the run's own sign-off runs rewrite (``--record``). They are the
views of the signed-off layout. Besides the files
below, the top's three ``rqd_top_*_view.sdc`` files are the constraints
from which its Liberty views were written.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
   * - ``rqd_top.gds``, ``rqd_tile.gds``
     - layout; the top's GDS holds the 16 tiles
   * - ``rqd_top.lef``, ``rqd_tile.lef``
     - abstract: signal pins, the supply pins, and obstructions over the whole
       outline on M1 to M7 for the top (M1 to M6 for the tile), clear of the
       signal pins
   * - ``rqd_top_slow.lib``, ``_typical``, ``_fast``, and the tile's
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), each written in a tool run of its own from the block's
       constraints without a driving cell on the clock, on the extracted
       final database with propagated clocks; the setup and hold arcs carry
       the 5% OCV (see `Timing views`_)
   * - ``hold_margins.txt``
     - hold margin that the chip adds at the receivers of each output group,
       by corner (see `Timing views`_)
   * - ``rqd_top.v``, ``rqd_tile.v``
     - final netlist with scan; the top's holds the tiles as instances
   * - ``rqd_top.spef``, ``rqd_tile.spef``
     - parasitics of the final database. The kit has one set of extraction
       rules, so one SPEF serves every corner, as in sign-off
   * - ``rqd_top_func.sdc``, ``rqd_top_shift.sdc``, and the tile's
     - constraints of each mode, read on the final database with all three
       corners and written back resolved: the port budgets name the register
       whose clock arrival is nearest the block's mean (times in ps,
       capacitances in fF, the library's units)

The top's netlist uses cells of three threshold voltages of the ASAP7
library: LVT for most cells, SLVT where timing repair chose it, and RVT on
short paths, where the hold ECO on the routed top swapped them in. A flat
analysis or simulation of the netlist needs the libraries and models of all
three. The tile's netlist uses LVT and SLVT only.

Outline, layers and pins
------------------------

The block uses M1 to M7 for signals (the tiles M1 to M6), and M8 and M9
carry only its supply, so the chip routes no signal over it. Every port is a
pin on the die edge, 0.192 um deep: the row, output, scan, clock, reset and
scan enable ports on M5 on the north and south edges, each on an M5 track
with two free tracks between pins, and the passing bus on M4 on the west and
east edges, each bit at the y of the tile pin that it feeds or leaves, so
that it crosses the west and east strips straight. The row ports stand above
tile (0, 0) and the output ports below tile (3, 3), 0.384 um apart. Both
scan ports of a tile chain stand at the channel beside the tile's column
(north edge for tile rows 0 and 1, south for rows 2 and 3); those of the
top's own chains at the middle of the edge beside their strip. ``clk`` is at
the middle of the north edge, with ``rst_n`` and ``scan_en`` one micron to
each side.

The table below is written by ``make doc-pin-map`` from the top's abstract,
here that of run clean-6 (top-23); the port places have not changed since run top-10.

.. include:: pin_map.rst

Power
-----

VDD and VSS are pins on M8 (horizontal straps, 1.6 um, alternating every
12.5 um) and M9 (vertical straps, 1.6 um, one of each supply every 50 um).
The block's IR analysis takes its supply at the chip's bump sites on M9, a
50 um grid for each net: VDD at (25 + 50i, 25 + 50j) um, 72 sites, and VSS at
(50 + 50i, 50 + 50j) um, 64 sites, from the die origin, each on an M9 strap
of its own net. The chip's bump plan must match these sites, or the block's
IR analysis has to be repeated with the real ones. The static drop limit of
3% per rail at 0.7 V is shared between the levels: 2.0% in the top, from the
M9 pins down to the tile pins, and 1.0% in the tiles. Any drop above M9 is
the chip's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - Static IR drop, top
     - 2.0% (14 mV)
     - 1.73% VDD, 1.31% VSS (12.1 and 9.1 mV)
     - top-23 (clean-6)
   * - Static IR drop, tile
     - 1.0% (7 mV)
     - 0.36% (2.5 mV)
     - tile-13 (clean-6)
   * - Power, the bench's workload (TT)
     - -
     - 147.0 mW for the block: the top's own cells 9.8 mW and the 16
       tiles 137.3 mW (8.58 mW each in the tile's own run)
     - top-23, tile-13 (clean-6)

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (889 ps) in function mode and
200 MHz in scan shift. It enters at the middle of the north edge and drives an
H-tree inside the block, on M5 to M7, with a buffer at each tile clock pin.
The chip should take the insertion delay from the Liberty views; the figures
below are the sign-off run's mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean clock arrival at the top's registers (sign-off run of trial
       top-24l)
     - 575.7 ps
     - 441.4 ps
     - 363.7 ps
   * - Mean clock arrival at a tile's registers from its clock pin
       (tile-13, run clean-6)
     - 206.9 ps
     - 151.7 ps
     - 120.3 ps

In flat timing of trial top-24l (extracted, 5% derate), the registers of
the whole block see ``clk`` 570.1 to 660.1 ps after the port at SS: a block
skew of 90.0 ps at SS (limit 100) and 70.5 ps at FF. Both ends are the top's
own registers (the output buffer's status and data entries), which the ECO's
latency phase draws within 90 ps; the tiles' registers lie from 600.9 to
636.2 ps. Adjacent tiles differ by up to 2.2 ps at FF (limit 20) and
16.9 ps at SS.

The chip's tree must balance ``clk`` against the clocks of the row sender,
the output consumer and the two passing-bus neighbours, so that their
registers see the same mean arrival as the block's. Any difference comes out
of the port budgets below. The passing-bus ports need the most care, because
their budgets leave no margin inside the block (see the "Specification"
document, section "Top budgets").

Port budgets
------------

A budget is the part of the 889 ps cycle (5 ns in shift mode) that lies
outside the block, counted from the block's mean clock arrival at its port
registers. With 27 ps of setup uncertainty, a budget of 355 ps leaves the
block 507 ps and one of 445 ps leaves it 417 ps. A minimum of 0 means that the
block's outputs may change right at its own clock arrival and that its inputs
may do the same: the block holds its own inputs for hold, and the neighbours
must do the same for theirs. Inputs are timed as driven by a BUFx4 cell and
outputs with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Max delay outside (ps)
     - Min (ps)
   * - ``clk``
     - in
     - 1
     -
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous; its wire to the synchronizer's clear pins is held to
       300 ps
     -
   * - ``row_valid``, ``row_data``, ``row_type``, ``row_last``
     - in
     - 1, 64, 2, 1
     - 355
     - 0
   * - ``row_credit``
     - out
     - 1
     - 355
     - 0
   * - ``out_valid``, ``out_data``, ``out_first``, ``out_last``
     - out
     - 1, 64, 1, 1
     - 355
     - 0
   * - ``out_ready``
     - in
     - 1
     - 355
     - 0
   * - ``pbus_in``
     - in
     - 576
     - 445
     - 0
   * - ``pbus_out``
     - out
     - 576
     - 445
     - 0
   * - ``scan_en``
     - in
     - 1
     - held constant in each mode
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 173, 173
     - 2,500 (shift), 445 (func)
     - 0

What the block assumes of its neighbours:

- Row sender: drives the row port from a register on ``clk`` within its
  355 ps, returns no beat without a credit (it starts each reset with 0
  credits and adds one for each cycle of ``row_credit`` high), and is reset
  by the same ``rst_n``, leaving reset within 8 cycles of the block.
- Output consumer: a valid/ready receiver. While ``out_valid`` is high and
  ``out_ready`` low the beat holds; ``out_valid`` does not depend on
  ``out_ready`` in the same cycle. A consumer that holds ``out_ready`` low
  stops the drain after 8 symbol frames, and then the row credits stop too.
- Packet-buffer neighbours: the 576-bit passing bus crosses the block in
  exactly four cycles, one register in each tile of its row and none in the
  top. A word presented at ``pbus_in`` before rising edge n is captured by
  the bus register of tile (r, 0) at edge n, of tile (r, 3) at n + 3, and by
  the east neighbour's input register at n + 4, which is the four-cycle
  crossing of the neighbours' schedule. The bus has no reset, keeps running
  during reset, and is undefined for the first four cycles after power-up.
  Its registers are on the scan chains, so while ``scan_en`` is high
  ``pbus_out`` shows chain data and ``pbus_in`` is not sampled.

Timing views
------------

The Liberty views are timing models, written by OpenROAD's
``write_timing_model``. It writes every arc without the 5% OCV, and a
derate at the chip moves only a model's delay arcs (clock to output), never
its setup and hold arcs. The flow therefore times each input of the block
twice, with the specification's derates and without them, and adds the
difference to that input's setup and hold arcs. The tool also counts the
constraints' BUFx4 driver into the check arcs, while the chip adds its own
driver, so the hold arcs get that delay back, measured to the first load
behind the port (with the port's wire, on the safe side). The setup arcs
keep it, which errs safe too. ``rqd_tile_CORNER_ocv.txt`` and
``rqd_top_CORNER_ocv.txt``, written beside the views, list what each arc
received.

In run clean-7 the tile's hold arcs gained 7.9 to 12.4 ps at FF and 13.6
to 21.1 ps at SS, and its setup arcs 7.3 to 20.6 ps at FF and 12.6 to
29.7 ps at SS (the most on ``scan_en`` and ``chain_in``). The top's hold
arcs gained 14.8 to 25.7 ps at FF on its data ports, the most on
``out_ready``. Where the first cell lies
far from the pin, the hold arcs also carry the port's wire, up to 26 ps
at FF on ``scan_in[115]``, on the safe side.

Compared with timing of the same paths in the level's own netlist and
parasitics, with the 5% derate (checks/view_vs_flat.sh, run clean-7;
slack in ps, input delay 0):

.. list-table::
   :header-rows: 1

   * - Input
     - Corner
     - Check (data edge)
     - Flat
     - View
   * - ``chain_in[40]`` of the tile
     - FF
     - hold (fall)
     - -88.135
     - -88.111
   * - ``chain_in[40]`` of the tile
     - SS
     - setup (rise)
     - 625.420
     - 624.333
   * - ``row_data[29]`` of the top
     - FF
     - hold (fall)
     - -330.583
     - -330.581
   * - ``row_data[29]`` of the top
     - SS
     - hold (rise)
     - -503.257
     - -503.156

Without the added OCV and driver delay the same tile arc read 8.9 ps
better at FF than flat timing, and the top's 21.4 ps. The views' setup
reads up to 1.4 ps worse than flat timing (the driver's delay, kept on the
safe side), and their
hold up to 0.13 ps better at SS, the difference of the driver's delay into
the model's pin capacitance and into the real net. The chip should allow
0.2 ps of hold margin at the block's inputs for it.

A clock-to-output arc holds one delay, the late arrival, and the chip's
derate scales it for setup and hold alike. Within one corner the early
arrival at an output lies earlier than the late one (the library gives
different pin capacitances to the two analyses, and an output may be
reached by paths of different length), so a hold check at the chip reads
the block's outputs later than flat timing would. The chip
must add the margins of ``hold_margins.txt`` to its hold checks at the
receivers. For ``pbus_out`` and the tile chains' ``scan_out`` bits the
figure includes the tile's own spread, since a tile output feeds the port.

Run clean-7's ``hold_margins.txt`` (ps):

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS
     - TT
     - FF
   * - ``row_credit``, ``out_*``
     - 22.6
     - 16.5
     - 13.0
   * - ``pbus_out``
     - 19.3
     - 13.5
     - 9.9
   * - ``scan_out[159:0]`` (tile chains)
     - 26.5
     - 18.7
     - 14.3
   * - ``scan_out[172:160]`` (top chains)
     - 27.5
     - 19.9
     - 15.4

Trials top-24e and top-24l rewrote the top's views on their own layouts.
Their hold margins equal clean-7's but for 16.6 ps at TT on ``row_credit``
and ``out_*``, and their ``row_data[29]`` hold arc received 21.5 ps (rise)
and 21.8 ps (fall) at FF.

The tile's own outputs need 5.8 to 7.9 ps at FF and 12.2 to 16.2 ps at SS
(``chain_out``, ``bus_out``, ``scan_out``), which the flat timing check
covers inside the block.

Reset
-----

``rst_n`` is asynchronous and active low. The block synchronizes it with two
flops, then one more register in the top and one in each tile, so the chip
may assert and release it without regard to ``clk``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Minimum length of ``rst_n`` low
     - 8 cycles of ``clk``, with the clock running
   * - Row sender
     - reset by the same ``rst_n``, released within 8 cycles of the block,
       credit count 0 after reset
   * - Row beats
     - dropped from the second rising edge after ``rst_n`` falls to the third
       after it rises
   * - ``row_credit``, ``out_valid``
     - low from the second rising edge after ``rst_n`` falls until the credits
       return
   * - First ``row_credit`` after reset
     - high in the cycle that ends with the 11th rising edge after ``rst_n``
       rises (one edge later when the synchronizer resolves late); then 16
       credits in 16 consecutive cycles
   * - Output frame cut by reset
     - the next frame starts with ``out_first`` before the cut frame's
       ``out_last``; the consumer drops the cut frame
   * - ``pbus_in`` to ``pbus_out``
     - no reset; keeps running

Scan
----

The block has 173 chains, one ``scan_in`` and one ``scan_out`` bit each, at
most 600 flops a chain. Chain i of the tile with index t = 4c + r is bit
10t + i; each tile chain holds 527 flops, chain 0 528. Bits 160 to 172 are the
top's own 13 chains: 160 to 162 hold 507 flops each, 163 holds 523 and 164 to
172 hold 522. Every flop is on a chain except the two flops of the reset
synchronizer, 91,078 flops in all. The chains run at 200 MHz with
``scan_en`` high, and ``scan_en`` must be low in function mode; sign-off
holds it constant in each mode, so it has no port budget, and the tester
must leave at least one function period between a change of ``scan_en`` and
the next clock edge. The chains invert (the scan flops have only a QN
output), so the test patterns must allow for it. The scan shift simulation
of the final netlists (the top with the 16 tiles under it) shifts every
chain (run clean-6: 173 chains, 91,078 flops).

Sign-off state and thin margins
-------------------------------

Nothing is left unsigned: in run clean-6 both levels passed every check of
the sign-off command, the top's clocks check among them (clock slew at TT
27.8 ps, limit 60; port skew 37.6 ps at SS, limit 44.45), and every own
check passed. Some margins are thin, though they pass: flat hold at FF
+0.8 ps on ``row_data`` into the row input's registers, +2.3 ps on
the column returns (tile (3,c) through the return registers into tile
(0,c+1)) and +1.9 ps inside a tile; flat setup
at SS +5.3 ps on a tile scan input (``scan_in[103]`` into tile (2,2));
setup at SS +15.4 ps and hold at FF +3.0 ps in the top's sign-off. The
row port's hold rests on the row sender holding its data from its own
clock arrival (a minimum budget of 0 ps), with the chip's clock balanced
as above.
