Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the levels and corners, the
clock and power plans, and the design's own hazards. A second review of the
plan added cases S1 to S4. The revision of the clock structure, the tile's
clock pin and the reset fan-out after the first routed build was reviewed in
the same way, cases C1 to C14. Rows M1 and M2 record the two control
mutants that survive sign-off's bench. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run that covers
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
     - ``m_out_tready`` stays unregistered. It first drove the clock-gate
       enables of the output register and the FIFO; a gate's clock leads
       its flops by the gate's delay, and sign-off setup missed by 94.3 ps
       at SS on that path (P9). Since P10 it selects a hold mux in front of
       the output register and ``m_out_tlast`` and steers the FIFO
       pointers, all flops clocked with the port registers; the body
       entries are written at every beat and no gate enable reads the port.
     - bench ``tready`` (patterns 1010, 0110, long stalls, random) and
       ``stress``; the bench's idle-output check (``m_out_tdata`` holds
       while ``m_out_tvalid`` is 0, fails on the RTL before P10); sign-off
       timing of the ``tready`` path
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
   * - C1
     - With the SRAMs on a spine that leaves the trunk near the root, an SRAM
       and a south-row tile flip-flop share only 30 to 50 ps of path. A
       60 ps nominal window at the slow corner then reads 103 ps with the 5%
       derate on the rest, and 100 ps allowed at the fast corner reads about
       128 ps.
     - high
     - Every branch starts at one clock center at the trunk's lower end, so
       the common path is about 100 ps. Nominal windows of 60 ps at the slow
       corner and 70 ps at the fast corner, chosen so that the derated spread
       stays within 100 ps. The flat timing script prints both.
     - ``make flat-clock``, nominal and derated spread at SS and FF
   * - C2
     - The SRAM clock lead was set at the slow corner, but the 50 ps input
       hold binds at the fast corner. A lead of one buffer falls to 15 to
       28 ps there, and with 25 ps clock-to-output the inputs miss hold by up
       to 15 ps, about 3,000 hold cells in the pin channels. A lead large
       enough for the fast corner does not fit the slow corner's window.
     - high
     - The lead is stated and checked at the fast corner, with one counted
       delay cell on each SRAM input where it falls short, planned into the
       pin channels and the utilization.
     - fast-corner hold report on the SRAM inputs after the tree, before
       repair, with the repair's buffer count (``cts.tcl`` report)
   * - C3
     - "Within 44 ps of the mean" allows an 88 ps spread. The ingest row
       under the port needs about 230 ps of added delay to match the output
       register 725 um away, which drifts about 31 ps at the fast corner.
       Gate copies behind ``m_out_tready`` lead their flip-flops by 40 to
       60 ps.
     - medium
     - The port registers, with every gate whose enable comes from a port,
       are one skew group of at most 44 ps spread at every corner, aimed at
       15 ps at the slow corner. Ingest and SRAMs are fed from the clock
       center. If the gates cannot sit in the group, ``m_out_tready`` ends on
       flip-flops through a hold mux.
     - sign-off ``clocks`` check (port registers) at SS and FF
   * - C4
     - A side-edge tile clock pin cannot face a channel in all eight columns
       with every tile unrotated: seven channels, so the feed points are off
       center by about 45 um and the H-tree cannot start at the trunk. The
       plan also gave the two rows different heights.
     - medium
     - The tile clock pin sits at the tile's center on M6, fed by vertical
       M7 from the row channel, equal for both rows. Side pins are a
       fallback only, with alternate columns mirrored. One tile height,
       93.42 um.
     - floorplan check (pin position, layer and strap clearance,
       orientation); flat timing per tile instance. In run P8 the global
       router stopped on 1,345 overflow on these feeds, because it copies
       the tile's M6 obstructions onto the highest routing layer, M7. The
       top now routes globally to M8 at no capacity, and P9 routed the
       feeds down M7 onto the pins with no overflow
   * - C5
     - SRAM input hold at FF. The 30 ps minimum lead at SS is made of cell
       delay, so it is about 20 ps at FF. Slack is lead 20 + clock-to-output 25
       + wire d − hold 50 − derate 27 (5% of about 265 ps and 285 ps of
       uncommon path) = d − 32 ps, so an input fed over 5 ps of wire fails by
       about 27 ps. A 50 ps lead (about 33 ps at FF) still leaves d − 19 ps.
       This applies to every timed input of the 12 macros (addr_in 6, wd_in
       256, we_in and ce_in give 3,168, or 6,240 if w_mask_in is driven), so
       the SRAM input delay cells are needed everywhere, not where the lead falls
       short.
     - high
     - Plan one delay cell on every timed SRAM input from the start, sized for
       at least 35 ps at FF with the early derate, and check that SS setup
       into the SRAM still closes with the cell in place. Count these cells
       apart from the hold-repair figure after the tree. They take about 530 cells per
       pin channel, which fits in 15 x 46.8 um.
     - flat timing script at FF (hold on SRAM inputs), cell count after
       placement
   * - C6
     - Hold at a tile input from a distribution lane flop at FF. The two are
       on different branches (distribution spine and row-channel H-tree), so
       only root and trunk are common. Within the 70 ps FF set the capture can
       be 70 ps later than the launch, and the derate adds about 29 ps (5% of
       2 x 290 ps). The data path is about 42 ps (clock-to-output 25, 5 to
       10 ps of wire, about 110 um of M7 for a south tile, tile input mux 10)
       against a 5 ps hold, so slack is about −61 ps. The path is clean only
       if the capture is at most about 8 ps later than the launch. This
       exposure covers 3,056 tile inputs (16 x 191) and 992 tile outputs into
       the merge, which is how the 23,040 buffers arose, and the revision puts no order
       on the branches.
     - high
     - Order the branch targets along the data flow. Aim the distribution
       lanes at the late half of the window and the tile flops at the early
       half, and keep the merge no later than the tiles. Report the hold
       buffer count per branch pair at the clock-tree stage and accept the
       tree at the clock-tree stage only when that count is in the hundreds.
     - hold-buffer count after clock tree, flat timing script at FF (hold per
       branch pair)
   * - C7
     - The port register group mixes the 48 ingest capture gates and
       96 merge gates with the flops those gates clock. An ICG driving one
       word (30 or 32 flops, about 25 fF over 15 um) takes about 35 to 45 ps
       at SS, so its clock pin arrives that much before its own flops. The
       group spread is therefore at least 35 to 45 ps at SS, against the
       15 ps aim and the 44 ps limit. This can trigger the hold-mux fallback,
       which is not needed (the enable path has about +200 ps, see the passed
       cases) and would raise the m_out_tready fan-out from 96 enables to
       about 2,900 mux selects.
     - medium
     - Form the group from sequential sinks only (ingest capture flops,
       s_*_tready flops, output register with m_out_tvalid and m_out_tlast).
       Time the 96 gate enables as ordinary input paths against the gate's
       early clock and drop the fallback. If the sign-off check lists the
       gates as port registers, restate the target as gate clock pin =
       L_port − d_ICG and check that offset per gate. Outcome: the
       "about +200 ps" did not hold on the routed top, where the enables
       missed setup by 94.3 ps at SS (P9: 14 cells from the port across
       the merge band, against a gate clock 140 ps ahead of the port
       registers). P10 takes the hold mux of row R5 with about 480 mux
       selects, not 2,900, because the body entries are written at every
       beat and keep their gates.
     - sign-off clocks check (port group spread per corner), flat timing
       script at SS (m_out_tready to gate enables); sign-off setup of P10
   * - C8
     - The row channel holds only the H-tree and the 8 column buffers, so it
       has no leaf tap. The lockup latch of a south tile chain is placed at
       that tile's scan input, on its north edge at y 148.7, inside the row
       channel. The tile column reset copies (13 to 20) drive pins at y 252.1
       and y 148.7, so the placer can also put them there. The nearest clock
       is the column buffer net at about L − 200 ps (tile pin latency about
       290 ps at SS), far outside [L−30, L+30]. For a copy, hold into the
       tile's reset flop is then about 45 + 30 − 200 = −125 ps at SS.
     - medium
     - Give the 16 lockup latches and the 8 column copies a placement region
       in the distribution band above their column, and run the latch and
       copy outputs on M7 over the north tile. A 5 ns shift cycle and an
       889 ps reset path leave ample room for about 100 um of wire.
     - sign-off clocks check (every latch and flop in the window), flat
       timing script at SS (hold on tile rst_n)
   * - C9
     - Reset with backpressure. Take m_out_tvalid = 1 and m_out_tready = 0 in
       the cycle before E0, so hold = 1 and the head gates are closed at E0.
       If the m_out_tvalid flop sits behind a head gate (word 0's gates
       already clock tlast) whose only forced-open term is the local copy,
       that copy is low only after E1. The gate opens first at E2, so
       m_out_tvalid stays high after E0 and E1, while the interface requires
       it low from E0 to R2. The same holds for any s_*_tready flop behind a
       gate.
     - medium
     - Keep the m_out_tvalid and s_*_tready flops ungated with ports_open in
       their D term, or give their gate ports_open as the forced-open term.
       The path from the rst_n port (400 ps input delay) through ports_open to
       the south band is about 550 ps at SS, so it fits the period.
     - bench run with reset asserted during backpressure (m_out_tvalid high,
       m_out_tready low at E0)
   * - C10
     - Derated spread against the assumed common path. The root buffer and
       the 211 um M7 trunk (default width, double spacing) come to about 60 ps at SS (about 28 ps
       of wire from 4.8 Ω/um, 0.145 fF/um and 12 fF of branch loads, plus the
       buffer), not 100 ps. A south-row tile flop at L+30 = 520 ps and an SRAM
       pin at L−30 = 460 ps then give (460 x 1.05 + 60) − (400 x 0.95 + 60) =
       103 ps derated. With the assumed 100 ps the same pair gives 99 ps, so
       the revision keeps 1 ps of margin. The specification's 100 ps is nominal,
       so this breaks the revision's own check, not the budget.
     - medium
     - Take the common point from CRPR in the flat timing script instead of
       an assumed value, and narrow the SS window to ±27 ps, which gives
       97 ps with a 60 ps common path.
     - flat timing script at SS and FF (derated spread column)
   * - C11
     - SRAM lead against the window. The SRAM pins must be 30 to 50 ps ahead
       of their driving flops and also inside [L−30, L+30]. If the driving
       flops sit at L (the revision gives no offset for them or for the port
       group), a 40 ps lead puts the SRAM pins at L−40, 10 ps outside, and
       50 ps puts them 20 ps outside.
     - medium
     - Aim the SRAM-driving flops at L+20 ± 7 (10 ps from the late end, as
       the specification asks) and the SRAM pins at L−25 ± 5, and print both
       targets in the flat clocks report. This also matches the order asked
       for in C6.
     - sign-off clocks check (SRAM lead per macro at SS and FF)
   * - C12
     - The 30 stage-2 copies share D (rst_n_port) and clock, so opt_merge
       folds them into one flop unless both cells carry keep. A keep on the
       register wire or on the module instance may not reach the flop cell
       once the hierarchy is flattened. One surviving flop would bring back
       the fan-out behind the −293 ps path.
     - low
     - Put keep_hierarchy on cbr_reset_copy (or keep on the flop cell) and
       check the count after synthesis.
     - netlist check after synthesis (30 cbr_reset_copy flops present)
   * - C13
     - Each distribution gate clocks one history half and one ID half of its
       lane, but tiles 2i and 2i+1 both read the whole lane (in_his and
       in_ids are lane j/2). So tile 2i reads bits 59:30 of history lane i
       from flops clocked by the gate of tile 2i+1. If the two gates of a
       column ever have different enables, a tile samples a half that was not
       loaded for its slot.
     - low
     - Drive both gates of a column from the same enable, so that the split
       stays purely physical.
     - equivalence of the distribution before and after the split, bench run
       of a full frame against the model
   * - C14
     - The revision changes facts that the specification and interface fix. These
       are the tile port widths (in_col_a and in_col_b 30, in_his and out_data
       60), the tile clock pin (center on M6, not north edge center), the
       clock budgets (190 ps and 20 ps inside the tile) and the statement that
       every m_out output comes from a register (bits 31:30 are now constant
       and unconstrained at the port).
     - low
     - Restate the sections "Tile ports", "Floorplan" and "Clocking" of the
       specification and "Ports" of the interface with the change, and waive
       the two constant bits per word in the output-delay check.
     - document review against the tile abstract, sign-off unconstrained
       endpoint report
   * - M1
     - Sign-off's mutant 92 (``up_row`` of ``u_tile_7`` stuck at 0) survives
       the bench: no bench frame shows a difference at the ports.
     - low
     - None in the design. A proof shows that the mutant cannot be seen at
       the ports: tile 7 and its mutant read the same writes in every slot
       after reset (k-induction), so they differ only in registers loaded
       during reset, and on ``cbr_top`` none of those reaches
       ``m_out_tdata`` while ``m_out_tvalid`` is high (PDR), with
       ``scan_en`` at 0 and resets of at least 8 cycles.
     - ``make mutant-92-proof``, and ``make mutant-92-proof-broken``, whose
       two weakened benches must be refuted
   * - M2
     - Sign-off's mutant 99 (``~rst_n`` dropped from the enable of
       ``u_tile_15.u_outbuf.u_bottom_gate``) survives the bench: no bench
       frame shows a difference at the ports.
     - low
     - None in the design. A proof shows that the register that the gate
       no longer opens in reset never reaches ``m_out_tdata`` while
       ``m_out_tvalid`` is high.
     - ``make mutant-99-proof``, and ``make mutant-99-proof-broken``, whose
       weakened bench must be refuted
   * - M3
     - Sign-off's mutant 109 (the reset of ``stage0_top_valid`` in
       ``u_tile_1.u_sched`` removed) survives the bench: no bench frame
       shows a difference at the ports.
     - low
     - None in the design. A proof shows that the scheduler and its mutant,
       started in one state, agree on every output in every cycle when
       every reset lasts at least 8 cycles (PDR), because the flop reloads
       the cleared ``row_valid`` at the second reset edge. Power-up reset
       pulses shorter than that, from unknown reset registers in the first
       three cycles, are outside the proof.
     - ``make mutant-109-proof``, and ``make mutant-109-proof-broken``,
       which allows one-cycle resets and must be refuted
