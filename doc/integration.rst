Cappadocia-CBR integration
==========================

You place ``cbr_top`` in the chip as one hard macro on ASAP7. It is a
rectangle of 730.378 by 365.189 um with one clock, ``clk``, at 1.125 GHz
(period 0.888889 ns) and a synchronous, active-low reset. Inside it are 12
``fakeram7_64x256`` SRAMs and 16 instances of the hardened tile
``cbr_tile``, which you never connect yourself. Data enters on the north
edge and leaves on the south edge. Supply comes from bumps that land on the
block's own M9 straps.

The transfers at the ports, their order and the behavior around reset are
described in the Cappadocia-CBR interface.

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value (um)
   * - die
     - 0, 0 to 730.378, 365.189
   * - core
     - 4.32, 2.16 to 726.03, 362.88

Every signal pin is a rectangle as wide as its layer's wire and 0.5 um
deep, on the die edge, on a track of its layer. Pins alternate between M5
and M7 where the table says both.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``clk``
     - north
     - M7
     - center at x = 365.136, in the channel between tile columns 3 and 4
   * - ``s_col_*``, ``s_his_*``, ``s_ids_*`` controls, the three
       ``tready`` outputs and ``rst_n``
     - north
     - M5
     - spread between x = 360.6 and 364.8, left of ``clk``
   * - ``scan_en``, ``scan_in[15:0]``
     - north
     - M5
     - spread between x = 365.4 and 369.6, right of ``clk``
   * - ``s_col_tdata``, ``s_his_tdata``, ``s_ids_tdata``
     - north
     - M5 and M7
     - each half word (bits 255:0 and 511:256) over the SRAM pair that
       stores it
   * - ``m_out_tdata``, ``scan_out[15:0]``
     - south
     - M5 and M7
     - bits 64i+63 to 64i and ``scan_out[2i+1:2i]`` under tile column i
   * - ``m_out_tvalid``, ``m_out_tlast``, ``m_out_tready``
     - south
     - M5
     - spread between x = 360.6 and 369.6, in the channel between tile
       columns 3 and 4

The north edge holds 1,565 pins (796 on M5, 769 on M7) and the south edge
531 (267 on M5, 264 on M7). The west and east edges hold none. Because the
stream pins sit over the SRAMs that buffer them, keep the source of each
stream's lanes above the matching stretch of the north edge, and the
receiver of lane i below tile column i.

Metal layers
------------

The block uses every routing layer over its whole outline, so you must
route the chip's signals around it. Only the bump layer above M9 crosses
it. The abstract covers each layer from M1 to M9 with one obstruction over
the whole outline.

.. list-table:: Layer use inside the block
   :header-rows: 1

   * - Layer
     - Signals
     - Supply
   * - M1, M2
     - top and tiles
     - followpin rails on every row
   * - M3, M4
     - top and tiles
     - SRAM rails on M4, inside the macros
   * - M5
     - top and tiles, pins
     - straps 0.12 um wide every 5.4 um, and the SRAM grids
   * - M6
     - top and tiles
     - straps 0.288 um wide every 5.4 um, and the tiles' supply pins
   * - M7
     - top only, pins
     - straps 0.544 um wide every 10.8 um, kept 3 um from the tiles'
       clock feeds
   * - M8
     - none
     - mesh of 1.6 um VDD and VSS straps, one pair every 10 um
   * - M9
     - none
     - mesh of 1.6 um VDD and VSS straps, one pair every 10 um, where the
       bumps land

Supply
------

The block has one supply, VDD and VSS, with no power domain of its own.
You feed it through two bump arrays that land on its M9 straps. Each array
has a 50 um pitch, and the VSS array is offset from the VDD array by 25 um
in both directions. Each bump lands on the nearest M9 strap of its rail.
The points below are the landing points in the block's coordinates, and
sign-off feeds the grid at three points 6 um apart along each bump.

.. list-table:: Bump arrays
   :header-rows: 1

   * - Rail
     - Bumps
     - x (um)
     - y (um)
   * - VDD
     - 105 (15 by 7)
     - 11.32 to 711.32
     - 32.62 to 332.62
   * - VSS
     - 84 (14 by 6)
     - 36.32 to 686.32
     - 57.62 to 307.62

The top's grid has no supply pins, so the abstract carries no VDD or VSS
pin. Connect the supply through the bumps above, and place the chip's bump
array so that it meets these points.

The static IR-drop limit is 3% from the bump landing points to every cell,
and the block uses all of it. The two levels' drops add, so the limit is
shared out as below (Cappadocia-CBR specification, section "Power grid").
Nothing of the 3% is left to the chip, so you must deliver the nominal VDD
at the bump landing points. The drop in the package, the bumps and any
redistribution layer needs a budget of its own, outside the block's.

.. list-table:: IR-drop shares
   :header-rows: 1

   * - Part
     - Share
     - Measured
     - Run
   * - top-level grid of ``cbr_top``
     - 2.5%
     - 1.24% on VDD (8.65 mV), 1.83% on VSS
     - P16 sign-off at 6242d01 (P14 in release 1.1: 1.15% and 1.53%)
   * - grid inside each ``cbr_tile``
     - 0.5%
     - 0.28%
     - T18 sign-off at 6242d01 (T17 and T14 the same)
   * - chip, up to the bump landing points
     - none
     -
     -

Clock
-----

``clk`` is a single M7 pin at the center of the north edge. The constraints
assume a ``BUFx8_ASAP7_75t_L`` driving it. A root buffer at the port feeds
a trunk down the channel between tile columns 3 and 4 to the clock center,
from which the tile, register and SRAM branches start (Cappadocia-CBR
specification, section "Clock structure"). Count the block's insertion
from the ``clk`` pin.

The figures below are read by the flat-clock script (``make flat-clock``
reads the tile's ``eco2`` and the top's ``vt`` variant), with both levels
flat, extracted parasitics and no derate, on run P16's database after its
threshold-voltage stage, with the signed-off tile T18 (``make
flat-clock`` at 6242d01). They miss the
architecture's clock budgets, which are the project's own aims; the
block's sign-off passes. The port-register figure here is the flat
script's spread over the port registers and the gates that ports enable.
Sign-off's own clock check holds every port register within 5% of the
period (44.4 ps) of the mean arrival over all of the top's registers,
midway between early and late; it reads 31.4 ps at SS, 29.1 ps at TT and
27.9 ps at FF on this database (P16 sign-off at 6242d01).

.. list-table:: Clock figures
   :header-rows: 1

   * - Figure
     - Budget
     - Measured
     - Run
   * - insertion to the latest sink of both levels, SS
     - 595 ps
     - 616.4 ps
     - P16
   * - insertion to the latest sink of both levels, FF
     - none
     - 403.1 ps
     - P16
   * - spread over every sink of both levels, SS
     - 60 ps (100 ps with the derate)
     - 146.0 ps (190.4 ps with the derate)
     - P16
   * - spread over every sink of both levels, FF
     - 70 ps (100 ps with the derate)
     - 109.4 ps (137.2 ps with the derate)
     - P16
   * - spread over the port registers, every corner
     - 44 ps
     - 114.2 ps at SS, 64.5 ps at FF
     - P16

The timing views carry the block's insertion in their arcs, because they
are written with a propagated clock and no source latency. A chip-level
timing run that uses them therefore adds no latency of its own for the
block. For clock tree synthesis, treat ``clk`` as one sink whose insertion
is the figure above.

Port budgets
------------

Every port is synchronous to the rising edge of ``clk``. The budgets, the
drivers and loads assumed at the ports, and the ports that do not start or
end at a register are in the Cappadocia-CBR interface, section "Ports".

Note that the budgets count from the mean clock arrival at the block's own
registers, not from the ``clk`` pin. The constraints take that point from
the routed clock tree (``at_mean_arrival``). A register in the chip that
launches into the block must therefore be clocked in step with the block's
registers, which sit one insertion delay behind the ``clk`` pin.

Reset
-----

``rst_n`` is synchronous and active low, and the block has no asynchronous
reset. You must release it synchronously to ``clk``, so synchronize it in
the chip if its source is asynchronous. Hold it low for at least 8 cycles
of ``clk``, which covers the reset pipeline of two stages at the top and
one in each tile, with margin.

During reset no stream port transfers a beat, and ``scan_out`` stays 0
while ``scan_en`` is 0. Reset does not clear the SRAMs, which are never
read before they are written. The behavior of each port around reset, edge
by edge, is in the Cappadocia-CBR interface, section "Reset".

Scan
----

The block holds 16 scan chains. Chain k runs from ``scan_in[k]`` through
about one sixteenth of the top's flip-flops, a lockup latch and the chain of
tile k to ``scan_out[k]``. In the signed-off build (P16 with the tile of
T18) the chains hold 4,256 to 4,438 flip-flops each (3,811 of them in the
tile), and every chain shifts in ``make scan-sim`` at 6242d01. Every clock
gate is open while ``scan_en`` is 1, and ``scan_out`` is 0 while it is 0
(Cappadocia-CBR interface, section "Scan").

.. list-table:: Scan ports and modes
   :header-rows: 1

   * - Item
     - Value
   * - ``scan_en``, ``scan_in[15:0]``
     - north edge, M5, right of ``clk``
   * - ``scan_out[15:0]``
     - south edge, ``scan_out[2i+1:2i]`` under tile column i
   * - shift clock
     - 200 MHz (period 5.0 ns)
   * - budget outside the block in shift, every port
     - 40% of the period (2.0 ns)
   * - capture
     - one clock with ``scan_en`` at 0, at the shift period or the
       functional one

The shift mode times every path from ``scan_en`` (to the scan flip-flops,
the tiles and the test enables of the clock gates) against the same 2.0 ns
budget as every other port, for shift and capture cycles alike. The
functional mode holds ``scan_en`` at 0 and times nothing from it, so change
``scan_en`` only at the shift period, within 2.0 ns of the clock edge. The
tile meets this budget, and so does the top (run P16, sign-off at
6242d01), at SS with 1.709 ns to spare into the scan enables and 0.166 ns
into ``scan_out``.

Power
-----

Power is given on the sustained workload of the bench (``test=workload``,
steady input and output), in the functional mode at the typical corner.
The activity comes from a simulation without cell delays, so glitch power
is left out.

.. list-table:: Power on the sustained workload
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - ``cbr_top`` with its tiles and SRAMs
     - 302.4 mW, an estimate
     - P16 sign-off at 6242d01 (P14 in release 1.1: 296.6 mW)
   * - one ``cbr_tile`` instance
     - 11.31 mW
     - T18 sign-off at 6242d01 (T17 the same, T14: 11.30 mW)

The top's figure counts each tile with the power of the tile's own run.
The SRAM model has no power data of its own, so each SRAM is counted at
3 mW, which makes the top's figure an estimate.

Views
-----

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/tile`` and ``build/handoff/top``. Each
folder has a ``MANIFEST.txt`` that names every file with its corner or
mode, the commit (with ``dirty`` when the tree had changes) and the run,
which you set with ``HANDOFF_RUN``. The script reads every LEF and Liberty
view back in a fresh OpenROAD session and stops with an error when a file
is missing, empty or unreadable. ``make handoff-broken`` shows that check
failing on a truncated Liberty.

The last build of the views (``make handoff HANDOFF_RUN="P16, T18"`` at
30ce832, whose flow is that of 6242d01) wrote every file in the tables
below for both levels, and its read-back passed; the builds at 1ff0ee1
(P14, T17), 9088294 (P13, T15) and b6e85df (P12, T14) did the same.

.. list-table:: Views of ``cbr_top``
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``cbr_top.gds``
     - layout, with the tile layout in each instance
     -
   * - ``cbr_top.lef``
     - abstract, estimate
     -
   * - ``cbr_top_slow.lib``, ``cbr_top_typ.lib``, ``cbr_top_fast.lib``
     - timing model, estimate
     - SS, TT, FF
   * - ``cbr_top.v``
     - final netlist
     -
   * - ``cbr_top_slow.spef``, ``cbr_top_typ.spef``, ``cbr_top_fast.spef``
     - parasitics, one extraction
     - SS, TT, FF
   * - ``cbr_top_func.sdc``, ``cbr_top_shift.sdc``
     - constraints as sign-off reads them
     - func, shift
   * - ``model/cbr_model.py``, ``model/schedule.py``
     - bit-exact reference model and the tile's rotation schedule
     -

Each timing model is written in its own session with one corner's
libraries, from the functional constraints without the driving cell on
``clk``. The SRAM has a typical view only, which is used at every corner,
and each tile is read through its own Liberty view of the same corner. This
makes every ``cbr_top`` Liberty an estimate. The abstract is an estimate
for the same reason, because the tile interiors come from the tile's
abstract. The SRAM cells in the GDS are empty, because the SRAM model has
no layout.

The flow extracts once, with the platform's single rule set, so the three
SPEF files are copies of one extraction under each corner's name. Both SDC
files source ``/opt/signoff/sdc.tcl``, which the sign-off tool installs and
which defines ``at_mean_arrival``. You need that file, or a procedure of
the same name, to read them in your own timing tool. Sign-off sets
``SIGNOFF_MODE``, which holds ``scan_en`` at 0 in the functional mode.

The tile's folder holds the same set for ``cbr_tile``, with its two modes.
For a flat timing run, read ``cbr_top.v`` and ``cbr_tile.v``, link
``cbr_top``, read the top's SPEF, and read the tile's SPEF once for each
instance with ``-path u_tile_N``.

Open items
----------

The figures in these notes are those of the current RTL, whose strip
buffers take and give a row in every cycle and whose shift mode times
``scan_en``: the tile T18 and the top P16, each with ``SIGNOFF PASS``
(``signoff run --release`` at 6242d01). ``signoff/pending`` holds no row
for a sign-off check. Release 1.1 (commit 1ff0ee1), on the RTL before,
passed sign-off at both levels: ``make signoff`` gave ``SIGNOFF PASS`` for
the top (P14) and the tile (T17), and ``signoff run --release`` passed on
the same databases. Release 1.1 differs from release 1.0
(commit 9088294) by the tile's second ECO round, which adds 11 hold
buffers inside the tile and lifts its hold at FF from +4.25 to +10.4 ps;
the tile's abstract is the same file, and its timing views move by a
fraction of a picosecond in most arcs. The project overview
(Cappadocia-CBR, section "Release 1.1") says how the release was built,
and its section "Open items" gives the work that remains. These items
bear on the integration:

- The clock figures above miss the insertion, spread and SRAM-lead
  budgets of the architecture; sign-off's port-register check passes.
- The top-level IR drop is 1.24% on VDD (8.65 mV), 1.83% on VSS against its 2.5% share (P16 sign-off).
- The abstract has no supply pins, so a chip-level grid tool cannot see
  where the block takes its supply.
- The SPEF is one extraction for every corner, and the SRAM has a typical
  timing view only.
