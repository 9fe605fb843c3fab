P4: the top to GDS and its first sign-off run
=============================================

The clock tree of P3 was taken through routing and the final report in
``build/top`` on 14 threads, with the routed tile of T5. Global routing
converged with no overflow, its timing repair skipped. Detailed routing
took 29 minutes and 22.5 GB and ended with no violation (6,478 after the
first iteration). The scripted clock nets first carried their buffers'
names, which Verilog readers refuse, so the final report renames them
(``flow/top/clock_net_names.tcl``), as ``cts.tcl`` now names them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - final report, SS setup
     - -293.1 ps, TNS -94.2 ns
   * - final report, hold violations
     - 1,384
   * - cells, utilization, SLVT
     - 50,371 standard cells, 53.4%, 9.0%
   * - wire length, vias
     - 945,004 um, 409,741
   * - scan shift, 16 chains of 4,167 to 4,309 flops
     - all pass (``make scan-sim``)

Flat clock timing
-----------------

``make flat-clock`` read both final netlists, the top SPEF and the tile
SPEF at each of the 16 instances (67,597 clock pins, every loaded net
annotated):

::

    run                     insertion       skew   lead min   lead max  registers  result
    slow, no derate             882.9      414.8      -70.9      340.3      67597  FAIL
    slow, OCV derate            927.0      435.6      -74.4      357.3      67597  FAIL
    fast, no derate             545.1      241.5      -47.1      198.2      67597  FAIL
    fast, OCV derate            572.3      253.5      -49.5      208.1      67597  FAIL

The latest pins are the ingest's valid flops and the earliest the lockup
latches. The SRAM leads, measured at 30 to 50 ps by the clock script
against estimated parasitics, spread from -71 to 340 ps once extracted.

Sign-off
--------

``signoff run signoff/cbr_top.toml --record`` (on the configuration of
ad9e323, 41 minutes on 10 jobs) passed 20 checks: lock, size, design,
bench, coverage, placement, gatesim, parasitics, corners, power (295.9 mW),
grid, macros, exceptions, constrained, sdc, routing, LVS, DRC, goals and
mutants. It failed:

::

    FAIL  structure    fail unread_input: s_col_tlast, s_his_tlast, s_ids_tlast
    FAIL  crossings    fail unlisted/func: 384 crossings with no [[crossing]] entry: u_tile_0.out_data[63] (asynchronous) to u_merge.m_out_tdata[63] (clk) ...
    FAIL  electrical   fail slew/func/SS: 827 pins over; worst clone_1_u_ingest_ids/u_capture_gate/u_icg/SE 0.5676 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.29311 ns, u_reset/rst_n_core$_DFF_P_/QN to u_merge/entries[2].u_entry_gate/u_icg/ENA; 1668 of 19477 endpoints miss
                       fail hold/func/FF: -0.12013 ns, s_ids_tvalid to u_ingest_ids/beat_valid$_SDFF_PN0_/D; 1528 of 19477 endpoints miss
    FAIL  equiv        fail macros: 16 of 6508 macro inputs differ from the synthesised netlist: u_tile_9/scan_in ...
    FAIL  rtl          fail macros: 16 of 6508 macro inputs differ from the RTL: u_tile_9/scan_in ...
    FAIL  clocks       fail port_skew/func/SS/clk: 0.29586 ns (at most 0.044444); slew/func/TT: 279.53 ps (at most 60), u_tile_5_scan_lockup/CLK
    FAIL  ir           fail drop/VDD: 5.3976 % (at most 2.5), 37.8 mV at u_buffer_history/place18200

The structure and crossings items are the ignored input ``tlast`` ports
and the tiles' constant color bits 31:30, which the configuration now
lists. ``signoff run --only structure,crossings,equiv,rtl`` on the
configuration of 7b87877 passed structure and crossings. The other misses
are in ``signoff/pending``:

- The slew misses come from the repair after global routing, which was
  skipped because its hold repair stalled (P3); that step also repairs slew.
- The setup misses are clock-gate enables and reset fan-out into the output
  merge, and the hold misses input ports into registers clocked up to
  300 ps after the mean arrival (port skew). Both follow from the tree's
  skew.
- Scan stitching puts the top's segment and a lockup latch in front of each
  tile's ``scan_in``, which differs from the RTL in functional mode.
  ``[[inserted]]`` names ports only. Gating each tile's ``scan_in`` with
  ``scan_en`` in the RTL would make both sides 0 in functional mode.
- The drop of 5.4% (limit 2.5%) peaks at a repair buffer at (486.9,
  303.2) um, between the SRAMs and the tile array. Its cause was not
  analysed in this run.

``levels`` failed as well, because the tile's own report (T5) says FAIL
on its pending electrical items.
