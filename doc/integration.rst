Chip integration
================

The decoder partition, ``rqd_top``, is handed to chip integration as one hard
block of about 400 x 395 um with no macros. Inside it, 16 instances of the
tile ``rqd_tile`` sit in a 4 x 4 array with the control in strips around it.
The chip sees only the top's ports, its supply pins on M9 and its timing
views. Behaviour at the ports is given in the "Interface" document, and the
design in the "Specification" document.

None of the views below has been built yet. The figures in this document are
the plan's estimates until the first routed run gives them.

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
   * - SPEF, one per corner
     - yes
     - yes
   * - SDC, func and shift modes
     - yes
     - yes

The Liberty views are timing models of the routed block, one file a corner.
The chip should take the clock insertion delay and the port arcs from them
and not from the estimates in this document.

Supply and layers
-----------------

The block uses M1 to M7 for signals, and M8 and M9 carry only its supply
straps, so the chip routes no signal over it. VDD and VSS are fed on M9 at the
chip's bump sites, which the block's IR budget takes as a 50 um grid for each
net. The static drop limit of 3% per rail applies to the block from its M9 pins
down (1.0% in the tiles and 2.0% in the top). Any drop above M9 is the
chip's.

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
   * - Tile origins
     - multiples of 0.432 um in x and 2.16 um in y from the die origin
   * - Channels
     - at most 10 um, holding only repeaters, clock buffers and tie cells
   * - North strip
     - row input, configuration, drain sequencer, reset synchronizer
   * - South strip
     - rank tracker, output formatter and output buffer
   * - West and east strips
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
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 171
     - N
     - 2,000 (shift)
     - 0
   * - ``scan_out``
     - out
     - 171
     - S
     - 2,000 (shift)
     - 0

A budget is the part of the 889 ps cycle (5 ns in shift mode) that lies
outside the block, counted from the block's mean clock arrival at its port
registers. With 27 ps of setup uncertainty, a budget of 355 ps leaves the
block 507 ps and one of 445 ps leaves it 417 ps. A minimum of 0 means that the
block's outputs may change right at its own clock arrival and that its inputs
may do the same. The block holds its own inputs for hold, and the neighbours
must do the same for theirs.

Clock
-----

There is one clock, ``clk``, at 1.125 GHz (889 ps) in function mode and
200 MHz in scan shift. It enters at the middle of the north edge and drives an
H-tree inside the block. The block's insertion delay is in its Liberty view.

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

The first ``row_credit`` comes about 11 cycles after ``rst_n`` rises (see
the "Interface" document, section "Credits"). A sender that leaves reset later
than 8 cycles after the block can miss credits and then runs with fewer than
16. The output consumer needs no reset rule of its own. It drops a frame whose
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

The block has 171 chains, one ``scan_in`` and one ``scan_out`` bit each, with
at most 540 flops a chain in the plan and 600 as the limit. Chain i of tile t
is bit 10t + i, and bits 160 to 170 are the top's own chains. The chains run
at 200 MHz with ``scan_en`` high, and ``scan_en`` must be low in function
mode. The chains invert (the scan flops have only a QN output), so the test
patterns must allow for it.

The top's flop count is not known until the first synthesis, and the
"Specification" document (section "Scan") shows that the top may need more
than 11 chains. The chip's scan plan should allow for up to 173 ports on each
side until that count is in.
