P9: the revised top tree routed, and its first sign-off run
===========================================================

P9 took the top from synthesis to GDS on 8 threads (e844e0e), on the views
of the routed tile T12 after its ECO stage, in ``build/top``. Global
routing ran to M8 at no capacity, so that M7 stays open over the tiles
(record P8). It is the first routed top on the revised clock tree and the
tile's center clock pin. The top's ECO stage was not run on it.

Clock-tree stage
----------------

::

    pre_cts.tcl: 130 clock gate copies placed among their flops
    cts.tcl: 22 balancing buffers at the clock center
    cts.tcl: branch arrivals tiles 575.7 merge 580.9 row 582.6 distribution 579.7 upper 573.7 north 568.5, target 571.7
    cts.tcl: branch arrivals at FF tiles 366.5 merge 351.5 row 360.0 distribution 351.7 upper 355.7 north 357.6
    cts.tcl: SRAM inputs before repair: 3168 timed, 200 under hold, worst hold slack -13.5 ps
    [INFO RSZ-0032] Inserted 2023 hold buffers.

With the wires estimated on M5, the branch means lie within 14 ps of each
other at SS and 15 ps at FF. Inside the branches the top's register clocks
spread from 562.6 to 640.3 ps at SS (635 leaf groups, read on the tree
stage's database), so the tree does not meet its 60 ps window at this
stage, and its latest registers exceed the 595 ps insertion target.

Routing
-------

Global routing ended with no overflow and no M8 usage, and the eight
column feeds came down M7 onto the tiles' center pins. The repair after
global routing added 57 buffers for 363 slew misses and 300 hold
buffers, and left setup at -156.3 ps (94 endpoints), most of them
``m_out_tready`` into the merge's clock-gate enables. Detailed routing took
82 minutes and 25.2 GB and went from 10,510 violations after the first
iteration to 6 after the 64th. All six are ``Rect Only`` markers on the
``clk`` net beside the clock port, on M5 and M7, where the port's wire
meets the root buffer's wider non-default wire. They were not repaired.

Sign-off
--------

Sign-off ran on the flow's final database (base variant, 10 jobs), through
a copy of the configuration that points at it, with the bench, coverage,
mutants, gate-level simulation and the DRC deck left out, so the run is
partial. The lines below are its own.

::

    FAIL  equiv        6 of 7 items passed
            fail pending/macros: nothing fails under the pending row cbr_top:equiv:macros: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/macros: nothing fails under the pending row cbr_top:rtl:macros: remove the row
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 174 pins over; worst u_distribution/_4327_/Y 0.4101 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_merge/_11381_/B 0.3272 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.094284 ns (at least 0), m_out_tready to u_merge/words[0].entries[2].u_entry_gate/u_icg/ENA; 73 of 19900 endpoints miss, by 2.887 ns in all
            fail hold/func/FF: -0.029479 ns (at least 0), s_col_tuser to u_ingest_color/beat_user$_DFF_P_/D; 106 of 19900 endpoints miss, by 0.4581 ns in all

Worst setup path at SS (abridged): the input delay counts from a merge
register clocked at 572 ps, and ``m_out_tready`` reaches the gate enable
through 14 cells.

::

    0.9270 v input external delay
    0.9383 v m_out_tready (in)
    ...    (OR2, AO21, four rebuffers, OR4, three buffers, NAND2)
    1.3348 ^ u_merge/words[0].entries[2].u_entry_gate/u_icg/ENA (ICGx2_ASAP7_75t_L)
    1.3205 ^ u_merge/words[0].entries[2].u_entry_gate/u_icg/CLK
   -0.0530   library setup time
   -0.0943   slack (VIOLATED)

Worst hold path at FF: ``s_col_tuser`` counts from a merge register at
324.8 ps, and the ingest flop that takes it is clocked at 385.8 ps.

::

    0.3678 v u_ingest_color/beat_user$_DFF_P_/D
    0.3858 ^ u_ingest_color/beat_user$_DFF_P_/CLK
    0.0035   library hold time
   -0.0295   slack (VIOLATED)

.. list-table:: Against P4 (stock tree)
   :header-rows: 1

   * - Figure
     - P4
     - P9
   * - setup at SS
     - -293 ps, 1,668 endpoints
     - -94.3 ps, 73 endpoints
   * - hold at FF
     - -120 ps
     - -29.5 ps, 106 endpoints
   * - slew pins over at SS
     - 827 (worst 0.568 ns)
     - 174 (worst 0.410 ns)
   * - equivalence and RTL checks
     - 16 tile scan inputs differ
     - pass
   * - hold buffers at the tree stage
     - 23,040
     - 2,023

Tree trial not kept
-------------------

A trial of the tree stage on an earlier placement of the same netlist
(scratch views of the tile's tree stage) let the sizing loop slow the
gate stand-ins of ungated flops down to the HB1 and HB2 delay cells, and
widened the leaf strengths from BUFx3-BUFx10 to BUFx2-BUFx16f. The leaf
groups' spread went from 119 to 115 ps at SS (480.2-599.2 against
486.7-601.9 ps). The spread comes from the gate level: stand-ins with one
to three flops are 60 ps faster from their branch than ICGx5 gates with
16 to 21 flops each. The change was not kept.

The rest of the run:

::

    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed       (293.38 mW)
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row cbr_top:clocks:*: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VDD: nothing fails under the pending row cbr_top:ir:drop/VDD: remove the row
    FAIL  routing      5 of 7 items passed
            fail rules/Rect_Only/M5: 3 in .../routing/violations.txt: clk at 364.806 363.676 um, ...
            fail rules/Rect_Only/M7: 3 in .../routing/violations.txt: clk at 365.128 364.740 um, ...
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL cbr_top (not signed off): 14 passed; failed: equiv, rtl, routing, ir, clocks, goals; open: slack, electrical, levels

The clock check passes: the port registers' spread and the clock pin slew
at TT are within their limits as sign-off times them, through the tiles'
views. IR drop is 1.15% on VDD (8.04 mV at 236.1, 202.6 um) and 1.52% on
VSS, against 5.40% in P4. The equivalence, RTL, clock and IR failures are
only the pending rows that no longer fail, which were removed. The goals
check errs because the bench was left out of this run.

Flat clock timing (``make flat-clock`` with the base netlist and SPEF of
P9 and the tile's T12 views):

::

    corner    insertion     spread    derated port group   lead min   lead max    sinks
    slow          611.9      145.9      189.0      106.9        6.6       67.6    67681
    fast          404.4       91.1      119.0       67.9        5.2       43.0    67681

P4 read 882.9 ps of insertion and 414.8 ps of spread at SS.

Open
----

``m_out_tready`` into the merge's gate enables needs the RTL change of
review row R5 (a hold mux into the output flops) or a buffer tree of its
own, and the tree's leaf spread needs the gate level balanced by load. The
six Rect Only markers at the clock port were not repaired. The top's ECO
stage (6 threads) was started on P9 after this run and stopped in its
setup repair, after about 35 minutes at -106.6 ps over 76 endpoints on
``m_out_tready`` paths:

::

    eco: before, setup at slow worst -93.8 ps, total -2851.2 ps over 72 endpoints
    eco: before, hold at fast worst -28.6 ps over 106 endpoints
    eco: before, 174 slew and 0 capacitance violations
    [ERROR GRT-0013] Net u_merge/net27077 is not present in FastRouteCore structures when trying to merge with net u_merge/net17839

The repair removes and adds buffers on the loaded global routes, and the
router lost one of the nets it merged. The hold and slew repairs, which
come after it in the script, did not run, and the figures above are the
top's latest.
