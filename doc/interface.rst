Interface
=========

The decoder partition (``rqd_top``) takes rows of a RaptorQ source block on a
64-bit credit port, solves the block by streaming Gauss-Jordan elimination over
GF(256) with the polynomial 0x11D, and returns one intermediate symbol a column
on a 64-bit valid/ready port. It also carries the neighbouring packet buffer's
576-bit bus from west to east in exactly four cycles. Everything runs on one
clock, ``clk``. This document gives what is seen at the ports, cycle by cycle
where it matters, so that a testbench can be written from it. Sizes are given
for the built configuration, ``STAGES`` = 4, which gives 64 columns.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - clock, 889 ps in function mode, 5 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``row_valid``
     - in
     - 1
     - a row beat is present
   * - ``row_data``
     - in
     - 64
     - row beat
   * - ``row_type``
     - in
     - 2
     - 0 encoding row, 1 LDPC row, 2 HDPC row, 3 configuration packet
   * - ``row_last``
     - in
     - 1
     - last beat of a row
   * - ``row_credit``
     - out
     - 1
     - one row credit returned in this cycle
   * - ``out_valid``
     - out
     - 1
     - an output beat is present
   * - ``out_data``
     - out
     - 64
     - header, data, trailer or block status beat
   * - ``out_first``
     - out
     - 1
     - first beat of a frame
   * - ``out_last``
     - out
     - 1
     - last beat of a frame
   * - ``out_ready``
     - in
     - 1
     - the consumer takes the beat
   * - ``pbus_in``
     - in
     - 576
     - passing bus from the west neighbour
   * - ``pbus_out``
     - out
     - 576
     - passing bus to the east neighbour
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in function mode
   * - ``scan_in``
     - in
     - 173
     - scan chain inputs
   * - ``scan_out``
     - out
     - 173
     - scan chain outputs

All inputs are sampled on the rising edge of ``clk``, and every output except
``pbus_out`` comes straight from a register. ``pbus_out`` also comes from a
register, the bus flop of the east tile in each tile row.

Row port
--------

A row is a sequence of beats with the same ``row_type``. It holds ceil(L/8)
coefficient beats followed by 8 sub-symbol beats, so 16 beats at L = 64 and 9
beats at L = 8. Byte j of coefficient beat b (bits 8j+7:8j) is the coefficient
of column 8b+j, and coefficients of columns L and above must be zero. Byte m of
the sub-symbol is byte m mod 8 of sub-symbol beat floor(m/8). LDPC and HDPC
rows carry an all-zero sub-symbol, and the decoder treats them like encoding
rows. ``row_last`` marks the last beat of the row. A row may have idle cycles
(``row_valid`` low) between its beats, but rows never interleave, and a
configuration packet never appears inside a row.

A row with a length other than ceil(L/8)+8 beats makes the symbol data, the
statuses and the block status counts undefined until the next start, but the
decoder keeps its framing and credits, and the next row starts cleanly after
``row_last``.

Credits
~~~~~~~

The decoder has a 16-beat input buffer, and the sender may only send a beat
for which it holds a credit. The sender's credit count is zero after reset. It
adds one for each cycle in which ``row_credit`` is high and takes one for each
cycle in which it drives ``row_valid`` high. The decoder returns one credit for
each beat that leaves the input buffer, one cycle after it leaves. Every beat,
including a configuration packet, uses one credit.

After reset the decoder returns the 16 credits of its empty buffer, one a
cycle, in 16 consecutive cycles. The first of them is high in the cycle that
ends with the 11th rising edge of ``clk`` after ``rst_n`` rises, when
``rst_n`` rises clear of a clock edge (one edge later when the synchroniser
resolves late). The sender of rows is reset by the same
``rst_n`` and must leave reset within 8 cycles of the decoder, so that no credit
reaches it while it is still in reset. With 16 credits the round trip of a
credit is covered, so a sender at full rate never waits on credits while the
decoder is taking rows.

A beat sent without a credit is a sender error. The decoder drops it if its
buffer is full. Otherwise the beat is taken and its credit is returned, so the
sender's count then exceeds 16.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is a single beat with ``row_type`` = 3. ``row_last`` is
ignored on it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - start
     - start a sub-block: clear every pivot stage and the rank tracker
   * - 1
     - flush
     - drain the current sub-block: one output symbol for each column 0 to L-1
   * - 2
     - new_block
     - with start, the first sub-block of a new source block
   * - 14:8
     - L
     - columns of the new sub-block, used with start; 0 and values above 64 are read as 64
   * - 23:16
     - count
     - sub-blocks in the source block, used with start; 0 is read as 256
   * - others
     - reserved
     - ignored

Packets take effect in the order in which they arrive, behind the rows that
came before them. A flush waits for the slots of any earlier flush to enter the
chain, and a start waits for them too, so a start or a flush that arrives
during a drain never changes that drain. Rows behind a flush enter the chain
after its last drain slot, and they meet the pivots that the drain left in
place.

A packet with both start and flush set first drains the current sub-block,
with its old L, and then starts the new sub-block with the packet's L and
count. A packet with neither start nor flush set has no effect.

Sub-block number
~~~~~~~~~~~~~~~~

Each output header carries a sub-block number. Only a start changes it. A
start with new_block set makes it 0. A start without new_block advances it by
one, and when the advanced number equals or exceeds the count given with that
start, the number becomes 0 instead. A flush
never changes it, so the symbols of a retry after repair rows carry the same
number as the first drain. Reset sets the number to 0, L to 64 and the count to
256, and leaves every stage empty. The sender should set new_block in its first
start after reset.

Every sub-block needs its own start, because the start is what clears the
pivots. Rows of a second sub-block sent without a start meet full stages and
are counted as redundant.

Output port
-----------

Output beats move when ``out_valid`` and ``out_ready`` are both high in a
cycle. While ``out_valid`` is high and ``out_ready`` is low, the beat and its
flags stay unchanged. ``out_valid`` does not depend on ``out_ready`` in the same
cycle. While ``out_ready`` is high, the port sends a stored beat in every
cycle, so frames that waited during a stall leave back to back.

Each drain slot gives one symbol frame of 10 beats: a header, 8 data beats and
a trailer. A flush gives L symbol frames, in column order, followed by one
block status frame of a single beat. ``out_first`` is high on the header and
on the block status beat, and ``out_last`` is high on the trailer and on the
block status beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 1
   * - 15:8
     - sub-block number
   * - 6:0
     - column

Data beat m (m = 0 to 7) holds bytes 8m to 8m+7 of the intermediate symbol of
the column, byte 8m in bits 7:0. For a missing column the data beats are zero.

.. list-table:: Trailer beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 2
   * - 17:16
     - status: 0 solved, 1 unresolved, 2 missing
   * - 15:8
     - sub-block number
   * - 6:0
     - column

A column is missing when its stage holds no pivot row at the drain. It is
unresolved when its pivot row still has a nonzero coefficient in a later
column whose stage is empty, so its data is not yet the intermediate symbol.
Otherwise it is solved, and its data equals the reference model's intermediate
symbol bit for bit.

.. list-table:: Block status beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 3
   * - 55:40
     - redundant rows since the start, saturating at 65,535
   * - 39:32
     - L
   * - 31:24
     - sub-block number
   * - 23:16
     - unresolved columns in this drain
   * - 15:8
     - missing columns in this drain
   * - 7:0
     - rank: columns holding a pivot row

The rank and the redundant count run from the start to the end of the drain,
so after repair rows and a second flush they include the rows of both rounds.
The missing and unresolved counts belong to the one drain. The block status is
copied when the last slot of the flush reaches the end of the chain, so a
start that follows the flush cannot clear it.

Every bit not listed in the header, trailer and block status tables is zero.

A redundant row is an encoding, LDPC or HDPC row that leaves the last stage
without having been captured by any stage.

Drain and output credits
~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer holds 8 symbol frames and 8 block status beats. The drain
sequencer starts a drain slot only while it holds one of the 8 symbol credits,
and the credit comes back when the trailer of that symbol has left the port,
or, for the last symbol of a flush, when the block status beat behind it has
left. A consumer that holds ``out_ready`` low therefore stops the drain after 8
slots. The chain itself never stops, and rows and configuration packets behind
the drain wait in the input buffer, whose credits then stop too.

While ``out_ready`` is high, a drain issues one slot every ceil(L/8)+8 cycles
as long as the credit loop allows it. Column 0's header is valid 2 cycles after
its drain row reaches the end of the chain. The data beats of a frame follow
the drain row's coefficient beats, so a frame spans ceil(L/8)+9 cycles from
header to trailer, one more than a slot, and every later header waits one
cycle for the trailer before it. At the port the gap between the first two
headers of a drain is therefore ceil(L/8)+9 cycles, and every later gap is
ceil(L/8)+8 cycles. The loop from the start of a slot to the return of its
credit is 91 + ceil(L/8) + 8 cycles. From L = 33 up, 8 slots cover it and the
row length sets the rate. Shorter rows average at most one loop for every 8
symbols (12.5 cycles a symbol at L = 4).

Cycle figures
~~~~~~~~~~~~~

With ``out_ready`` high and the sender at full rate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Value
   * - ``row_cycles``
     - cycles between the first beats of consecutive rows accepted at L = 64
     - 16
   * - ``latency_cycles``
     - from the cycle in which a flush packet is accepted on an idle chain to
       the cycle in which column 0's header is first valid on ``out_data``
     - at most 95
   * - ``block_cycles``
     - from the first beat of the start packet to the transfer of the block
       status beat, for a 64-column block of 72 rows
     - at most 2,300

Passing bus
-----------

``pbus_out`` equals ``pbus_in`` delayed by exactly four cycles, on every bit.
Bits 144r+143 to 144r ride through tile row r, one register in each tile. The
bus has no reset and keeps running during reset, and its value in the first
four cycles after power-up is undefined.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously inside the
decoder by a two-flop synchroniser, which is followed by one more register in
the top and one in each tile. The minimum reset length is 8 cycles of
``clk``. From the second rising edge after ``rst_n`` falls to the third after
it rises, row beats are dropped. From the second edge after the fall until the
credits return, ``row_credit`` and ``out_valid`` are low. By
the third edge every pivot stage, credit count, buffer and counter is cleared,
and the sub-block number, L and count are back at their reset values.

A reset in the middle of a row drops the rest of that row, and the sender,
which is reset too, starts again with a new start packet. A reset in the
middle of an output symbol cuts it. The consumer sees that the symbol was cut
because the next frame starts with ``out_first`` before the cut frame's
``out_last``, and it drops the cut frame.

Scan
----

In function mode ``scan_en`` is low and ``scan_in`` is ignored. ``scan_in[10t+i]``
and ``scan_out[10t+i]`` are chain i of the tile with index t, and bits 160 to
172 are the top's own 13 chains. Every flop is on a chain except the two
flops of the reset synchroniser. Chains are stitched after synthesis, so in the
RTL ``scan_out`` is tied low.
