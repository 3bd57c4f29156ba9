Top placement, runs top-1 to top-4
==================================

These runs placed ``rqd_top`` at 889 ps on the 16 tiles, with the tile's
abstract and Liberty written from the placed tile (run tile-5 with its
chains stitched). Those views have no clock tree in the tile, so every top
slack here is an estimate. Four trial runs on scratch views before that
(T1 to T4) found the faults listed below; runs top-2 and top-3 are the same
scripts, and top-3 rebuilt every stage with identical databases.

The floorplan places the tiles at a pitch of 105.840 x 92.880 um (channels
9.936 x 8.640 um) in a die of 423.792 x 414.720 um, with the north strip
21.600 um, the south strip 30.240 um and the west and east strips 5.184 um.

What the runs found
-------------------

* T1: ``[WARNING GPL-0302] Target density 0.6000 is too low`` and then
  GPL-0307. Global placement counted the soft blockages over the channels
  inside every fence. The channel blockages were removed, and the fences
  alone keep logic out of the channels.
* T3: DPL-0036 on 30 long-wire buffers over tiles. The return registers'
  fence pattern lost its backslashes in a Tcl list and matched nothing. Each
  return now has its own fence over its channel, and a pattern that matches
  nothing stops the script.
* T4 and top-1: DPL-0036 on port buffers and a few repair buffers left over
  tiles, where there are no rows. The scan ports moved over the channel east
  of each column, and a step before legalization moves any cell off a tile.
* top-1: ``hold -470.7 v g_row[3].g_col[2].u_tile/chain_out[62]``. The view
  written before the tile's clock tree carried the delay of its unbuffered
  clock net in its clock-to-output arcs. Those groups are left out of views
  written before the tile has a tree.

In top-2 and top-3 the function mode met setup at SS (+6.5 ps, on
``scan_out[120]``) and hold at FF (+0.2 ps). Pin alignment found 3,864
pairs (984 chain, 1,728 bus, 1,152 port) with none misaligned; on a copy with
one tile moved by one track in x and another in y it reported 452.

top-4 followed the change to 13 top scan chains (commit 9e078ef). Setup at
SS in function mode fell to -28.0 ps on the output buffer's read path::

  u_output_buffer/data_read_pointer[0]/QN  91.6
  four BUFx6f in series (fanout of the pointer)  365.3
  64:1 read select ... u_output_buffer/_24641_/Y  865.9
  u_output_buffer/out_data[2]/D  slack -27.98

The read pointer drives the select of 64 words of 64 bits, and repair builds
a chain of buffers for it. The fix is in the RTL (commit 9015061): a one-hot
read pointer (64 flops) brings each select to a fanout of 64. In top-5, on
that RTL, function-mode setup at SS is +6.8 ps and hold at FF +0.4 ps, and pin
alignment again finds 0 of 3,864 pairs misaligned.
Hold at FF in function mode is -0.2 ps before the clock tree, left to repair
after it. The flow-only ``scan_en`` path misses by 32.3 ps in top-4, as in
the tile before its budget change.

.. list-table:: Paths of top-4, SS setup and FF hold slack (ps)
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - tile (3,c) to south return register
     - +642 to +645
     - +43
   * - south to north return register (M7 over the channel)
     - +420 to +431
     - +201
   * - north return register to tile (0,c+1)
     - +312 to +328
     - +41
   * - pbus_in to tile (r,0)
     - +301
     - +12
   * - tile (r,3) to pbus_out
     - +153
     - +80
   * - tile to tile, bus
     - +576
     - +94

Not run: clock tree, routing, and any sign-off check beyond the early run on
the synthesized netlist.
