Cappadocia-CBR specification
============================

Cappadocia-CBR is the checkerboard frame reconstructor of the display
processor. The GPU renders every other 2x2 quad of a frame, and this block
fills in the missing quads, one 32-pixel-wide strip at a time, from the
rendered pixels, a motion-reprojected history frame and per-pixel object and
primitive IDs. It runs at 1.125 GHz (period 0.888889 ns) and resolves a
3840x2160 frame in under 250 us.

The block is built as a top level, ``cbr_top``, that contains the stream
interfaces, 12 strip-buffer SRAMs and 16 instances of one hardened tile,
``cbr_tile``. Tile ``j`` resolves quad column ``j`` of every strip.

Frame, strips and rows
----------------------

A frame of width ``W`` and height ``H`` is cut into ``W/32`` vertical strips.
Strips are sent left to right, and each strip is sent top to bottom, one strip
row per beat on each stream. A frame therefore has ``W/32 * H`` rows on each
stream. ``W`` is a multiple of 32 from 32 to 4096 and ``H`` is a multiple of 4
from 4 to 4096.

In a strip, pixel ``x`` (0 to 31) of row ``y`` belongs to quad column
``j = x/2`` and quad row ``q = y/2``. Quad ``(j, q)`` is missing when
``(j + q + parity)`` is even, and rendered otherwise. Every strip row holds 8
rendered quads (16 rendered pixels) and 8 missing quads (16 missing pixels).
Because ``H`` is a multiple of 4, the checkerboard continues without a break
from the last row of one strip into the first row of the next.

Each 512-bit beat is split into eight 64-bit lanes. Lane ``i`` (bits
``64i+63:64i``) carries quad columns ``2i`` and ``2i+1``, exactly one of which
is missing in a given row. Within a lane, bits 31:0 hold the left pixel of the
quad and bits 63:32 the right pixel.

.. list-table:: Content of lane ``i`` in one row
   :header-rows: 1

   * - Stream
     - Lane content
   * - color in (``s_col_``)
     - the two pixels of the rendered quad among columns ``2i`` and ``2i+1``
   * - history in (``s_his_``)
     - the history color of the two pixels of the missing quad
   * - IDs in (``s_ids_``)
     - the IDs of the two pixels of the missing quad
   * - result out (``m_out_``)
     - the resolved color of the two pixels of the missing quad

Formats
-------

.. list-table:: Color word (RGB 10:10:10)
   :header-rows: 1

   * - Bits
     - Field
   * - 29:20
     - red
   * - 19:10
     - green
   * - 9:0
     - blue
   * - 31:30
     - ignored on input, 0 on output

.. list-table:: ID word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - current ID: object ID in bits 15:10, primitive ID in bits 9:0
   * - 31:16
     - history ID, in the same layout

An ID of all ones (``16'hFFFF``) means that there is no history.

Configuration beat
------------------

A beat on the color stream with ``s_col_tuser = 1`` is a configuration beat
and not a row. It sets the frame size and the quad parity of the next frame,
which is the first frame whose first row follows the configuration beat on the
color stream. A frame that has already started keeps its settings. When
several configuration beats come before one frame, the last one applies. The
history and ID streams carry no configuration beats, and ``s_col_tlast`` is
ignored on a configuration beat.

.. list-table:: Configuration beat fields
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
   * - 6:0
     - number of strips minus 1 (``W = 32 * (value + 1)``)
     - 119 (``W = 3840``)
   * - 25:16
     - height in quad-row pairs minus 1 (``H = 4 * (value + 1)``)
     - 539 (``H = 2160``)
   * - 31
     - quad parity
     - 0
   * - all others
     - ignored
     -

Every encoding is legal, so no configuration beat is ever rejected.

Resolving a missing pixel
-------------------------

Each missing pixel is resolved from its four neighbors, left ``L``, right
``R``, up ``U`` and down ``D``, and from its history color and IDs.

A neighbor is the nearest pixel in that direction, within the strip and the
frame, that is rendered or already resolved. The four pixels of a missing quad
resolve in the order top-left (TL), top-right (TR), bottom-left (BL),
bottom-right (BR). For a quad whose top-left pixel is at ``(x, y)``:

.. list-table:: Neighbors of the pixels of a missing quad
   :header-rows: 1

   * - Pixel
     - ``L``
     - ``R``
     - ``U``
     - ``D``
   * - TL ``(x, y)``
     - ``(x-1, y)``
     - ``(x+2, y)``
     - ``(x, y-1)``
     - ``(x, y+2)``
   * - TR ``(x+1, y)``
     - TL
     - ``(x+2, y)``
     - ``(x+1, y-1)``
     - ``(x+1, y+2)``
   * - BL ``(x, y+1)``
     - ``(x-1, y+1)``
     - ``(x+2, y+1)``
     - TL
     - ``(x, y+2)``
   * - BR ``(x+1, y+1)``
     - BL
     - ``(x+2, y+1)``
     - TR
     - ``(x+1, y+2)``

At the strip edges and at the top and bottom of the frame a neighbor can be
missing. It then takes the value of the opposite neighbor of the same pixel.
Strips are independent: no neighbor is ever taken from another strip.

.. list-table:: Edge substitution
   :header-rows: 1

   * - Case
     - Pixel and missing neighbor
     - Value used
   * - quad column 0 (strip left edge)
     - TL ``L``, BL ``L``
     - ``R`` of the same pixel (rendered)
   * - quad column 15 (strip right edge)
     - TL ``R``, BL ``R``
     - ``L`` of the same pixel (rendered)
   * - quad column 15
     - TR ``R``, BR ``R``
     - the resolved TL, the resolved BL
   * - first quad row of the frame (``q = 0``)
     - TL ``U``, TR ``U``
     - ``D`` of the same pixel (rendered, row 2)
   * - last quad row of the frame (``q = H/2 - 1``)
     - TL ``D``, TR ``D``
     - ``U`` of the same pixel (rendered)
   * - last quad row of the frame
     - BL ``D``, BR ``D``
     - the resolved TL, the resolved TR

The history and the spatial paths are then defined as follows, where a mean
is taken per channel and rounds half up.

* ``match`` is true when the current ID equals the history ID and the
  history ID is not ``16'hFFFF``. Two all-ones IDs are not a match.
* When ``match`` is true, the result is the history color clamped per
  channel to the minimum and maximum of ``L``, ``R``, ``U`` and ``D`` in that
  channel.
* Otherwise, with ``luma(c) = (2*red + 5*green + blue) >> 3``,
  ``dh = |luma(L) - luma(R)|`` and ``dv = |luma(U) - luma(D)|``, the result
  is ``(L + R + 1) >> 1`` when ``dh < dv``, ``(U + D + 1) >> 1`` when
  ``dv < dh``, and ``(L + R + U + D + 2) >> 2`` on a tie.

The reference model in ``model/cbr_model.py`` implements exactly these rules
at frame level, and produces the beats of all four streams.

Stream interfaces
-----------------

All four streams follow AXI4-Stream. A beat transfers in a cycle in which
``tvalid`` and ``tready`` are both high. ``tlast`` marks the last row of each
strip (row ``H - 1``) on the output. On the inputs, ``tlast`` is accepted and
ignored, because the configured height decides where strips end. The ports,
the timing budgets and the behavior during reset are given in the interface
document.

Throughput
----------

With all inputs valid and ``m_out_tready`` high, the block takes one row per
cycle within a frame, which is one missing pixel per tile per clock, and
strips follow one another without a pipeline drain. Between frames, a
configuration beat costs one cycle of the color stream and a parity change
costs two cycles, as the interface document gives in section "Output
stream". A run of frames therefore sustains 16 rows in at most 17 cycles
when every frame holds at least 16 rows, or at least 32 rows where the
parity changes from frame to frame. A 3840x2160 frame is 259,200
rows, which take 275,400 cycles (244.8 us) at 16 rows in 17 cycles.

Top-level pipeline
------------------

.. list-table:: Top-level units
   :header-rows: 1

   * - Unit
     - Function
   * - ingest
     - one input register per stream at the north edge. ``tready`` is
       registered and derived from buffer space with a one-beat margin
   * - packet decoder
     - takes configuration beats off the color stream, counts rows and
       strips, and tags every row with its frame's parity and its position
   * - strip buffers
     - per stream two banks, each bank two ``fakeram7_64x256`` macros (lanes
       0 to 3 and 4 to 7), 64 rows of 512 bits. The two banks form a ring of
       128 slots, and consecutive rows go to alternate banks. A macro is
       never read and written in the same cycle, so an incoming row whose
       bank is being read waits one cycle in a deferred register and is
       written in the next cycle, when the read is in the other bank. The
       buffer takes one row and gives one row in every cycle in which both
       are asked for, at every fill level
   * - distribution
     - reads one row of each buffer per row slot, registers it and sends each
       tile its two color values, its history lane and its ID lane
   * - output merge
     - takes lane ``i`` from tile ``2i`` or ``2i+1``, whichever is missing in
       that row, into a FIFO whose head is the output register
   * - control
     - advances the whole pipeline one row slot per cycle through the
       registered enable ``run``
   * - tiles
     - ``u_tile_0`` to ``u_tile_15``, tile ``j`` at quad column ``j``

Row slots and the slot phase
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline advances in row slots. In every cycle in which ``run`` is high,
one row slot enters the tiles. A slot either carries one row of all three
streams, or is empty. ``run`` is low, and nothing in the pipeline moves, when
any of the three buffers cannot supply the next row of a frame in progress,
or when the output FIFO cannot take every beat that the slots already started
can produce.

Control keeps a 2-bit slot phase that advances by one in every slot, empty or
not, and is 0 after reset. It is sent to every tile with the slot. A frame's
first row enters only in a slot whose phase equals ``2 * parity``. With this
rule, row ``y`` of a frame of parity ``p`` always enters at slot phase
``(y + 2p) mod 4``, and quad column ``j`` is missing in that row exactly
when ``(slot phase + 2j) mod 4`` is 0 or 1. Rows of one frame enter in
consecutive slots.

Between frames, and whenever no next frame is available, control steps the
pipeline through empty slots until every row in flight has left the tiles.
When the next frame keeps the parity, its first row normally follows the last
row of the previous frame in the next slot. When the parity changes, two empty
slots come between them. A next frame that arrives while the pipeline is
draining waits for the next slot of the right phase, so that the tile rotation
below is never broken, whatever the gap. The drain ends when the beat of every
row taken has reached the output merge. From then on no slot is started and
the phase holds until the first row of a next frame is in all three buffers,
and that row enters at the first slot of its phase.

Tile
----

Tile ports
^^^^^^^^^^

.. list-table:: ``cbr_tile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline;
       registered once in the tile
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output, from the last flip-flop of the tile's chain (0 in the RTL, which has no chain)
   * - ``cfg_left_edge``
     - in
     - 1
     - static strap, 1 on tile 0 only
   * - ``cfg_right_edge``
     - in
     - 1
     - static strap, 1 on tile 15 only
   * - ``cfg_col_odd``
     - in
     - 1
     - static strap, 1 on the tiles of odd quad columns
   * - ``in_slot``
     - in
     - 1
     - slot strobe: the ``in_`` signals below hold a new row slot in this
       cycle
   * - ``in_valid``
     - in
     - 1
     - the slot carries a row (0 for an empty slot); in an empty slot, every
       ``in_`` signal other than ``in_slot``, ``in_valid`` and ``in_phase``
       is ignored
   * - ``in_phase``
     - in
     - 2
     - slot phase of the slot
   * - ``in_first``
     - in
     - 1
     - the row lies in the first quad row of its frame (``y < 2``)
   * - ``in_last``
     - in
     - 1
     - the row lies in the last quad row of its frame (``y >= H - 2``)
   * - ``in_strip_end``
     - in
     - 1
     - the row is the last row of its strip (``y = H - 1``)
   * - ``in_col_a``
     - in
     - 30
     - first color value of the slot (see below)
   * - ``in_col_b``
     - in
     - 30
     - second color value of the slot
   * - ``in_his``
     - in
     - 60
     - history lane ``j/2`` of the row (left pixel in bits 29:0)
   * - ``in_ids``
     - in
     - 64
     - ID lane ``j/2`` of the row (left pixel in bits 31:0)
   * - ``out_valid``
     - out
     - 1
     - high for one cycle with each resolved pair
   * - ``out_last``
     - out
     - 1
     - the pair belongs to the last row of its strip
   * - ``out_data``
     - out
     - 60
     - resolved pair, left pixel in bits 29:0

All ``in_`` signals come from registers at the top and are sampled by the tile
in cycles where ``in_slot`` is high. ``in_slot`` is high for at most one cycle
per slot. Every tile output comes from a register in the tile. Color values
cross the tile's boundary with bits 29:0 only, because bits 31:30 of a color
word are ignored on input and 0 on output. The top drives bits 31:30 of every
``m_out_tdata`` word with constant 0.

Tile phase and the values of a slot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A tile works with its own phase, ``tile phase = (in_phase + 2 * cfg_col_odd)
mod 4``. For a tile whose missing quad has its top row at row ``y``, the slot
roles repeat every four slots:

.. list-table:: Slot roles in the tile
   :header-rows: 1

   * - Tile phase
     - Row, relative to the missing quad at rows ``y`` and ``y+1``
     - ``in_col_a``
     - ``in_col_b``
   * - 0
     - row ``y`` (missing, top row)
     - ``L`` of TL, pixel ``x-1``
     - ``R`` of TL and TR, pixel ``x+2``
   * - 1
     - row ``y+1`` (missing, bottom row)
     - ``L`` of BL, pixel ``x-1``
     - ``R`` of BL and BR, pixel ``x+2``
   * - 2
     - row ``y+2`` (rendered)
     - ``D`` of TL and BL, pixel ``x``
     - ``D`` of TR and BR, pixel ``x+1``
   * - 3
     - row ``y+3`` (rendered), which is row ``y'-1`` of the next missing
       quad at ``y' = y+4``
     - ``U`` of the next TL, pixel ``x``
     - ``U`` of the next TR, pixel ``x+1``

In rows of phase 0 and 1, ``in_his`` and ``in_ids`` carry the history colors
and IDs of the tile's two missing pixels of that row. In rows of phase 2 and
3 they are not used. Where a pixel lies outside the strip (``x-1`` at quad
column 0, ``x+2`` at quad column 15), the top sends 0 and the tile substitutes
as the edge table says. A quad is valid when its phase 0 and phase 1 slots
both carried rows, and only valid quads are resolved and written out.

Rotation
^^^^^^^^

The tile resolves one missing pixel in every slot, with three quads in
flight. In the slot of each tile phase it issues, that is, reads the
neighbors of:

.. list-table:: Issue schedule
   :header-rows: 1

   * - Tile phase of the slot
     - Pixel issued
   * - 3
     - TL of quad ``w``, whose ``D`` row arrived in the previous slot
   * - 0
     - TR of quad ``w-1``
   * - 1
     - BL of quad ``w-1``
   * - 2
     - BR of quad ``w-2``

Counted in slots from the read of TL of a quad, TR reads at +5, BL at +6 and
BR at +11. So a dependent read comes 5 slots after TL (TR), 6 after TL (BL),
5 after BL (BR) and 6 after TR (BR), and no dependent read comes sooner than 5
slots after the read of the pixel it depends on.

Tile pipeline stages
^^^^^^^^^^^^^^^^^^^^

.. list-table:: Tile stages, one slot each
   :header-rows: 1

   * - Stage
     - Work
   * - R
     - register-file read of the four neighbors (one cycle: the entry
       addresses are decoded and registered one slot ahead, one copy per
       read port, and the read data are registered at the end of R)
   * - C1 to C3
     - luma, luma differences, per-channel minimum and maximum, ID match,
       pair and four-way means, clamp and selection
   * - W
     - write-back into the register file through W2 and into the output
       buffer

A pixel read in slot ``s`` is written back at the end of slot ``s+4``, and
the earliest read that depends on it comes in slot ``s+5``. The write-back
port therefore never meets a read of the same entry in one slot, and the read
path has no bypass from W2: it would never be selected.

The register file has ``RF_DEPTH`` entries of 32 bits (legal 24 to 48), built from flip-flops with one clock gate per entry. It has three write
ports and four read ports:

.. list-table:: Register-file ports
   :header-rows: 1

   * - Port
     - Use
   * - W0, W1
     - ``in_col_a`` and ``in_col_b`` of every slot
   * - W2
     - the resolved pixel (TL, TR and BL; BR is never read)
   * - R0 to R3
     - ``L``, ``R``, ``U`` and ``D`` of the pixel issued

Entries are allocated per value when the value is written, and freed after
the last read of that value. An entry that is read for the last time in a slot
can be written again at the end of that slot. At most 21 entries are live at
any time in steady state, so every depth from 24 to 48 holds the full rate.

The depth is set to 48. The depth moves the tile's size more than anything
else, and at the first synthesis the tile came to 12,956 cells at depth 24,
15,056 at 32 and 19,793 at 48, against a planned 24,000. The allocator
hands out entries in circular order, so every entry is used.

The history color and the IDs of each missing pixel wait in a small buffer in
the tile until the pixel's R stage. The output buffer puts the resolved
pixels back in row order and emits one pair (TL and TR, or BL and BR) per
row of each resolved quad, 17 slots after the row entered the tile, for top
and bottom rows alike, so that all tiles present the pairs of one row in the
same cycle. ``out_valid`` pulses 2 cycles after the ``in_slot`` cycle of
that later slot, which is 19 cycles after the row's own ``in_slot`` at full
rate. After the last row of a frame, the top must send at least 17 more
slots, empty ones included, to drain the tiles.

Reset
-----

``rst_n`` is synchronous and active low. There is no other reset and no
asynchronous reset anywhere. The port is registered and pipelined through two
register stages at the top and one more in each tile. The second stage is one
register for each region, placed among the region's loads: the ingest band
with the packet decoder, each of the three strip buffers, control, each of
the eight distribution lanes, each of the eight tile columns (both tiles of
the column), each of the eight merge lanes, and the merge FIFO's pointers.
Every clock gate is forced open in reset by its own region's copy. Reset returns every
register of the block to its reset value: the configuration returns to the
reset values above, every buffer is emptied, and every row and beat in flight
is discarded. The SRAM contents are not cleared and are never read before
they are written. Clock gates are forced open while reset is asserted.

The minimum reset length is 8 cycles of ``clk``. This covers the three
register stages of the reset pipeline, the registered ``run`` enable and its
two fan-out stages, and the registered ``tready`` outputs, with margin.
While the logic behind a port is in reset, the port accepts no transfer:
``s_col_tready``, ``s_his_tready``, ``s_ids_tready`` and ``m_out_tvalid`` are
low from the first clock edge at which ``rst_n`` is sampled low until after
the reset pipeline has released every register behind them.

Tile rotation schedule
^^^^^^^^^^^^^^^^^^^^^^

The table below follows one quad through the tile. Slots are counted from the
slot in which the quad's top row enters the tile (tile phase 0), and each
value holds a register-file entry from the slot after its write to its last
read. It is printed by ``model/schedule.py``, which also fails if the
schedule stops fitting 24 entries or breaks the 5-slot loop.

.. list-table:: Register-file values of one quad
   :header-rows: 1

   * - Value
     - Written in slot
     - Read by (slot)
     - Slots held
   * - ``U`` of TL
     - -1
     - TL (3)
     - 4
   * - ``U`` of TR
     - -1
     - TR (8)
     - 9
   * - ``L`` of TL
     - 0
     - TL (3)
     - 3
   * - ``R`` of TL and TR
     - 0
     - TL (3), TR (8)
     - 8
   * - ``L`` of BL
     - 1
     - BL (9)
     - 8
   * - ``R`` of BL and BR
     - 1
     - BL (9), BR (14)
     - 13
   * - ``D`` of TL and BL
     - 2
     - TL (3), BL (9)
     - 7
   * - ``D`` of TR and BR
     - 2
     - TR (8), BR (14)
     - 12
   * - resolved TL
     - 7
     - TR (8), BL (9)
     - 2
   * - resolved TR
     - 12
     - BR (14)
     - 2
   * - resolved BL
     - 13
     - BR (14)
     - 1

TL issues in slot 3, TR in 8, BL in 9 and BR in 14, and each is written back
four slots after its read. With a new quad every four slots, the live
entries per slot in steady state are:

.. list-table:: Live register-file entries in steady state
   :header-rows: 1

   * - Tile phase
     - Pixel issued
     - Pixel written back
     - Values held
     - Values held or being written
   * - 0
     - TR
     - TR
     - 17
     - 20
   * - 1
     - BL
     - BL
     - 18
     - 21
   * - 2
     - BR
     - BR
     - 18
     - 20
   * - 3
     - TL
     - TL
     - 16
     - 19

The allocator has to find a free entry for every value written in a slot,
so the last column is the number of entries in use, and its peak of 21 fits
the smallest legal depth of 24.

Test, reset and clock gating
----------------------------

Every flip-flop is a scan flip-flop. Clock gates are the kit's integrated
clock-gating cells (``ICGx*_ASAP7_75t_L``) behind the wrapper
``cbr_clock_gate``, with the test enable on ``scan_en``. Each tile holds one
scan chain. Top chain ``k`` runs from ``scan_in[k]`` through about one
sixteenth of the top's own flip-flops, one lockup latch (``DLLx1``), an AND
gate with ``scan_en`` and the chain of tile ``k`` to ``scan_out[k]``. The
gate holds the tile's ``scan_in`` at 0 in functional mode. Each ``scan_out``
port is gated with ``scan_en`` in the same way, so it is constant in
functional mode. The tile's ``scan_out`` leaves through a buffer. The modes are:

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clock period
     - ``scan_en``
   * - ``func``
     - 0.888889 ns
     - 0
   * - ``shift``
     - 5.0 ns
     - 1

Floorplan
---------

The die is a rectangle twice as wide as tall, fixed at RTL freeze.
Utilization is counted as the floorplan's utilization setting counts it: the
area of every instance (standard cells, SRAMs and, at the top, each tile at
its full outline) over the core area. The starting figure is 52% in the tile
and 52% at the top. Data flows from north to south, and lane ``i`` runs
straight down column ``i``.

.. list-table:: Outlines fixed at RTL freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization at the floorplan
   * - ``cbr_top``
     - 730.378 x 365.189
     - 4.32, 2.16 to 726.03, 362.88
     - 52%
   * - ``cbr_tile``
     - 76.032 x 93.42
     - 1.08, 1.08 to 74.952, 92.34
     - 52%

The tile's figure includes one tie cell for each scan input, which the
stitching later removes, so the placed tile reads 48.6%.

.. list-table:: Top-level bands, north to south
   :header-rows: 1

   * - Band
     - Contents
   * - north pin edge
     - 1,543 stream inputs and the 3 ``tready`` outputs on M5 and M7,
       ``clk`` at the center with ``rst_n`` and ``scan_en`` beside it,
       ``scan_in[15:0]``
   * - ingest
     - the input registers in a thin row under the pins
   * - SRAM band
     - 12 macros, unrotated or mirrored (MY) so that the pins (M4, left
       edge) of the two banks of a stream face a shared logic channel of at
       least 15 um. The lane 0 to 3 macros sit above tile columns 0 to 3, the
       lane 4 to 7 macros above columns 4 to 7
   * - tile array
     - 8 columns by 2 rows, tile ``2i`` north and ``2i+1`` south in column
       ``i``, all R0, channels of at most 10 um
   * - south band
     - output merge, FIFO and output register, with the 515 output-stream
       pins and ``scan_out[15:0]`` on the south edge

A tile has its inputs on its north edge and its outputs on its south edge.
Its clock pin lies at the tile's center on M6, in a gap between two M6 strap
pairs and inside a 1 um ring that the tile's own wires keep out of. The top
reaches it from the row channel by a vertical M7 feed of about 52 um, the
same for both tile rows, and its M7 straps leave that track clear. Tiles route on M1 to M6 and
the top routes on M1 to M7, so the top crosses the tiles on M7 only. M8 and
M9 carry power.

Clocking
--------

One clock, ``clk``, enters at the center of the north edge. The insertion
delay from ``clk`` to every flip-flop and SRAM clock pin is at most 595 ps at
the slow corner, and the skew over all of them, across both levels, is at
most 100 ps. Both figures are read from the propagated clock with extracted
parasitics and without the OCV derate, which the timing checks apply on
their own.

Every flip-flop, latch and SRAM clock pin at both levels is balanced to one
latency. The windows below are nominal and are chosen so that the spread,
with the 5% derate applied to the part of each path that two sinks do not
share, stays within 100 ps. The flat timing script prints both.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - Budget
   * - insertion at the slow corner, every sink of both levels
     - 595 ps
   * - spread at the slow corner, every sink of both levels
     - 60 ps
   * - spread at the fast corner, every sink of both levels
     - 70 ps
   * - spread with the derate, at either corner
     - 100 ps
   * - spread over the port registers and every clock gate whose enable
       comes from a port, at every corner
     - 44 ps
   * - insertion inside the tile, slow corner
     - about 200 ps
   * - skew inside the tile, slow corner
     - about 30 ps
   * - SRAM clock lead before the flip-flops that drive the SRAM
     - 30 to 50 ps
   * - clock-pin slew at the typical corner
     - 60 ps

The SRAM clock pins arrive early so that the 50 ps input hold of the SRAMs is
covered without thousands of hold buffers. That lead is part of the 100 ps
window, not added to it. The hold binds at the fast corner, where the driving
flip-flop's clock-to-output is about 25 ps, so the lead is checked there, and
where it falls short each SRAM input takes one delay cell in its pin channel.

Clock structure
^^^^^^^^^^^^^^^

One root buffer at the port drives a trunk down the middle column channel,
repeated about every 120 um and routed at the default width with double
spacing, to the clock center where that channel crosses the row channel. A
double-width wire is not used, because it breaks the kit's M4.W.3 and M5.W.3
rules. Every branch starts at the clock center, so the common path of any two
sinks is the root and the trunk:

.. list-table:: Clock branches
   :header-rows: 1

   * - Branch
     - Structure
   * - tiles
     - a balanced H-tree along the row channel to the eight column centers,
       where one buffer drives the center pins of the column's two tiles
       over equal vertical M7 feeds
   * - top registers
     - one branch root at the clock center, under which the tree builder
       grows a balanced tree over every top flip-flop, lockup latch and
       clock gate; every gate clocks one 32-bit word of the ingest,
       distribution or merge, so that each gated group is one compact
       cluster
   * - SRAMs
     - one buffer for each SRAM, fed from the register branch net whose
       arrival gives the stated lead

Latency is matched between the branches at the clock center with as few
buffers as possible, and never by delay cells at the leaves. Tile flip-flops
count at their pin's arrival plus the tile's own insertion from its slow
view. Once the buffers are legalized, each branch is trimmed to its aim by
swapping one buffer of its delay chain for another size or threshold
voltage. The aims are not all equal: the tile branch is aimed 20 ps before
the others at SS and the merge 4 ps after them, because the tiles' outputs
reach the merge's clock-gate enables across the whole merge band, while
the tiles' own flip-flops are not among the registers that the port budgets
count from.

Inside the tile, every flip-flop sees the same four stages: a root buffer at
the center pin, one of twelve branch buffers of equal load, its clock gate
at the centroid of the gate's flip-flops (a buffer stands in for the gate
ahead of the few ungated flip-flops), and a leaf buffer for at most 24
flip-flops at their own centroid. Every level is then sized toward its median
arrival.

Power grid
----------

The tile has M1 and M2 followpins and M5 and M6 straps, with its supply pins
on M6. The top adds M7 straps over the whole die and M8 and M9 meshes, and
the SRAMs connect through M4 to M5 macro grids. For the static IR-drop
analysis, power is fed at the bump landing points, an array at a 50 um pitch
for each rail with VDD and VSS offset by 25 um, on M9. Each SRAM is counted
at 3 mW. The 3% limit is shared out as 0.5% inside the tile and 2.5% at the
top, because the two drops add.

The top's grid carries the current of the 16 tiles, which are most of the
cells. In the top's analysis every tile draws the power of its own sign-off
run on the sustained workload, at its supply pins on M6, and the top's run is
not accepted if any tile instance draws no power.

Threshold voltage mix
---------------------

LVT is the main flavor and carries the flip-flops and the clock buffers.
SLVT goes to critical paths and is limited to 35% of the cells at each
level. RVT can recover leakage.
