Project checks
==============

Four checks of the project's own stand beside the sign-off runs. Each
stops with a non-zero exit code when it cannot run, and each has a target
that runs it on a broken input, which must fail.

Reset simulation
----------------

``make reset-x`` simulates the RTL top in Icarus Verilog with four-state
values and no register initialised. It holds ``rst_n`` low for the minimum
of 8 cycles, then sends one small frame with ``m_out_tready`` high. From
R0 on, every cycle, ``s_*_tready``, ``m_out_tvalid``, ``m_out_tlast`` and
``scan_out`` must be 0 or 1, ``m_out_tlast`` must be 0 while
``m_out_tvalid`` is 0, and ``m_out_tdata`` must be known whenever
``m_out_tvalid`` is 1. The output beats are compared with the case, and
``scan_out`` must stay 0. ``make reset-x-broken`` runs the same test on a
copy of the RTL with the reset of the output FIFO count removed.

Scan shift simulation
---------------------

``make scan-sim`` reads the final netlists of both levels, traces each
chain from ``scan_out[k]`` back to ``scan_in[k]`` through buffers,
inverters, the lockup latch and the tile's chain, and takes each chain's
length and polarity from that trace. With ``scan_en`` at 1 it then clocks
a random pattern of the chain's length plus 64 bits through every chain
and compares each ``scan_out`` with its ``scan_in`` delayed by the chain
length. With ``scan_en`` at 0 every ``scan_out`` must stay 0; at the top
the pattern leaves a bit in each chain's last flop that reads 1 at
``scan_out``, and ``scan_out`` is checked as ``scan_en`` falls, before the
next edge, so that a gate that stops gating shows even where the last
flop captures 0 in functional mode (on P10's netlist it does, and the
forced-open gate passed before this check). The final netlists are the
tile's ``eco2`` and the top's ``vt`` variant. The tile runs
in Icarus Verilog (four-state) and the top in Verilator. Cell models come
from the kit's Liberty files. ``make scan-sim-broken`` runs it on netlist
copies with two links swapped, one scan enable tied low and one output
gate forced open.

Flat clock timing
-----------------

``make flat-clock`` times the clock trees of both levels as one design. It
reads the top's and the tile's final netlists, so that every tile instance
is timed down to its own cells and not through the tile's timing view,
then the top's parasitics and, at each of the 16 tile instances, the
tile's. The clock is propagated from the ``clk`` port, and the rising
arrival is read at every sink, which is the clock pin of every flip-flop,
latch and SRAM of the top and of every tile instance. Each corner runs in
its own OpenSTA session, SS with the slow libraries and FF with the fast
ones. The arrivals are nominal, without derate.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Definition
   * - insertion
     - latest arrival over all sinks
   * - spread
     - latest minus earliest arrival over all sinks
   * - derated spread
     - the largest ``c + 1.05 (a - c)`` minus the smallest
       ``c + 0.95 (a - c)`` over all sinks, where ``a`` is the arrival at a
       sink and ``c`` the arrival at the output of the clock center buffer
       (``clk_center``)
   * - port group spread
     - latest minus earliest arrival over the port group, with each clock
       gate counted at its own clock pin
   * - SRAM lead
     - mean arrival at the flip-flops that drive the SRAM's inputs, minus
       the arrival at the SRAM's clock pin
   * - corner change
     - spread over all sinks of the SS arrival minus the FF arrival

The derated spread treats the clock center as the common point of every
pair of sinks. This is conservative for pairs that share more of their
path, such as two flip-flops of one tile. If the top has no ``clk_center``
instance, the derate is counted from the ``clk`` port instead.

The functional inputs are all input ports except ``clk``, ``rst_n``,
``scan_en`` and ``scan_in``. The port group contains every flip-flop or
latch whose D input is reached from a functional input through
combinational logic only, every flip-flop whose output reaches an output
port through combinational logic only, and every clock gate (``ICG*``)
whose ENA input is reached from a functional input. The report gives the
size of the group, its earliest and latest member, and how many of its
flip-flops lie inside tile instances.

.. list-table:: Limits, flat mode
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - insertion
     - at most 595 ps
     - shown
   * - spread
     - at most 60 ps
     - at most 70 ps
   * - derated spread
     - at most 100 ps
     - at most 100 ps
   * - port group spread
     - at most 44 ps
     - at most 44 ps
   * - SRAM lead, every SRAM
     - 30 to 50 ps
     - at least 30 ps

The lead is judged at FF as well, because the SRAM's 50 ps input hold binds
there. The corner change is shown and not judged. For each tile instance
the report also lists the arrival at the first cells behind the tile's
clock pin and the earliest and latest arrival at the tile's flip-flops.

``make tile-clock`` times the tile alone from its own ``clk`` port. At SS
the insertion must be at most 200 ps and the skew at most 30 ps, and the
FF figures are shown. The specification gives these two budgets as
approximate values, and the check takes them as exact limits.

Each corner also times the data paths between registers, with
``scan_en`` held at 0 and no uncertainty or derate, and shows the worst
hold slack (at SS and FF) and the worst setup slack (at SS), each with
its start and end point. In flat mode they are shown separately for
endpoints inside a tile instance and for the rest (the top's registers,
clock gates and SRAMs); in tile mode for the tile alone. The ports carry
no budget here, so paths from or to a port are not timed. The worst paths
are searched among the worst 5,000 endpoints of the corner; a group with
no endpoint among them is shown with the 5,000th slack as a bound. These
figures are shown and not judged. Set against the same figures of ``make
tile-clock``, they show how much the tile's own paths change inside the
top, which sign-off cannot show, because it times the tiles by their
views; they are not sign-off's slacks, which carry its uncertainty and
derate. With ``--hold-to PIN``, a pin inside the tile such as the
endpoint of sign-off's worst hold path of the tile alone, each corner also
shows the worst hold slack into that pin, in the tile alone or in each of
the 16 instances with the worst of them in the summary; a name that
matches no single pin stops the run.

The check stops with exit code 2 when it cannot run: an input file is
missing, a library, netlist or parasitics file cannot be read, the
parasitics give warnings or leave a loaded net unannotated, a line of the
annotation report cannot be parsed, a corner does not finish, or the
design has no ``scan_en`` port. A sink
that the clock does not reach, or reaches inverted, fails the corner. With
``--dev`` you can time a top without parasitics, and the summary then marks
the figures as not counting.

``make flat-clock-broken`` times a copy of the tile whose clock root buffer
(``clkbuf_0_clk``) is a BUFx2, with limits of 290 ps insertion and 70 ps
skew at SS that the real tile meets (258.8 ps and 58.3 ps on T10), and
succeeds only if the copy misses them. On T10 the copy read 314.9 ps and
78.2 ps, so both limits caught it. On the release tile (T15) it read
311.2 ps and 66.3 ps, so there only the insertion limit catches it.

.. list-table:: Reports in ``build/flat_clock/flat``, ``tile`` or ``broken``
   :header-rows: 1

   * - File
     - Content
   * - ``summary.txt``
     - figures of both corners, every check with its limit and result,
       the corner change and the overall result
   * - ``slow.rpt``, ``fast.rpt``
     - arrivals by group, the derated spread, the port group, the tile
       instances, the SRAM leads and the worst register paths of one
       corner
   * - ``slow.log``, ``fast.log``
     - the OpenSTA session of one corner
   * - ``slow_annotation.txt``, ``fast_annotation.txt``
     - the parasitic annotation report

Threshold-voltage share and utilization
---------------------------------------

``flow/common/vt_util.tcl`` counts the logic cells of a database by
threshold voltage and adds up the instance area against the core. Fill and
decap cells take no part; taps, macros and the hardened tiles count in the
area at their full outline. It fails when the SLVT share is over 35% of
the cells (``MAX_SLVT_PCT``) or the utilization over 65% of the core
(``MAX_UTILIZATION_PCT``), or when the database is missing. The flow runs
it after each level's placement; ``make top-vt-util`` runs it on the top's
final database (the ``vt`` variant that sign-off reads).
``make top-vt-util-broken`` runs it on the same database with the SLVT
limit at 5%, and passes only if it fails on that limit: on P10's database
at a848f83 it read "SLVT 4342 of 39579 cells, 11.0% (limit 5.0%)" and
"FAIL, SLVT share over its limit".

