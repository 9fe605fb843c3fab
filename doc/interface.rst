Cappadocia-CBR interface
========================

This document gives everything that can be seen at the ports of
``cbr_top``: each transfer, its outcome and its order, and the behavior
during and after reset. The pixel formats, the configuration beat and the
resolve rules are in the specification (sections "Formats", "Configuration
beat" and "Resolving a missing pixel").

Ports
-----

All ports are synchronous to the rising edge of ``clk``. The budgets are
given in the functional mode as delays outside the block, counted from the
clock edge at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
     - Budget outside the block
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz
     - driven by ``BUFx8_ASAP7_75t_L``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
     - 400 ps input delay
   * - ``s_col_tdata``
     - in
     - 512
     - rendered color of one strip row, or a configuration beat
     - 400 ps input delay
   * - ``s_col_tvalid``, ``s_col_tlast``, ``s_col_tuser``
     - in
     - 1 each
     - beat valid, last row of a strip (ignored), configuration beat
     - 400 ps input delay
   * - ``s_col_tready``
     - out
     - 1
     - the color stream can take a beat
     - 400 ps output delay
   * - ``s_his_tdata``
     - in
     - 512
     - history color of the missing pixels of one strip row
     - 400 ps input delay
   * - ``s_his_tvalid``, ``s_his_tlast``
     - in
     - 1 each
     - beat valid, last row of a strip (ignored)
     - 400 ps input delay
   * - ``s_his_tready``
     - out
     - 1
     - the history stream can take a beat
     - 400 ps output delay
   * - ``s_ids_tdata``
     - in
     - 512
     - current and history IDs of the missing pixels of one strip row
     - 400 ps input delay
   * - ``s_ids_tvalid``, ``s_ids_tlast``
     - in
     - 1 each
     - beat valid, last row of a strip (ignored)
     - 400 ps input delay
   * - ``s_ids_tready``
     - out
     - 1
     - the ID stream can take a beat
     - 400 ps output delay
   * - ``m_out_tdata``
     - out
     - 512
     - resolved color of the missing pixels of one strip row
     - 355 ps output delay
   * - ``m_out_tvalid``, ``m_out_tlast``
     - out
     - 1 each
     - beat valid, last row of a strip
     - 355 ps output delay
   * - ``m_out_tready``
     - in
     - 1
     - the receiver can take a beat
     - 355 ps input delay
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
     - held at 0 in functional mode; 2,000 ps input delay in the scan shift
       mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
     - 400 ps input delay
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 while ``scan_en`` is 0
     - 400 ps output delay

Every input port is driven by ``BUFx4_ASAP7_75t_R``, and every output port
drives 5 fF. In the scan shift mode, at a 5.0 ns period, every port has 40%
of the period outside the block. Every stream data and ``tvalid`` input
goes straight to a register, and every ``tready`` and ``m_out`` output comes
from one, with three exceptions. Each ``s_*_tvalid`` is ANDed with its
``tready`` and also drives the enables of the stream's 16 capture clock
gates. ``m_out_tready`` selects the hold mux in front of the output
register and steers the output FIFO's pointers directly. Bits 31:30 of
every 32-bit ``m_out_tdata`` word are tied to 0.

Input streams
-------------

Each input stream transfers a beat in a cycle in which ``tvalid`` and
``tready`` are both high. ``tready`` comes from a register and does not
depend on ``tvalid`` in the same cycle. A stream may hold ``tvalid`` high
without waiting for ``tready``, and may drop it between beats at any time.

The three streams are independent. Row ``k`` of the history and ID streams
belongs to the row ``k`` of the color stream, counting row beats only, so
their beats may arrive in any order relative to one another. Each stream can
run ahead of the others by up to its buffer, which is 128 rows plus the beat
in the input register. Beyond that its ``tready`` stays low until the others
catch up. The block does not start a row until all three streams have
delivered it.

Only the color stream carries configuration beats (``s_col_tuser = 1``). A
configuration beat applies to the first frame whose first row follows it on
the color stream. A frame in progress keeps its settings, and of several
configuration beats before one frame the last applies. The block queues the
settings of up to four frames, which limits how far the color stream can run
ahead with very small frames: ``s_col_tready`` goes low while the queue is
nearly full, so the color stream can run at most three whole frames, and
the first row of a fourth, ahead of the others. Input ``tlast`` is accepted on every stream and ignored,
because the configured height decides where each strip ends.

Output stream
-------------

The output stream follows AXI4-Stream. Once ``m_out_tvalid`` is high,
``m_out_tdata`` and ``m_out_tlast`` hold until the cycle in which
``m_out_tready`` is high. Beats leave in row order, one for each row of
every frame, and ``m_out_tlast`` marks the last row of each strip. From R0
on (see Reset), ``m_out_tlast`` is 0 in every cycle in which ``m_out_tvalid``
is 0, so it is never unknown after reset. At every edge from R4 on,
``m_out_tdata`` keeps its value while ``m_out_tvalid`` stays 0: after the
last beat it keeps that beat, and it changes only with the next one. The
receiver may hold ``m_out_tready`` low for any time, and the block then
stops taking input rows once its output FIFO and its pipeline are full.

With all inputs valid and ``m_out_tready`` high, the first output beat of a
frame leaves 24 cycles after its first row arrives, plus one cycle for each
empty slot (at most three) that the row waits for a slot of its phase, and
then one beat leaves every cycle until the last beat of the frame. Between frames of the same
parity there is no gap when no configuration beat comes between them. A
configuration beat takes one cycle of the color stream, like a row, and so
costs one output cycle when the color stream is not ahead. Because the first
row of a frame must wait for a slot of its phase, these cycles come as gaps
of four, so a run of same-parity frames that each follow their own
configuration beat idles one cycle per frame on average and at most three
cycles more in all. A parity change costs two cycles, which also cover a
configuration beat.

.. list-table:: Example: 64 frames of 32x4 pixels, 256 output beats
   :header-rows: 1

   * - Configuration beats
     - Parity
     - Cycles
   * - one, ahead of the first frame
     - the same for every frame
     - 256
   * - one ahead of every frame
     - the same for every frame
     - 320
   * - one ahead of every frame
     - changing at every frame
     - 382

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. The edge at which it is
first sampled low is called E0, and the edge at which it is first sampled
high again is called R0.

.. list-table:: Port behavior around reset
   :header-rows: 1

   * - Cycle
     - ``s_*_tready``
     - ``m_out_tvalid``
   * - before E0
     - as in normal operation; a beat transferred at E0 is discarded
     - as in normal operation; a beat transferred at E0 is the last one
   * - from E0 to R2
     - low
     - low
   * - after R2
     - high when the buffers have space, so the first transfer can come at
       edge R3
     - low until a new frame produces output

Reset discards every beat in flight and every queued setting, and returns
the configuration to its reset values (3840 by 2160, parity 0). The minimum
reset length is 8 cycles, which leaves margin over the 3 cycles that the
reset pipeline (two register stages at the top and one in each tile) needs
to reach every register of both levels. A transfer
offered in the first cycle after R0 is not lost: the source holds it until
``tready`` rises.

Scan
----

In the scan shift mode (``scan_en = 1``), ``scan_in[k]`` shifts through
chain ``k`` to ``scan_out[k]``, one bit per clock. Every clock gate is open
while ``scan_en`` is 1. In functional mode ``scan_en`` must be 0,
``scan_in`` is ignored and ``scan_out`` is 0.
