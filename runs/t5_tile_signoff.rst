T5 and T6: the tile to GDS and its first sign-off run
=====================================================

T5 took the tile from synthesis to GDS in ``build/tile`` with the flow of
this record's commit: scan flops swapped at the floorplan and stitched into
one chain of 3,811 flops after global placement
(``flow/common/scan_stitch.tcl``), clock wires estimated on M5 ahead of the
tree (``flow/tile/pre_cts.tcl``), the stock tree builder with BUFx12, the
constraints read again after the tree (``flow/tile/cts.tcl``), and the
clock kept on M5 and M6 in global routing. The run used 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - +66.7 ps setup at SS, 19,691 cells, 48.6% utilization, SLVT 30.9%
   * - clock tree
     - 1,715 hold buffers (1,026 in T4: the scan shift paths are now
       timed), 216.2 to 277.0 ps insertion and 60.9 ps skew at SS
   * - global route
     - no overflow
   * - detailed route
     - no violation after 5 iterations (13,032 at the first), 21 minutes,
       11 GB
   * - final report
     - +1.3 ps setup at SS, TNS 0, no hold violation, 53.4% utilization,
       SLVT 27.7% of 22,532 cells
   * - clock with extracted parasitics
     - 211.0 to 278.8 ps at SS (skew 67.8 ps), 122.0 to 162.1 ps at FF

The T4 miss (row phase into a register-file clock-gate enable) closed here
with 1.3 ps to spare. The tree still misses the tile's clock budget of
190 ps insertion and 20 ps skew.

Sign-off
--------

``signoff run signoff/cbr_tile.toml --record`` passed 25 checks (timing in
both modes at every corner, LVS, DRC, routing, IR drop, power, equivalence,
crossings, gate-level simulation, coverage, mutants) and failed one:

::

    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_regfile/_10633_/A1 0.3204 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out

The first run also failed ``structure`` on the four constant output bits
and eight unread input bits of the color words' unused bits 31:30, which the
configuration now lists with that reason. The three electrical items are in
``signoff/pending``.

Repairs tried
-------------

A routed-database ECO (buffer the output port, upsize the drivers of nets
within 5% of the slew limit, reroute the changed nets) changed one cell and
two nets, but the router then rerouted the whole tile from its guides and
stopped with unvisited pins on hundreds of nets. It is not part of the flow.

T6 reran the tile from synthesis with a buffer on ``scan_out`` in the stitch
script and a 20% slew and capacitance margin in repair. It routed with no
violation, but its final report read -22.5 ps of setup slack (TNS -79.8 ps)
on the same clock-gate enable path, and its tree 190.1 to 284.4 ps (skew
94.3 ps). T5 was kept for sign-off, and the T6 changes were taken out of
the flow.
