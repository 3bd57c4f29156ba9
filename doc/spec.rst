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

A figure that comes from a run names it. The flow runs are tile-1 to tile-6
for the tile and top-3 and top-4 for the top, as listed in the "Runs" table,
and bench runs are named by their ``+test`` and were run on commit 9e078ef.
Tile-6 (scan stitching, clock tree and routing of tile-5's placement) and
top-4 (the top placement with 13 scan chains) are still in progress. The top's
timing in top-3 uses tile views written from the placed, unrouted tile, so
every top-level slack below is an estimate. Figures without a run are the
plan's.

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
     - 5,271 (synthesis, since commit 146558e)
   * - Tile cells
     -
     - about 30,000 (first synthesis 30,585)
   * - Top cells, own logic
     -
     - about 21,000 (first synthesis 20,763)
   * - Top flops, own logic
     - see below
     - 6,679 (first synthesis)
   * - Block, as placed
     - 16 tiles and the top
     - about 460,000 cells planned, no macros. Placed, about 487,000 without
       taps (16 x 29,027 in tile-5 and 22,812 in top-3).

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
   * - Total, planned
     - about 5,000
   * - Synthesis
     - 5,271

The first synthesis (ORFS Yosys, hierarchical, LVT only, ``-noabc``) gave
5,267 flops and 68 clock gates (ICGx1). Taking the coefficient-beat match one
cycle early into one flop for each byte of the stage's column (commit 146558e)
brought the count to 5,271.

Top flops
~~~~~~~~~

The plan put the top at about 6,000 flops. Counting the planned registers
one by one gives more. The input buffer holds 16 beats of 67 bits (1,072
flops). The output buffer holds 8 symbols of 512 data bits with their column,
sub-block number and status, plus 8 block status beats of 56 bits (about
4,700 flops). The chain head, the two registers of each of the three returns
and the formatter's input register add 8 x 82 = 656, and the row input
register, the rank tracker and the control about 300. That is about 6,700
flops. The first synthesis gives 6,679, which is what the itemized count
predicts, and 11 chains can no longer hold them (see `Scan`_).

The top's own logic is also larger than planned. Its first synthesis in the
flow (ORFS Yosys, run top-3) gives 20,763 cells against the plan's 11,000,
and a stand-alone Yosys run with ABC during RTL work gave 14,412 for the same
RTL. Most of it is the output buffer, which
holds 64 data beats of 64 bits for the 8 symbol frames, plus its frame and
status queues. The planned size of the top is therefore corrected to about
21,000 cells.

Why four stages a tile
~~~~~~~~~~~~~~~~~~~~~~

The customer accepts S from 3 to 5. Only 4 meets every target.

* At S = 3 the array has 48 columns, so the 64-column block of the
  throughput target does not fit.
* At S = 5 the first beat of a row needs 16·S + 27 = 107 cycles from the row
  port to the output (see `Latency`_), over the limit of 95. The drain credit
  loop grows by 16 cycles as well.

The plan estimated the tile at 28,000 cells. The first synthesis gave 30,585,
so the planned size in this document is corrected to about 30,000 cells and
S stays at 4. A cell count is never a reason to change S.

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

Stage s of the tile with index t owns column k = S·t + s (4t + s here). It
acts on coefficient beat floor(k/8) and reads byte k mod 8 of it. For example,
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
* The match of the coefficient beat is also taken one cycle early, into one
  flop for each byte of the stage's column, so the byte select ahead of the
  multiplier is a single AND-OR from flops inside the stage. In tile-1 the
  select was still decoded from the shared ``tile_index`` flop, and that path
  missed by 8.5 ps (see the "Tile placement" record).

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
number by the rule of the "Interface" document (section "Sub-block
number"). A start waits until every slot of an earlier flush has entered the
chain.

A flush packet makes the drain sequencer insert one drain slot for each
column, 0 to L-1, directly behind the rows that came before the packet. The
drain does not wait for the rank, so back-substitution overlaps the tail of
elimination. When stage k fills slot k with its pivot row, the row passes
stages k+1 to 63, and each full stage cancels its own column from it. If
every column that the row still touches has a pivot, what leaves the chain is
zero in every column except k, so its sub-symbol is the intermediate symbol
of column k. Otherwise an empty stage marks it unresolved on the way. A
drain leaves the pivots in place, so after a drain that found an empty column
the sender can add repair rows and flush again.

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

The loop from issuing a slot to getting its credit back is the latency of 91
cycles plus the row's beats up to its trailer, 91 + ceil(L/8) + 8 cycles in
all, so 100 cycles at L = 4 and 107 at L = 64. The 100 cycles and the rate
of about 12.5 cycles a symbol at L = 4 were measured in a directed simulation
while the RTL was written, not in a committed bench run. A slot
takes ceil(L/8) + 8 cycles, so 8 credits keep the drain at full rate when
8·(ceil(L/8) + 8) is at least the loop.

.. list-table::
   :header-rows: 1

   * - L
     - Slot (cycles)
     - 8 slots (cycles)
     - Loop (cycles)
     - Drain rate set by
   * - 4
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
95, which leaves 4 cycles. The bench measures it as ``latency_cycles``, from
the flush packet to column 0's header, and ``+test=workload`` gives 91.

Throughput
~~~~~~~~~~

A row is taken every ceil(L/8) + 8 cycles, 16 at L = 64. The 72-row block at
L = 64 needs about 2,280 cycles with ``out_ready`` high, against a goal of
2,300. In ``+test=workload`` the bench measures ``row_cycles`` 16 and
``block_cycles`` 2,269, ten cycles under the count below.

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
   * - Total, planned
     - 2,279
   * - Measured (``+test=workload``)
     - 2,269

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
flops (asserted at once, released on the clock) and registers it once more,
in two copies loaded in the same cycle: one in the north strip for the north
strip and tile rows 0 and 1, and one in the south strip for the south strip
and tile rows 2 and 3. The tiles register it once and reset their control
flops synchronously. Pivot data, beat data and the passing bus have no
reset.

.. list-table::
   :header-rows: 1

   * - Rising edge of clk
     - After rst_n falls
     - After rst_n rises
   * - none
     - synchronizer output low at once
     -
   * - 1
     - top reset registers asserted
     - first synchronizer flop high
   * - 2
     - top control cleared, ``row_credit`` and ``out_valid`` low, tile reset
       registers asserted
     - synchronizer output high
   * - 3
     - tile control cleared, every chain valid bit low
     - top reset registers released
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
reset. The bench checks that the first credit comes at the 11th edge and not
earlier, which catches a synchronizer flop that lost its reset.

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
     - from the top's reset register of the tile's half, active high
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
     - Built (tile-5, top-3)
   * - Tile outline
     - about 88 x 77 um
     - 95.904 x 84.240 um, 58.3% start utilization
   * - Channels
     - at most 10 um, between all tile rows and columns
     - 9.936 um between columns, 8.640 um between rows
   * - Tile pitch
     - x a multiple of 0.432 um, y a multiple of 2.16 um
     - 105.840 x 92.880 um
   * - North strip
     - about 20 um tall
     - 21.600 um
   * - South strip
     - about 30 um tall
     - 60.480 um (see below)
   * - West and east strips
     - about 5 um wide
     - 5.184 um each
   * - Die
     - about 400 x 395 um, near-square
     - 423.792 x 444.960 um

The north strip holds the row input, the configuration decoder, the drain
sequencer, the reset synchronizer, the north reset register and the second
register of each return. The south strip holds the first register of each
return, the rank tracker, the output formatter, the output buffer and the
south reset register. The west and east strips hold the
buffers and hold delay of ``pbus_in`` and ``pbus_out``.

The tile outline is sized from the synthesized cell area with every flop
counted as a scan flop, 4,456.5 um² for the RTL of commit 146558e, at a target
of 58% and a height-to-width ratio of 0.875. That gives a core of
93.744 x 82.080 um inside a margin of 1.08 um, and the outline rounds up to
95.904 x 84.240 um (222 x 0.432 um by 39 x 2.16 um). With the tap cells the
target check measures 58.3% at the floorplan (tile-5). The plan's 88 x 77 um
was sized for 28,000 cells. The outline stays slightly wider than tall, which
suits the 82 chain pins on the north and south edges and the 144 bus pins on
the west and east edges. After placement tile-5 holds 29,027 cells and 1,067
taps in 4,408 um² (57.3%).

Pitch grid
~~~~~~~~~~

A tile must sit on the top's placement rows and on its M4 and M5 tracks, so
that a tile pin lands on a top track and a channel crossing needs no jog. In
x the step is 0.432 um, which is 8 sites of 0.054 um and 9 M5 tracks of
0.048 um. In y it is 2.16 um, which is 8 rows of 0.27 um (an even count, so a
tile's rows keep their orientation) and 45 M4 tracks of 0.048 um. Tile
origins are multiples of these steps counted from the die origin, and the
strips take whatever is left over.

The tile outline is on the same grid, so the channel widths are fixed. The
pitch is the largest grid multiple that keeps the channel at most 10 um.

.. list-table::
   :header-rows: 1

   * - Direction
     - Tile (um)
     - Pitch (um)
     - Channel (um)
   * - x
     - 95.904
     - 105.840 (245 x 0.432)
     - 9.936
   * - y
     - 84.240
     - 92.880 (43 x 2.16)
     - 8.640

The array starts at the first grid step past the south and west strips,
which is (5.184, 60.480) um, and ends at 5.184 + 3 x 105.840 + 95.904 =
418.608 um in x and 60.480 + 3 x 92.880 + 84.240 = 423.360 um in y. The east
strip of 5 um and the north strip of 20 um are rounded up to the grid as
well, which gives a die of 423.792 x 444.960 um. That is about 19% more area
than the plan's 400 x 395 um: 11% from the larger tile and the rest from the
south strip. The south strip was planned at 30 um, and at that height the
wiring of the output buffer (4,096 flops and their read selects) overflowed
global routing, packed near the ports or spread along the strip alike (runs
top-6 and top-7), so it was doubled to 60 um. The rows stop 0.432 um short of
the die edge in x and 1.08 um in y, to keep the rails clear of the port pins.

Fences
~~~~~~

Every control module of the top is placed in a fence, so that only port
buffers, repeaters, clock buffers and tie cells are left for the channels and
the west and east strips. The north and south strips each get one fence. Each
return register gets its own fence 20 um wide, centred over the channel
between the two columns that it joins, so that the return runs straight up
that channel and its repeaters find rows there instead of over a tile. In
top-3 the channels hold 1,135 cells, all buffers (1,087) and tie cells (48).
The fences are lightly filled (north 9.9%, south 26.7%, returns 6.5% to 9.2%).

Soft blockages over the channels are not used, because global placement
counts their whole area inside every fence and then fails on a target density
below zero.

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

The pin alignment script checks on the placed top that every tile is placed
R0, and that in every pair of facing pins each pin lies on the edge that faces
its partner, on a track of its layer and on its partner's track. CI runs it on
the globally placed top, and the project's own checks on the final top. In
top-3 it found 3,864 pairs (984 chain, 1,728 bus and 1,152 between a ``pbus``
port and its tile pin), none of them misaligned and none unconnected. On a
copy with tile (1, 1) moved 0.048 um in x and tile (2, 0) 0.048 um in y it
reports 452 misaligned pairs and fails, as it should. CI also runs it on a
copy with every tile mirrored (MX), where it must report all 16 tiles out of
R0 and the 984 chain pairs with pins on the wrong edges.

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
     - W, M4, each bit at the y of its ``bus_in`` pin on tile (r, 0)
   * - ``pbus_out``
     - E, M4, each bit at the y of its ``bus_out`` pin on tile (r, 3)
   * - ``scan_en``
     - N, middle
   * - ``scan_in``, ``scan_out``
     - both N for tile rows 0 and 1 and both S for rows 2 and 3, over the
       channel east of the chain's tile column (the east strip for column
       3), and the top's own chains at the middle of their strip's edge

A tile's scan ports are not placed above the tile itself. The top may route
only on M7 over a tile, and a port buffer halfway down a column would find no
row, so the nets run down the channel beside the column instead.

Layers
~~~~~~

Tiles use M1 to M6 for signals and supply. The top uses M1 to M7 for signals
and routes only on M7 over a tile. M8 and M9 carry supply only. The channels
hold only repeaters, clock buffers and tie cells.

Clock tree
----------

The top's clock tree is an H-tree of BUFx12 cells. A tile's clock pin sits
on its north edge above the middle of the tile, so the pins of one tile row
lie on a line along the channel above the row (the north strip for row 0).
The trunk runs from the ``clk`` port down the middle vertical channel to a
root between rows 1 and 2. From there the tree splits to points between rows
0 and 1 and between rows 2 and 3, then to each row's line, then along the
line to the channels between columns 0 and 1 and between columns 2 and 3.
Each of those eight buffers drives two pin buffers on the line, one above
each tile pin beside it, and each pin buffer drives its tile's ``clk`` pin
through a stub of about 3 um. Every tile pin is therefore the same distance
and the same number of buffers from the port. Each tile builds its own tree
from its ``clk`` pin.

Global routing keeps every clock net that drives only buffers on M5 to M7
(``MIN_CLK_ROUTING_LAYER``); a net with a register or block clock pin on it
may use any signal layer. Before the pin buffers, the branches to the tile
pins were such nets, and the router also took 95 um of ``clk_row_0_net`` to
M2 beside the row input where M4 was full (run top-16): row 0's tiles came
out late, and block skew read 116.8 ps at SS. With the pin buffers and the
clock layers at M5 to M7, only the stubs to the tile pins remain on the
signal layers. The range also takes the strips' own upper clock nets to
M5 to M7, and beside the row input they fill M6 over the row-0 line: in
run top-17 its west stretch still ran 90 um on M4. Global routing
therefore gives M6, which carries little else in the top, its full track
capacity (the platform reduces every layer by 25%).

The strips are clocked from four taps: one for the clock gates and one for
the free-running registers in each of the north and south strips. The taps
hang from the H-tree at the level of the tile buffers, so that a strip
register sits behind about as many buffers and as much wire as a tile
register. The north taps hang on the row-0 line, which runs in the north
strip, and the south taps on the south split point, through one repeater
down the middle channel. The tree builder then builds a tree below each tap
and below each clock gate. It does not balance gated against free branches,
which is why each strip has two taps.

The clock script then balances the mean clock arrival at each tap's
registers against the tile pins plus the tile's insertion delay (the
``min_clock_tree_path`` of the tile's fast view). It does this at FF, the
hold corner, by putting chains of BUFx4 cells ahead of the eight tile
buffers when a strip is late or ahead of a tap when it is early. FF is used
because a clock gate is about five times faster at FF than at SS while a
buffer is not quite twice as fast. Feeding the strips from the trunk's
first buffers, as the first top runs did, took up to 15 delay cells a tap,
and the north strip then came out 120 ps after the south strip at SS. With
the taps at the tile buffers' level, run top-9 needed at most 5 delay cells
a tap, and the groups lay within 31 ps of each other at SS. Adjacent tiles
are held within 20 ps of each other at FF, and the whole block within
100 ps.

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
     - vertical straps, 0.12 um, one of each supply every 5.4 um
     -
   * - M6
     - horizontal straps, 0.288 um, one of each supply every 5.4 um, the
       tile's supply pins
     -
   * - M7
     -
     - vertical straps over everything, 0.544 um, alternating every 5.4 um,
       dropping onto the tiles' M6
   * - M8
     -
     - horizontal straps, 1.6 um, alternating every 12.5 um
   * - M9
     -
     - vertical straps, 1.6 um, one of each supply every 50 um, under the
       bump sites

The top's rails connect straight to M7, so the top builds no M5 or M6 straps
of its own. Each supply is fed on M9 at the chip's bump sites, taken as a
50 um grid for each of VDD and VSS, with VDD at (25 + 50i, 25 + 50j) um and
VSS at (50 + 50i, 50 + 50j) um. On the die of 423.792 x 444.960 um that is
72 sites of VDD (8 columns, 9 rows) and 64 of VSS (8 by 8). The static IR
drop limit of 3% per rail is shared
between the levels because their drops add: 1.0% in the tile, fed where the
top's M7 straps cross its M6 straps, and 2.0% in the top. At the typical
corner's 0.7 V that is 7 mV and 14 mV. The sign-off command's IR check
analyses each level with these feed points; its results are in the README.

Timing
------

Of the 889 ps period, the setup uncertainty of 27 ps leaves 862 ps. Every
budget below is counted from the mean clock arrival at the registers of the
level that owns it. All hold budgets are 0, which means the data may change
at that level's own mean clock arrival.

Stage path
~~~~~~~~~~

The stage path (see `Stage operation`_) was estimated at about 620 ps at SS,
against about 818 ps available after setup time. The goal at placement is
setup at SS within 5% of the period (44 ps) with scan flops, clock gates, OCV
and uncertainty included, so that repair has little to do.

The placed tile meets it. In tile-1 the byte select was decoded from the
shared ``tile_index`` flop, and the cancel path arrived at 734.5 ps with
-8.5 ps of slack. With the one-hot match of commit 146558e every function
path had +82 ps or more. In tile-5 the placed WNS at SS is +111.2 ps, on the
output ``chain_out[64]`` (130.8 of the 242 ps allowed), and the worst
register path is +117.3 ps, from ``tile_index_q[0]`` to the inverse register
of stage 3. These are placement figures with ideal clocks and estimated
parasitics.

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
   * - ``rst``
     - 500
     - 0
     - 362
   * - ``scan_en``
     - 0, in the flow only
     - 0
     -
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

``rst`` comes from the reset register of the tile's half of the array, in
the north strip for rows 0 and 1 and in the south strip for rows 2 and 3,
across up to about 250 um of buffered wire, so it gets the longest input
budget. ``tile_index`` is static but is timed like a logic input.

``scan_en`` is not timed by sign-off at all, because both signed-off modes
hold it constant by case analysis (0 in func, 1 in shift). The flow leaves it
free so that the SE pins get hold repair, and there it is timed with a
maximum input delay of 0. With the plan's 500 ps the buffer tree that repair
builds to the 5,339 SE and clock gate pins became the worst path of every
tile run, and moved by up to 100 ps between runs (tile-4 reached -84.3 ps).
The top times its own ``scan_en`` the same way. The "Tile placement" record
gives the runs.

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
   * - ``scan_in``, ``scan_out`` (func)
     - 445
     - 0
     - 417
   * - ``scan_in``, ``scan_out`` (shift)
     - 2,500
     - 0
     - 2,473

The passing bus has one flop in each tile and none in the top, so
``pbus_in`` to the bus flop of tile (r, 0), and the bus flop of tile (r, 3)
to ``pbus_out``, each have 417 ps. On the way out the split uses all of it
(367 ps in the tile and 50 ps in the east strip), and any difference between
the clock of tile (r, 3) and the top's mean arrival comes out of the strip's
share. The flat run times these feedthrough paths, and it has not been run
yet.

The scan ports take half the period on each side, as in the tile. In func
mode that is too tight for a net across the whole array, so both ports of a
chain stand on the edge nearer its tile, and a scan net runs at most two
tile rows (about 200 um) down its channel. With the ports on opposite edges,
as in the first top runs, the nets of tile rows 0 and 3 ran about 400 um and
missed setup at SS by up to 86 ps in top-8 (global route estimate).

.. list-table:: Top function mode after placement (top-3, estimates)
   :header-rows: 1

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Whole top, worst
     - +6.5
     - +0.2
   * - ``pbus_in`` to tile (r, 0)
     - +301.4
     - +12.0
   * - Tile (r, 3) to ``pbus_out``
     - +152.8
     - +79.8
   * - Tile to tile, chain
     - +342.5
     - +52.2
   * - Tile to tile, bus
     - +576.1
     - +94.5
   * - Tile (3, c) to the south return register
     - +643 to +646
     - +43.6 to +44.0
   * - South to north return register
     - +418 to +428
     - +201.8 to +202.7
   * - North return register to tile (0, c+1)
     - +316 to +331
     - +40.5 to +42.4

The clock is ideal in these figures and the tile views come from the placed
tile, without its clock tree, so they are estimates until both levels are
routed.

Returns
~~~~~~~

A return is about 400 um of M7 between its two registers, which the plan put
at about 250 ps at SS with repeaters. Its registers are at opposite ends of
the die, but even with the full 100 ps of block skew the path should keep
roughly 400 ps of slack. In top-3 the slack from the south to the north
register is +418 to +428 ps at SS with an ideal clock, which matches, and the
clock skew between the two ends is still to be added by the clock tree run.

Long wires
~~~~~~~~~~

No data net of the top runs more than 100 um without a repeater. Design
repair at the clock tree step and at global routing applies this length to
every data net (``RQD_MAX_WIRE_LENGTH``), so it holds for the scan ports,
the reset, the returns and the bus strips alike, and in both modes.

The figure comes from the wire's own delay. An unloaded wire of length L has
an Elmore delay of 0.5 r c L\ :sup:`2`. The flow estimates M3, the layer
that carries the top's long vertical runs in the channels, at
r = 36.3 ohm/um and c = 0.154 fF/um (M4: 20.3 ohm/um and 0.189 fF/um), so
r c = 5.6e-3 ps/um\ :sup:`2`. Holding that delay to 5% of the period (44 ps)
gives L of at most 125 um on M3 (152 um on M4). The wire also hands a slow
edge to the next cell: in run top-16, 131 um of M3 and 38 um of M4 from
``scan_in[106]``'s port buffer to tile (2, 2) read an Elmore delay near
70 ps but 152.6 ps at SS together with the next cell, and flat timing
missed setup there by 10.0 ps. The limit therefore keeps the margin that
design repair keeps under the slew limit (20%): 0.8 x 125 um, taken as
100 um, which is 28 ps of Elmore delay on M3. Sign-off extraction of run
top-16 read 31.3 ohm/um on that M3 run, within the flow's estimate.

Cells
~~~~~

We use LVT first and SLVT only where repair needs it, at most 32% of the cells
at each level. Hold buffers stay under 8% of the cell area.

Scan
----

Every flop except the two of the reset synchronizer is a scan flop (ASAP7
``SDFH``, which has only a QN output, so the chains invert). The flops are
swapped for scan flops at the floorplan, and the chains are stitched by
location after placement, each inside one tile or the top. In the top each
chain is then ordered again so that the flops of one clock net follow one
another where they lie near (flow/rqd_top/scan_order.tcl): a hop between two
clock gates' registers needs hold buffers that a hop inside one gate's
registers does not (run record of the top's hold buffers). The limit is 600
flops a chain, and we plan for at most 540 to keep margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - Tile
     - 5,271
     - 10
     - 527 or 528 (tile-6)
   * - Top
     - 6,679
     - 13
     - about 514

The top maps each of the 160 tile chains and its own 13 to one ``scan_in``
and one ``scan_out`` bit, 173 of each, as the "Interface" document (section
"Scan") gives. Clock gates (ICGx1) take ``scan_en`` on their test enable. With
one clock no lockup latches are needed.

The plan had 11 chains in the top, for about 6,000 flops. The first synthesis
gives 6,679, which is 607 a chain with 11, over the limit of 600. The top
therefore has 13 chains (``TOP_CHAINS`` in ``rqd_pkg``), and the scan ports
grow from 171 to 173 on each side. Top-3 was placed with 11 chains, and top-4
repeats it with 13. In the tile, tile-6 stitched 528 flops into chain 0 and
527 into each of the others, with 1.3 to 1.4 um of chain wire a flop. No scan
shift simulation has been run at either level.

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

On commit 9e078ef all 12 runs (``reset_min`` runs with two seeds) pass on the
RTL at both levels, with ``row_cycles`` 16, ``latency_cycles`` 91 and
``block_cycles`` 2,269. The coverage and mutant runs were made on the RTL
before the one-hot match of commit 146558e and have not been repeated since.
The first, on commit 7d4742c, gave 100% of lines and branches and passed both
mutant bars with five survivors. Each survivor got a sharper test, and the
second run, on commit d6c490a, caught 29 of 30 mutants and all 20 in control
logic. The one survivor is equivalent: in tile 8, stage 0 compares the beat
index with 4, and index bit 1 stuck at 0 never changes that result. The
"Bench and mutant runs" record lists the survivors and their tests. No
gate-level run has been made yet.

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
* pin alignment of facing tile pins (zero misaligned, each on the edge
  facing its partner) and the orientation of every tile (R0),
* utilization (58% in the tile), the SLVT share and the hold-buffer area.

``make signoff`` runs every one of these checks on the final databases
beside the top's sign-off run (``make own-checks``); the README's targets
table gives the figures of the latest runs, and the "Runs" records give
each run's own.

The design review's findings and the runs that cover them are listed in the
"Design review" document.
