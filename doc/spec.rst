Specification
=============

The decoder solves a RaptorQ source block by streaming Gauss-Jordan
elimination over GF(256) with the polynomial 0x11D. The code and its octet
arithmetic are those of "RaptorQ Forward Error Correction Scheme for Object
Delivery" (section "Operating with Octets, Symbols, and Matrices"). Every
column of the block has its own pivot stage. A row enters at stage 0
and moves one stage a cycle, one 64-bit beat a cycle. An empty stage captures
the first row that has a nonzero coefficient in its column and normalizes it.
A full stage cancels its column from every row that passes. After the last
row, the stored pivot rows are streamed forward through the later stages,
which completes back-substitution, and each of them leaves as one
intermediate symbol.

The partition is hardened at two levels. The tile, ``rqd_tile``, contains four
pivot stages and a 144-bit slice of the passing bus. The top, ``rqd_top``,
places 16 tiles in a 4 x 4 array, all in R0, and contains the control: the
row input, the configuration decoder, the drain sequencer, the rank tracker,
the output formatter and the registers of the three column returns. The
target is 1.125 GHz (889 ps) at SS, 0.63 V, 100 C on ASAP7.

What is seen at the top's ports (beat formats, credits, configuration
packets, output frames, reset behaviour and cycle figures) is given in the
"Interface" document and is not repeated here. This document describes how the
design produces that behaviour and how it is built.

Every figure below is the plan's estimate unless it names a run. No
synthesis, flow or bench run exists yet.

Sizes
-----

``STAGES`` (S below) is a parameter of the package ``rqd_pkg``. The top
instantiates the tile with no parameter override, and each tile learns its
place from its ``tile_index`` strap. Everything else follows from S.

.. list-table::
   :header-rows: 1

   * - Item
     - Formula
     - At S = 4
   * - Columns L, at most
     - 16·S
     - 64
   * - Coefficient beats in a row
     - ceil(L/8)
     - 8
   * - Row length in beats
     - ceil(L/8) + 8
     - 16
   * - Pivot row
     - (16·S + 64) bytes
     - 128 bytes, 1,024 bits
   * - Chain beat (``BEAT_W``)
     - 72 + index and column widths
     - 82 bits
   * - Tile flops
     - see below
     - about 5,000
   * - Tile cells
     -
     - about 28,000 (sign-off ceiling 56,000)
   * - Top cells, own logic
     -
     - about 11,000 (sign-off ceiling 22,000)
   * - Block, as placed
     - 16 tiles and the top
     - about 460,000 cells, no macros

Tile flops
~~~~~~~~~~

The pivot rows dominate the tile. We count the registers of one tile at
S = 4 as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
   * - Pivot rows, 4 x 1,024
     - 4,096
   * - Preselected pivot operands, 4 x 64
     - 256
   * - Cancellation factors and inverses, 4 x (8 + 8)
     - 64
   * - Chain registers (tile input and four stages), 5 x 82
     - 410
   * - Passing bus slice
     - 144
   * - Pivot valid flags, reset register and other control
     - about 30
   * - Total
     - about 5,000

Top flops
~~~~~~~~~

The plan puts the top at about 6,000 flops. Counting the planned registers
one by one gives more. The input buffer holds 16 beats of 67 bits (1,072
flops). The output buffer holds 8 symbols of 512 data bits with their column,
sub-block number and status, plus 8 block status beats of 56 bits (about
4,700 flops). The chain head, the two registers of each of the three returns
and the formatter's input register add 8 x 82 = 656, and the row input
register, the rank tracker and the control about 300. That is about 6,700
flops. This matters for scan (see `Scan`_), and the first synthesis gives the
real count.

Why four stages a tile
~~~~~~~~~~~~~~~~~~~~~~

The customer accepts S from 3 to 5. Only 4 meets every target.

* At S = 3 the array has 48 columns, so the 64-column block of the
  throughput target does not fit.
* At S = 5 the first beat of a row needs 16·S + 27 = 107 cycles from the row
  port to the output (see `Latency`_), over the limit of 95. The drain credit
  loop grows by 16 cycles as well.

If the first synthesis puts the tile far from 28,000 cells, the planned size
is corrected in this document. S stays at 4.

Rows and the chain
------------------

A row arrives as ceil(L/8) coefficient beats and 8 sub-symbol beats, in the
format of the "Interface" document (section "Row port"). At the chain head
every beat gets a tag, and from there on a beat and its tag travel together
through every stage, tile and return. The tag carries the beat's index in its
row, so no stage counts beats and a row may contain idle cycles. Rows never
interleave.

Chain beat
~~~~~~~~~~

The beat is the packed struct ``beat_t`` of ``rqd_pkg``. At S = 4 it is 82
bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 81
     - valid
     - a beat is present
   * - 80:78
     - kind
     - kind of beat, see the next table
   * - 77:74
     - index
     - position of the beat in its row, 0 to 15
   * - 73
     - coef
     - coefficient beat (1) or sub-symbol beat (0)
   * - 72
     - last
     - last beat of its row
   * - 71:66
     - column
     - column named by an absorbed row, a drain slot or a drain row
   * - 65
     - flag
     - column missing (on a drain slot) or unresolved (on a drain row)
   * - 64
     - flush_end
     - the beat belongs to the last drain slot of a flush
   * - 63:0
     - data
     - coefficient bytes or sub-symbol bytes

.. list-table:: Beat kinds
   :header-rows: 1

   * - Code
     - Kind
     - Made by
   * - 0
     - elimination row (``KIND_ROW``)
     - chain head, from an encoding, LDPC or HDPC row
   * - 1
     - absorbed row (``KIND_ABSORBED``)
     - the stage that captured the row
   * - 2
     - drain slot (``KIND_SLOT``)
     - drain sequencer, one per column
   * - 3
     - drain row (``KIND_DRAIN``)
     - the stage that filled the slot with its pivot row
   * - 4
     - start token (``KIND_START``)
     - chain head, from a start packet

Codes 5 to 7 are never sent. A start token is a single beat. Its data holds
the configuration packet's fields in their packet positions (L in 14:8, count
in 23:16) and the new sub-block number in 31:24, so that the output formatter
can take them when the token leaves the chain. A drain slot has
ceil(L/8) + 8 beats of zero data, tagged like a row.

Stage operation
~~~~~~~~~~~~~~~

Stage s of the tile with index t owns column k = S·t + s (4t + s here). It acts on
coefficient beat floor(k/8) and reads byte k mod 8 of it. For example,
column 37 belongs to stage 1 of tile 9, which is tile (1, 2) in the array,
and its coefficient is byte 5 (bits 47:40) of coefficient beat 4.

.. list-table::
   :header-rows: 1

   * - Arriving beat
     - Stage empty
     - Stage holds a pivot row
   * - Elimination row, coefficient k nonzero
     - Capture and normalize the row. Its beats go on as absorbed beats that
       name column k.
     - Cancel. Add coefficient k times the pivot row to this beat and every
       later beat of the row.
   * - Elimination row, coefficient k zero
     - Pass.
     - Pass.
   * - Absorbed row
     - Pass.
     - Pass.
   * - Drain slot for column k
     - Pass, with flag set (column missing).
     - Fill the slot with the pivot row, which leaves as a drain row.
   * - Drain slot for another column
     - Pass.
     - Pass.
   * - Drain row
     - Pass. Set flag (unresolved) if coefficient k is nonzero.
     - Cancel as above. A drain row is never captured.
   * - Start token
     - Clear the pivot valid flag.
     - Clear the pivot valid flag.

A row that reaches stage k is zero in every column before k, and so is every
pivot row stored at stage k. Every beat ahead of the coefficient beat
therefore passes unchanged, and cancelling column k never disturbs the
columns that earlier stages have cleared.

The cancellation factor is byte k of the arriving coefficient beat, and the
stage applies it to that same beat in the same cycle. For the later beats of
the row the factor is held in a register. The stage path is therefore the
beat register, the byte select, a GF(256) multiply of the factor by the 64-bit
pivot operand, the add, the output select and the stage register. It is the
critical path in all 64 stages (see `Timing`_). Two things keep it short:

* The pivot operand is selected one cycle early, from the index of the beat
  in the stage before, into a 64-bit register. Stage 0 selects from the index
  bits of ``chain_in``.
* The byte select depends only on ``tile_index`` and s, which are static.

Normalization runs one beat behind capture. The inverse of the coefficient
comes from a table into a register, and the captured beats are multiplied by
it a cycle later, so the inverse table and a multiplier never share a cycle.

The pivot row is written one 64-bit word a cycle, so each word sits behind its
own clock gate (16 a stage). A stage's words are clocked only while it
captures a row.

Configuration and drain
-----------------------

The configuration decoder and the drain sequencer sit at the chain head in
the north strip. The chain head issues one beat a cycle, taken from the input
buffer (rows), from the drain sequencer (slots) or from the decoder (start
tokens). Configuration packets take effect in arrival order, behind the rows
ahead of them.

A start packet becomes a start token. The token clears every stage as it
passes and, at the end of the chain, the rank tracker. The decoder takes the
new L and count when it issues the token, and advances the sub-block
number by the rule of the "Interface" document (section "Sub-block number"). A start waits until every
slot of an earlier flush has entered the chain.

A flush packet makes the drain sequencer insert one drain slot for each
column, 0 to L-1, directly behind the rows that came before the packet. The
drain does not wait for the rank, so back-substitution overlaps the tail of
elimination. When stage k fills slot k with its pivot row, the row passes
stages k+1 to 63, and each full stage cancels its own column from it. If
every column that the row still touches has a pivot, what leaves the chain is
zero in every column except k, so its sub-symbol is the intermediate symbol
of column k. Otherwise an empty stage marks it unresolved on the way. A drain leaves the pivots in place, so after
a drain that found an empty column the sender can add repair rows and flush
again.

A packet with both start and flush set is a flush with the old L followed by
a start with the packet's L and count. The sequencer issues the slots and
then the token.

Drain credits
~~~~~~~~~~~~~

The chain never stops, so every symbol that enters the chain must have a place
in the output buffer. The drain sequencer holds 8 symbol credits and issues a
slot only while it holds one. The formatter returns a credit when the
symbol's trailer has left the port. For the last symbol of a flush it holds
the credit until the block status beat behind it has left. Each waiting
status beat therefore pins one of the 8 credits, so 8 status entries in the
output buffer can never overflow, even with flushes of one column each.

The loop from issuing a slot to getting its credit back is the chain and
formatter latency (89 cycles from the chain head), plus the row's beats up to
its trailer (ceil(L/8) + 8), plus a cycle or two for the credit's return.
That is about 100 cycles for short rows and about 107 at L = 64. A slot takes
ceil(L/8) + 8 cycles, so 8 credits keep the drain at full rate when
8·(ceil(L/8) + 8) is at least the loop.

.. list-table::
   :header-rows: 1

   * - L
     - Slot (cycles)
     - 8 slots (cycles)
     - Loop, estimate (cycles)
     - Drain rate set by
   * - 8
     - 9
     - 72
     - 100
     - the loop, about 12.5 cycles a symbol
   * - 48
     - 14
     - 112
     - 105
     - the row
   * - 64
     - 16
     - 128
     - 107
     - the row, with about 20 cycles of margin

Rank tracker and output formatter
---------------------------------

The rank tracker and the output formatter sit in the south strip, at the end
of the chain. They act on each beat as it leaves tile 15.

.. list-table::
   :header-rows: 1

   * - Leaving the chain
     - Effect
   * - Absorbed row
     - Set the rank bit of its column.
   * - Elimination row, on its last beat
     - Count one redundant row (saturating at 65,535).
   * - Drain slot (flag set)
     - Output a symbol with status missing and zero data. Count one missing
       column.
   * - Drain row
     - Output a symbol, solved, or unresolved if its flag is set. Count the
       unresolved ones.
   * - Last beat of the slot marked flush_end
     - Copy the rank, the counts and the formatter's L and sub-block number
       into a block status entry. Clear the per-drain counts.
   * - Start token
     - Clear the rank bits and the redundant count. Take L, count and
       sub-block number from the token's data.

The header of a symbol leaves as soon as the first beat of its drain row
reaches the formatter. The status is known once the coefficient beats have
passed stage 63, which is before the data, so it goes in a trailer beat after
the 8 data beats. The block status beat follows the trailer of the flush's
last symbol. Frame formats are in the "Interface" document (section "Output
port").

Note that the formatter must take L and the sub-block number from the start
token, not from the configuration decoder. A start right behind a flush
changes the decoder's copies about 90 cycles before the drain's last symbol
and its status beat are built. The block status is copied at the last slot
for a similar reason, since the token that follows would otherwise clear the
rank before the status beat is built.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Section
     - Cycles
   * - Row input register and input buffer
     - 2
   * - Chain head (row, drain slot or token)
     - 1
   * - 16 tiles, each an input register and 4 stages
     - 80
   * - 3 column returns, two registers each
     - 6
   * - Output formatter
     - 2
   * - First beat, row port to output port
     - 91

In general the latency is 11 + 16·(S + 1) = 16·S + 27 cycles. The limit is
95, which leaves 4 cycles.

Throughput
~~~~~~~~~~

A row is taken every ceil(L/8) + 8 cycles, 16 at L = 64. The 72-row block at
L = 64 needs about 2,280 cycles with ``out_ready`` high, against a goal of
2,300.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Start packet
     - 1
   * - 72 rows of 16 beats
     - 1,152
   * - Flush packet
     - 1
   * - 64 drain slots of 16 beats
     - 1,024
   * - Last slot to the output port
     - 91
   * - Rest of the last symbol and the block status beat
     - 10
   * - Total, estimate
     - 2,279

Row credits
~~~~~~~~~~~

The row port has 16 credits. A credit goes round the row input register, the
buffer, the chain head and the sender's own registers in about 8 cycles, so a
sender at full rate never waits while the chain head takes rows. While a drain
is running the chain head takes slots instead, the buffer fills and the
credits stop, which is the intended back pressure.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, and one reset, ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk period
     - scan_en
     - Use
   * - func
     - 0.889 ns
     - 0
     - function and at-speed capture
   * - shift
     - 5.0 ns (200 MHz)
     - 1
     - scan shift

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

Reset
~~~~~

``rst_n`` is asynchronous and active low. The top synchronizes it with two
flops (asserted at once, released on the clock), registers it once more and
sends it to the 16 tiles, which register it once and reset their control flops
synchronously. Pivot data, beat data and the passing bus have no reset.

.. list-table::
   :header-rows: 1

   * - Rising edge of clk
     - After rst_n falls
     - After rst_n rises
   * - none
     - synchronizer output low at once
     -
   * - 1
     - top reset register asserted
     - first synchronizer flop high
   * - 2
     - top control cleared, ``row_credit`` and ``out_valid`` low, tile reset
       registers asserted
     - synchronizer output high
   * - 3
     - tile control cleared, every chain valid bit low
     - top reset register released
   * - 4
     -
     - tile reset registers released
   * - 11
     -
     - ends the cycle in which ``row_credit`` is first high

The last control flop is cleared at the third edge after ``rst_n`` falls. The
minimum reset length is 8 cycles of ``clk``, which covers those three edges
with margin and matches the window in which the row sender, reset by the same
``rst_n``, must leave reset. After release the top waits 8 cycles before it
returns the 16 credits, one a cycle, so no credit reaches a sender still in
reset.

While in reset no port takes a transfer. Row beats are dropped, no credit is
returned and ``out_valid`` is low. A symbol cut by reset is seen by the
consumer as an ``out_first`` with no ``out_last`` before it. The passing bus
keeps running through reset.

Ports
-----

The top's ports, their bit numbering and their behaviour are in the
"Interface" document (section "Ports"). Their place on the outline is given in
`Floorplan`_ and their budgets in `Timing`_.

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Notes
   * - ``clk``
     - in
     - 1
     - N, middle
     - M5
     -
   * - ``rst``
     - in
     - 1
     - N
     - M5
     - from the top's reset register, active high
   * - ``scan_en``
     - in
     - 1
     - N
     - M5
     -
   * - ``tile_index``
     - in
     - 4
     - N
     - M5
     - strap, 4c + r
   * - ``scan_in``
     - in
     - 10
     - N
     - M5
     - one a chain
   * - ``chain_in``
     - in
     - 82
     - N
     - M5
     - one ``beat_t``
   * - ``chain_out``
     - out
     - 82
     - S
     - M5
     - each bit at the x of its ``chain_in`` bit
   * - ``scan_out``
     - out
     - 10
     - S
     - M5
     -
   * - ``bus_in``
     - in
     - 144
     - W
     - M4
     -
   * - ``bus_out``
     - out
     - 144
     - E
     - M4
     - each bit at the y of its ``bus_in`` bit

Because every tile is in R0 and each output sits opposite its input, the
``chain_out`` of a tile faces the ``chain_in`` of the tile below on the same
M5 track, and ``bus_out`` faces the ``bus_in`` of the tile to the east on the
same M4 track. Every tile-to-tile net then crosses its channel straight.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Tile outline
     - about 88 x 77 um (W x H) for 28,000 cells at 58%, the plan's estimate
       until the first synthesis gives the cell area
   * - Channels
     - at most 10 um, between all tile rows and columns
   * - Tile pitch
     - x a multiple of 0.432 um, y a multiple of 2.16 um
   * - North strip
     - about 20 um tall: row input, configuration decoder, drain sequencer,
       reset synchronizer, second register of each return
   * - South strip
     - about 30 um tall: first register of each return, rank tracker, output
       formatter, output buffer
   * - West and east strips
     - about 5 um wide: buffers and hold delay of ``pbus_in`` and ``pbus_out``
   * - Die
     - about 400 x 395 um, near-square

The outline of 88 x 77 um (6,776 um²) at 58% holds about 3,900 um² of
cells, an average of 0.14 um² for 28,000 cells. The first synthesis gives the
real cell area, and the outline is resized from it at the same utilization.
The outline keeps the tile slightly wider than tall, which suits the
82 chain pins on the north and south edges and the 144 bus pins on the west
and east edges.

Pitch grid
~~~~~~~~~~

A tile must sit on the top's placement rows and on its M4 and M5 tracks, so
that a tile pin lands on a top track and a channel crossing needs no jog. In
x the step is 0.432 um, which is 8 sites of 0.054 um and 9 M5 tracks of
0.048 um. In y it is 2.16 um, which is 8 rows of 0.27 um (an even count, so a
tile's rows keep their orientation) and 45 M4 tracks of 0.048 um. Tile
origins are multiples of these steps counted from the die origin, and the
strips take whatever is left over.

We also round the tile outline to the same grid, so that the channel widths
are fixed. With the estimate above, the tile becomes 88.128 x 77.76 um
(204 and 36 steps). The pitch is the largest grid multiple that keeps the
channel at most 10 um.

.. list-table::
   :header-rows: 1

   * - Direction
     - Tile (um)
     - Pitch (um)
     - Channel (um)
   * - x
     - 88.128
     - 98.064 (227 x 0.432)
     - 9.936
   * - y
     - 77.760
     - 86.400 (40 x 2.16)
     - 8.640

The core is then 5 + 3 x 98.06 + 88.13 + 5 = about 392 um wide and
30 + 3 x 86.4 + 77.76 + 20 = about 387 um tall. The die of about
400 x 395 um leaves a few um around it for the grid rounding and the edge
rows.

Tile array
~~~~~~~~~~

Tile (r, c) has r = 0 in the north row and c = 0 in the west column. Its
``tile_index`` is 4c + r, tied off in the channel. The chain runs down
column 0 (tiles 0 to 3), then down column 1 (tiles 4 to 7), and so on, so
the chain order is the index order. Tile 15, at (3, 3), feeds the output
formatter near the south-east corner.

Between columns the chain returns from the bottom of one column to the top of
the next. Return c is registered in the south strip below column c, runs
north on M7 over the channel between columns c and c+1, with repeaters in
that channel, and is registered again in the north strip above column c+1.
Every ``chain_in`` is therefore driven by a flop less than a channel away.

.. list-table::
   :header-rows: 1

   * - Top port
     - Edge and place
   * - ``clk``, ``rst_n``
     - N, middle
   * - ``row_*``
     - N, above tile (0, 0)
   * - ``out_*``
     - S, below tile (3, 3)
   * - ``pbus_in``
     - W, bits 144r+143:144r beside tile row r
   * - ``pbus_out``
     - E, bits 144r+143:144r beside tile row r
   * - ``scan_en``, ``scan_in``
     - N
   * - ``scan_out``
     - S

Layers
~~~~~~

Tiles use M1 to M6 for signals and supply. The top uses M1 to M7 for signals
and routes only on M7 over a tile. M8 and M9 carry supply only. The channels
hold only repeaters, clock buffers and tie cells.

Clock tree
----------

The top's clock tree is an H-tree. It runs from the ``clk`` port down the
middle vertical channel and along the horizontal channels to the 16 tile
clock pins and to the strips. Each tile builds its own tree from its ``clk``
pin.

The top balances its own registers against the tile clock pins plus the
tile's insertion delay. The stock tree builder does not do this, so the top's
clock script sets it. Adjacent tiles are held within 20 ps of each other at
FF, and the whole block within 100 ps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails
     - rails in the strips and channels
   * - M5
     - vertical straps
     - vertical straps in the strips and channels
   * - M6
     - horizontal straps, the tile's supply pins
     - horizontal straps in the strips and channels
   * - M7
     -
     - vertical straps over everything, dropping onto the tiles' M6
   * - M8, M9
     -
     - straps

Each supply is fed on M9 at the chip's bump sites, taken as a 50 um grid for
each of VDD and VSS. The static IR drop limit of 3% per rail is shared
between the levels because their drops add: 1.0% in the tile, fed where the
top's M7 straps cross its M6 straps, and 2.0% in the top. At the typical
corner's 0.7 V that is 7 mV and 14 mV.

Timing
------

Of the 889 ps period, the setup uncertainty of 27 ps leaves 862 ps. Every
budget below is counted from the mean clock arrival at the registers of the
level that owns it. All hold budgets are 0, which means the data may change
at that level's own mean clock arrival.

Stage path
~~~~~~~~~~

The stage path (see `Stage operation`_) is the plan's estimate of about
620 ps at SS, against about 818 ps available after setup time. The goal at
placement is setup at SS within 5% of the period (44 ps) with scan flops,
clock gates, OCV and uncertainty included, so that repair has little to do.

Tile budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Max delay (ps)
     - Min delay (ps)
     - Left inside the tile (ps)
   * - ``chain_in``
     - 300
     - 0
     - 562
   * - ``chain_out``
     - 620
     - 0
     - 242
   * - ``bus_in``
     - 500
     - 0
     - 362
   * - ``bus_out``
     - 495
     - 0
     - 367
   * - ``rst``, ``scan_en``
     - 500
     - 0
     - 362
   * - ``tile_index``
     - 300
     - 0
     - 562

The chain budgets are derived together. A sending tile has 889 - 27 - 620 =
242 ps from its clock to its ``chain_out`` pin. The receiving tile sees that
data after the 10 um channel wire (a few ps) and up to 20 ps of skew between
adjacent tiles, which is about 265 ps and within its 300 ps input budget.

The index and kind bits of ``chain_in`` also feed the stage-0 preselect, so
they are budgeted as logic inputs and not as a plain register input. The
300 ps leaves about 560 ps for the index decode and the 16:1 select of the
pivot operand.

Tile-to-tile paths are flop to flop across a short channel, so hold at FF is
the binding check on them. The receiving tile owns the hold delay, on the
assumption that its input data changes at its own mean clock arrival. The
sender covers up to 20 ps of adjacent skew with its own minimum clock-to-output
at FF, which must be at least 20 ps. The tile's own sign-off sees one end of
the path and the top's sees the tiles only as timing models, so the flat
timing run of the assembled block is what checks this.

``bus_in`` takes the 445 ps of ``pbus_in`` plus 55 ps for the west strip, and
``bus_out`` the 445 ps of ``pbus_out`` plus 50 ps for the east strip. For the
inner tiles the same budgets are loose, since the neighbour launches within
367 ps. The same hold budget of 0 serves ``pbus_in``, whose minimum delay is 0
as well.

``rst`` comes from the reset register in the north strip and ``scan_en`` from
its port, and both fan out to all 16 tiles across up to 400 um of buffered
wire, so they get the longest input budget. ``tile_index`` is static but is
timed like a logic input.

The scan ports of the tile take half the period on each side, with a minimum
of 0. That is 2,500 ps in shift mode, and 445 ps in func mode, where only the
chain ends next to the pins see it.

Top budgets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Max delay (ps)
     - Min delay (ps)
     - Left inside the top (ps)
   * - ``row_*`` inputs and ``row_credit``
     - 355
     - 0
     - 507
   * - ``out_*`` outputs and ``out_ready``
     - 355
     - 0
     - 507
   * - ``pbus_in``
     - 445
     - 0
     - 417, with the tile's 362
   * - ``pbus_out``
     - 445
     - 0
     - 417, with the tile's 367
   * - scan ports (shift mode)
     - 2,000
     - 0
     -

The passing bus has one flop in each tile and none in the top, so
``pbus_in`` to the bus flop of tile (r, 0), and the bus flop of tile (r, 3)
to ``pbus_out``, each have 417 ps. On the way out the split uses all of it
(367 ps in the tile and 50 ps in the east strip), and any difference between
the clock of tile (r, 3) and the top's mean arrival comes out of the strip's
share. The flat run times these feedthrough paths.

Returns
~~~~~~~

A return is about 400 um of M7 between its two registers, about 250 ps at SS
with repeaters (the plan's estimate). Its registers are at opposite ends of
the die, but even with the full 100 ps of block skew the path keeps roughly
400 ps of slack.

Cells
~~~~~

We use LVT first and SLVT only where repair needs it, at most 32% of the cells
at each level. Hold buffers stay under 8% of the cell area.

Scan
----

Every flop except the two of the reset synchronizer is a scan flop (ASAP7
``SDFH``, which has only a QN output, so the chains invert). Chains are stitched by location after synthesis, each inside
one tile or the top. The limit is 600 flops a chain, and we plan for at most
540 to keep margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - Tile
     - about 5,000
     - 10
     - about 500
   * - Top
     - about 6,000 (plan) to 6,700 (itemized)
     - 11
     - about 545 to 610

The top maps each of the 160 tile chains and its own 11 to one ``scan_in``
and one ``scan_out`` bit, 171 of each, as the "Interface" document (section
"Scan") gives. Clock gates (ICGx1) take ``scan_en`` on their test enable. With
one clock no lockup latches are needed.

The top's chains are the weak point. At the plan's 6,000 flops they are just
over 540, and at the itemized 6,700 they are over the limit of 600. If the
first synthesis gives more than 5,940 flops (11 x 540), the top needs more
chains (13 at 6,700), and the scan port count in ``rqd_pkg`` and the
"Interface" document grows with them (173 at 13 chains).

Verification
------------

The reference model in Python is written from this document and the
"Interface" document. For each test case it gives the rows and the expected
intermediate symbols, statuses and block status beats. The top-level
testbench is self-checking and written from the same documents by an author
other than the RTL's. The tile is tested where it stands, through the top's
bench.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - Blocks of 72 rows at L = 64 back to back at full rate. Prints
       ``FIGURE row_cycles``, ``FIGURE latency_cycles`` and
       ``FIGURE block_cycles``, and gives the activity for power.
   * - ``+test=start_behind``
     - A start packet right behind a flush, ``out_ready`` high.
   * - ``+test=ready_low_tail``
     - ``out_ready`` low over the last 8 symbols of a drain.
   * - ``+test=ready_random``
     - ``out_ready`` random through drains.
   * - ``+test=sender_idle``
     - Idle cycles inside and between rows.
   * - ``+test=deficient``
     - An empty column at drain, then repair rows and a second flush.
   * - ``+test=l48``
     - L = 48, with the drain rate checked against `Drain credits`_.
   * - ``+test=reset_mid``
     - Reset in mid-row and mid-symbol, and a row beat in the first cycle
       after the credits return.
   * - ``+test=reset_min``
     - Resets of exactly 8 cycles, back to back and with traffic.
   * - ``+test=short_stall``
     - Blocks at L = 4 with ``out_ready`` low and two flushes in flight.
   * - ``+test=config``
     - Start and flush in one packet (both_bits), sub-block numbering and
       its wrap (subblocks), and a second sub-block sent without a start
       (no_start).

Every run checks the output frames against the model, the credit count seen
by the sender and the framing with ``out_first`` and ``out_last``. The
figures are held by the goals of the top's locked limits: ``row_cycles`` at
most 16, ``latency_cycles`` at most 95 and ``block_cycles`` at most 2,300.
Sign-off repeats every run at gate level from random start states, which is
where reset from a random state is exercised.

Sign-off
~~~~~~~~

Each level has its own ``signoff`` configuration, which includes its locked
limits. The tile is run whole first, then the top. Beyond the command, the
project's own scripts check:

* a scan shift simulation through every chain of both levels,
* a four-state reset simulation (Icarus) in which no control output is
  unknown after reset,
* flat timing of the assembled block at SS and FF (tile-to-tile, return and
  feedthrough paths),
* flat clock skew (adjacent tiles within 20 ps at FF, the block within
  100 ps),
* pin alignment of facing tile pins (zero misaligned),
* utilization (58% in the tile), the SLVT share and the hold-buffer area.

The design review's findings and the runs planned for them are listed in the
"Design review" document.
