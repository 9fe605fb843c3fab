Project checks
==============

Three checks of the project's own stand beside the sign-off runs. Each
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
length. With ``scan_en`` at 0 every ``scan_out`` must stay 0. The tile runs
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
arrival is read at the clock pin of every flip-flop, latch and SRAM. Each
corner runs in its own OpenSTA session, SS with the slow libraries and FF
with the fast ones, and each session times the tree without derate and
with an OCV derate of 0.95 early and 1.05 late.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Definition
   * - insertion
     - latest arrival over all clock pins
   * - skew
     - latest minus earliest arrival over all clock pins, SRAMs included
   * - SRAM lead
     - arrival at a flip-flop that drives an input of the SRAM, minus the
       arrival at the SRAM's clock pin
   * - corner change
     - spread over all clock pins of the SS arrival minus the FF arrival

The four runs are judged against the insertion and skew limits of the
specification's Clocking section, and the SRAM lead against its clock
budget table. The other budgets of that table are printed beside the
measured figures. ``make tile-clock`` judges the tile alone against its own
insertion and skew budgets. ``make flat-clock-broken`` times a copy of the
tile whose clock root buffer is a BUFx2, with limits that the real tile
meets, and succeeds only if that copy misses them. Reports go to
``build/flat_clock``.
