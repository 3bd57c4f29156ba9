Chip integration
================

The decoder partition, ``rqd_top``, is handed to chip integration as one hard
block of 423.792 x 444.960 um with no macros. Inside it, 16 instances of the
tile ``rqd_tile`` sit in a 4 x 4 array with the control in strips around it.
The chip sees only the top's ports, its supply pins on M9 and its timing
views. Behaviour at the ports is given in the "Interface" document, and the
design in the "Specification" document.

``make handoff`` collects the views below in build/handoff from the final
databases of both levels. The tile's come from run tile-8. The top's were
last written by ``make handoff`` from run top-16; they were not written
again for run top-17, the latest top (built by make, commit c7e9b16),
since top-17 is not signed off either: its sign-off run fails the clocks
check (clock slew at TT in the output buffer) and its flat timing misses
the block and adjacent-tile skews (see the README). Run top-15 is the last
top with SIGNOFF PASS. The outline, the strips and the port places come
from run top-10 and have not changed since. Figures without a run are the
plan's.

Views
-----

Both levels are built from a clean checkout by the project's Makefile. The
chip needs only the top's views. The tile's are handed over as well, because
the top's netlist and GDS refer to them.

.. list-table::
   :header-rows: 1

   * - View
     - ``rqd_top``
     - ``rqd_tile``
   * - GDS
     - yes, including the tiles
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty, SS, TT and FF
     - yes
     - yes
   * - Verilog netlist, after scan insertion
     - yes, tiles as instances
     - yes
   * - SPEF, one extraction that serves every corner
     - yes
     - yes
   * - SDC, one file for the func and shift modes (``SIGNOFF_MODE``)
     - yes
     - yes

The Liberty views are timing models of the routed block, one file a corner.
The chip should take the clock insertion delay and the port arcs from them
and not from the estimates in this document.

The top's netlist uses cells of three threshold voltages of the ASAP7
library: LVT for most cells, SLVT where timing repair chose it, and RVT on
short paths, where the hold ECO on the routed top swapped them in (273
cells in run top-16, 1,801 in run top-15; same footprints and pins as the
LVT cells). A flat
analysis or simulation of the netlist needs the libraries and models of all
three. The tile's netlist uses LVT and SLVT only.

Supply and layers
-----------------

The block uses M1 to M7 for signals, and M8 and M9 carry only its supply
straps, so the chip routes no signal over it. VDD and VSS are fed on M9 at the
chip's bump sites, which the block's IR budget takes as a 50 um grid for each
net, with VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um
from the die origin. That is 64 sites of each on this die. Each site lies on a
1.6 um M9 strap of its own net, and the straps of each net are 50 um apart and
run to the die edge. The chip's bump plan must match these sites, or the
block's IR analysis has to be repeated with the real ones. The static drop
limit of 3% per rail applies to the block from its M9 pins down (1.0% in the
tiles and 2.0% in the top). Any drop above M9 is the chip's. No IR drop
analysis has been run yet.

Tile array
----------

The array is assembled inside the top and is not the chip's to change. It is
described here because it fixes where the ports are.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Tile (r, c)
     - r = 0 in the north row, c = 0 in the west column, all in R0
   * - ``tile_index``
     - 4c + r, tied off in the channels
   * - Chain order
     - down column 0, then down columns 1, 2 and 3, in index order
   * - Tile outline
     - 95.904 x 84.240 um
   * - Tile origins
     - tile (r, c) at (5.184 + 105.840c, 60.480 + 92.880(3 - r)) um, on
       multiples of 0.432 um in x and 2.16 um in y
   * - Channels
     - 9.936 um between columns and 8.640 um between rows, holding only
       repeaters, clock buffers and tie cells
   * - North strip, 21.600 um
     - row input, configuration, drain sequencer, reset synchronizer, second
       register of each return
   * - South strip, 60.480 um
     - first register of each return, rank tracker, output formatter and
       output buffer
   * - West and east strips, 5.184 um each
     - port buffers and hold delay of the passing bus

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge and place
     - Max delay (ps)
     - Min delay (ps)
   * - ``clk``
     - in
     - 1
     - N, middle
     -
     -
   * - ``rst_n``
     - in
     - 1
     - N, middle
     - asynchronous
     -
   * - ``row_valid``, ``row_data``, ``row_type``, ``row_last``
     - in
     - 1, 64, 2, 1
     - N, above tile (0, 0)
     - 355
     - 0
   * - ``row_credit``
     - out
     - 1
     - N, above tile (0, 0)
     - 355
     - 0
   * - ``out_valid``, ``out_data``, ``out_first``, ``out_last``
     - out
     - 1, 64, 1, 1
     - S, below tile (3, 3)
     - 355
     - 0
   * - ``out_ready``
     - in
     - 1
     - S, below tile (3, 3)
     - 355
     - 0
   * - ``pbus_in``
     - in
     - 576
     - W, bits 144r+143:144r beside tile row r
     - 445
     - 0
   * - ``pbus_out``
     - out
     - 576
     - E, bits 144r+143:144r beside tile row r
     - 445
     - 0
   * - ``scan_en``
     - in
     - 1
     - N, middle
     - held constant
     -
   * - ``scan_in``
     - in
     - 173
     - N for tile rows 0 and 1, S for rows 2 and 3, over the channel east
       of the chain's tile column
     - 2,500 (shift), 445 (func)
     - 0
   * - ``scan_out``
     - out
     - 173
     - as ``scan_in``
     - 2,500 (shift), 445 (func)
     - 0

A budget is the part of the 889 ps cycle (5 ns in shift mode) that lies
outside the block, counted from the block's mean clock arrival at its port
registers. With 27 ps of setup uncertainty, a budget of 355 ps leaves the
block 507 ps and one of 445 ps leaves it 417 ps. A minimum of 0 means that the
block's outputs may change right at its own clock arrival and that its inputs
may do the same. The block holds its own inputs for hold, and the neighbours
must do the same for theirs.

The row and output ports are on M5, and the passing bus is on M4, each
``pbus`` bit at the y of the tile pin that it feeds or leaves, so the bus
crosses the west and east strips straight. Both scan ports of a tile chain
sit at the channel east of the tile's column (the east strip for column 3),
on the north edge for tile rows 0 and 1 and on the south edge for rows 2 and
3. Both ports of each of the top's own chains sit at the middle of the edge
beside its strip, bits 160 to 162 on the north edge and 163 to 172 on the
south edge.

In top-3 the ``pbus_in`` paths have +301.4 ps of setup at SS and +12.0 ps of
hold at FF, and the ``pbus_out`` paths +152.8 and +79.8 ps. These are
placement estimates with an ideal clock.

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (889 ps) in function mode and
200 MHz in scan shift. It enters at the middle of the north edge and drives an
H-tree inside the block. The block's insertion delay is in its Liberty view.

In flat timing of run top-17 (extracted, 5% derate), the tile clock pins
see ``clk`` 346.6 to 382.8 ps after the port at SS and 218.7 to 247.3 ps at
FF, and the registers of the whole block 500.0 to 600.5 ps at SS and 320.0
to 387.7 ps at FF: a block skew of 100.5 ps at SS (limit 100) and 67.7 ps
at FF. Tiles (0,0) and (0,1) are the late ones (see the README); the
adjacent-tile skew is 28.2 ps at FF against a limit of 20.

The chip's tree must balance ``clk`` against the clocks of the row sender,
the output consumer and the two passing-bus neighbours, so that their
registers see the same mean arrival as the block's. Any difference comes out
of the port budgets above. The passing-bus ports need the most care, because
their budgets leave no margin inside the block (see the "Specification"
document, section "Top budgets").

Reset
-----

``rst_n`` is asynchronous and active low. The block synchronizes it, so the
chip may assert and release it without regard to ``clk``.

.. list-table::
   :header-rows: 1

   * - Requirement on the chip
     - Value
   * - Minimum length of ``rst_n`` low
     - 8 cycles of ``clk``
   * - Row sender reset
     - from the same ``rst_n``
   * - Row sender release
     - within 8 cycles of the block's
   * - Row sender credit count after reset
     - 0
   * - Clock during reset
     - running

The first ``row_credit`` is high in the cycle that ends with the 11th rising
edge of ``clk`` after ``rst_n`` rises (see the "Interface" document, section
"Credits"). A sender that leaves reset later than 8 cycles after the block
can miss credits and then runs with fewer than 16. The output consumer needs no reset rule of its own. It drops a frame whose
``out_first`` is followed by another ``out_first`` before ``out_last``, which
is how a frame cut by reset shows.

Passing bus
-----------

The block carries the packet buffer's 576-bit bus (512 data and 64 sideband
bits) from its west neighbour to its east neighbour on ``clk``. Each tile row
carries 144 bits through one register in each of its four tiles, and the top
adds none, so the crossing takes exactly four cycles.

.. list-table::
   :header-rows: 1

   * - Rising edge
     - Register that captures a word presented at ``pbus_in`` before edge n
   * - n
     - bus register of tile (r, 0)
   * - n + 1
     - tile (r, 1)
   * - n + 2
     - tile (r, 2)
   * - n + 3
     - tile (r, 3), which drives ``pbus_out`` through the east strip
   * - n + 4
     - the east neighbour's input register

For example, a word that the west neighbour launches at edge n - 1 and the
block captures at edge n is captured by the east neighbour at edge n + 4,
which matches the four-cycle crossing in the neighbours' schedule.

The bus has no reset, keeps running while ``rst_n`` is low, and is undefined
for the first four cycles after power-up. Its registers are on the scan
chains, so while ``scan_en`` is high ``pbus_out`` shows chain data and
``pbus_in`` is not sampled.

Scan
----

The block has 173 chains, one ``scan_in`` and one ``scan_out`` bit each, with
600 flops a chain as the limit. Chain i of tile t is bit 10t + i, and bits
160 to 172 are the top's own 13 chains. A tile chain holds 527 or 528 flops
(tile-6), and a top chain 507 to 523 (top-10). The chains run at 200 MHz with
``scan_en`` high, and ``scan_en`` must be low in function mode. The chains
invert (the scan flops have only a QN output), so the test patterns must
allow for it.

``scan_en`` has no port budget, because sign-off holds it constant in each
mode. The flow builds its tree to settle within one function period of the
edge that launches it, so the tester must leave at least 889 ps between a
change of ``scan_en`` and the next clock edge. In top-3 the top's tree still
misses that by 52.2 ps, and clock tree and routing have not been run on the
top yet.

The plan had 11 chains in the top. Its first synthesis gave 6,679 flops,
which would be 607 a chain, so the top was given 13 chains and the port count
grew from 171 to 173. The scan shift simulation of the top's clock tree
netlist with the tile's final netlist under it shifts every chain (run
top-10, 91,078 flops). It has not been run on the top's final netlist.
