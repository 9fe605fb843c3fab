Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the levels and corners, the
clock and power plans, and the design's own hazards. A second review of the
plan added cases S1 to S4. Each row gives the failing case, its severity,
the fix that the specification now carries, and the test or run that covers
it. Bench runs are named by their ``+test`` plusarg. The results of the
layout checks are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first rotation (TL of quad ``w``, TR of ``w-1``, BL of ``w-2``,
       BR of ``w-3``) kept 25 to 28 register-file entries live, so a depth of
       24, which the requirements allow, overwrote live values. It waited for
       a dependency that does not exist, because BL does not read TR.
     - high
     - Rotation TL(``w``), TR(``w-1``), BL(``w-1``), BR(``w-2``), with gaps
       of 5, 6, 5 and 6 slots and at most 21 entries in use.
     - ``model/schedule.py``; tile tests at ``RF_DEPTH`` 24, 32 and 48 that
       measure the live-entry peak and one resolve per slot
   * - R2
     - Edge substitution given per tile was wrong where the opposite
       neighbor is a pixel that the tile resolved itself. At tile 15 with TL
       at 200, pixel 29 at 0 and the rows above and below at 400, TR must be
       300 by a tie, and the per-tile rule gave 400. The last quad row failed
       in the same way for BL and BR.
     - high
     - Per-pixel substitution table in the specification and the model.
     - bench ``edges`` (directed values at both strip edges and in the first
       and last quad rows); model unit checks
   * - R3
     - One held frame size and parity served units about 130 rows apart, so
       with alternating parity 64 or more rows per frame boundary were
       distributed or merged with the wrong parity. A parity change also
       made two pixels need one resolve slot in the same cycle.
     - high
     - Every row carries its frame's tags from ingest to the merge, and a
       frame's first row enters only at slot phase ``2 * parity``, which
       puts two empty slots at a parity change.
     - bench ``frames`` (back-to-back frames of alternating parity and
       different sizes)
   * - R4
     - Nothing held the tiles when a strip buffer ran dry. An L2 sending 16
       rows in 17 cycles fills a 64-row bank in 68 cycles while the reader
       empties one in 64, so the tiles resolved entries never written.
     - high
     - ``run`` is low whenever a buffer cannot supply the next row or the
       output FIFO cannot take the beats in flight. Frame ends step through
       empty slots.
     - bench ``gaps`` with two seeds and ``stress`` (independent random gaps
       on each input stream)
   * - R5
     - A register on ``m_out_tready`` feeding one output register lost a
       beat for ``tready`` 1, 0, 1, 0 and sent one twice for 0, 1, 1.
     - high
     - ``m_out_tready`` drives the clock-gate enables of the output register
       and the FIFO pop directly, within its 355 ps budget.
     - bench ``tready`` (patterns 1010, 0110, long stalls, random) and
       ``stress``; sign-off timing of the ``tready`` path
   * - R6
     - A lockup latch in front of ``scan_out`` launched half a cycle late
       and missed the shift budget by about 150 ps, and ``scan_out``
       toggling in functional mode missed the 400 ps budget.
     - medium
     - One lockup latch only, between the top's segment and the tile chain.
       ``scan_out`` is gated with ``scan_en``.
     - ``make scan-sim`` (``tests/scan``), which traces every chain in the
       final netlists and shifts a pattern through it; sign-off timing in
       ``shift`` and ``func``
   * - R7
     - The outline rule contradicted the tile array. Sixteen tiles of 60 by
       80 um needed 550 um of width in a 560 um die, and neither reading of
       utilization came to 52%.
     - high
     - Utilization counted as the floorplan setting counts it, with every
       tile at its full outline. The outline is derived at RTL freeze.
     - floorplan checks in CI (``flow/top/check_floorplan.tcl`` and
       ``flow/common/check_floorplan.tcl``: outline ratio, channels,
       utilization at both levels)
   * - R8
     - The clock budget of 375 ps plus 200 ps left 20 ps, less than the 40 ps
       shift seen between a tile's early and routed views, and the corner
       change alone used 45 ps of the 100 ps skew budget.
     - medium
     - Budgets of 360 ps at the top and 190 ps in the tile, measured without
       OCV derate.
     - ``make flat-clock`` (``flow/common/flat_clock.tcl``), which times
       the clock of both final netlists with their parasitics at SS and FF,
       with and without derate, for every tile instance
   * - R9
     - The pin counts were wrong (1,543 inputs, 515 south pins, 521 SRAM
       signal pins), and ``rst_n`` and the scan ports were on no edge.
     - medium
     - Counts corrected. Control and scan-in pins on the north edge,
       scan-out pins on the south edge.
     - pin-side checks in the same floorplan checks
   * - R10
     - With the SRAMs clocked together with the flip-flops that drive them,
       the SRAMs' 50 ps input hold needed about three delay cells on each of
       3,168 inputs, 4,900 to 9,500 cells beyond the top's 15,000.
     - medium
     - SRAM clock pins arrive 30 to 50 ps before their driving flip-flops.
     - hold at the fast corner in sign-off; SRAM lead in ``make
       flat-clock``; hold-buffer count in the run records
   * - S1
     - A next frame arriving one cycle into the drain of the previous one,
       with a parity change, met three empty slots instead of two. Its TL
       then issued in the same slot as the old quad's TR, and one pixel was
       lost or read wrong neighbors. Back-to-back frames and long gaps both
       pass, because only gaps shorter than the drain fail.
     - high
     - A frame's first row enters only at slot phase ``2 * parity``, so the
       rotation holds for every gap length.
     - bench ``framegap`` (every gap from 0 to beyond the drain, with and
       without a parity change)
   * - S2
     - The top-level IR-drop analysis had no power figure for the 16 tiles,
       whose timing abstracts carry no power, so about 384,000 of the
       399,000 cells drew nothing and the top grid was never analyzed with
       its main load.
     - high
     - Each tile draws the power of its own sign-off run on the sustained
       workload at its M6 supply pins, and the top's analysis is not
       accepted if any tile instance draws no power.
     - top-level IR-drop run in sign-off, where each hardened tile draws
       its own sign-off run's power unless the configuration names another
       figure (it names none)
   * - S3
     - A pixel with current and history IDs both ``16'hFFFF`` counted as a
       match and took a history color that does not exist.
     - high
     - A match needs equal IDs and a history ID other than all ones, in the
       specification and the model.
     - bench ``edges`` (both IDs all ones); model unit check
   * - S4
     - The early SRAM clocks were not part of the 100 ps skew budget. A 50 ps
       lead on top of a full 100 ps flip-flop spread gave 150 ps.
     - medium
     - The SRAM lead is inside the window. SRAM-driving flip-flops sit at
       the late end of a 50 ps flip-flop window, and the corner change keeps
       30 ps.
     - ``make flat-clock`` (insertion and skew over flip-flops and SRAM
       pins at both corners, and the lead of each SRAM)
