P10: the top with the hold mux on m_out_tready, routed
======================================================

P10 took the top from synthesis to GDS on 8 threads in a work folder of
its own, with the merge's RTL change (4e2d1cf: ``m_out_tready`` selects a
hold mux in front of the output register and ``m_out_tlast``, no gate
enable reads the port, review row R5) and the clock port net routed with
the default rule (acc2f14). It started on the views of tile T12.

Clock-tree stage
----------------

::

    pre_cts.tcl: 112 clock gate copies placed among their flops
    cts.tcl: 22 balancing buffers at the clock center
    cts.tcl: branch arrivals tiles 575.8 merge 580.2 row 583.1 distribution 577.1 upper 574.0 north 568.3, target 571.9
    cts.tcl: branch arrivals at FF tiles 366.6 merge 351.0 row 360.4 distribution 351.1 upper 355.9 north 357.5
    cts.tcl: SRAM inputs before repair: 3168 timed, 268 under hold, worst hold slack -23.2 ps
    cts.tcl: timing repair added 5681 cells

Setup after the stage's repair: -65.9 ps at SS on ``u_merge/m_out_tvalid``
(17 endpoints). The hold repair's last pass reports 37 buffers and
``u_reset/rst_n_port`` left at -55.1 ps; the stage added 5,681 cells in
all (P9: 5,217).

Global and detailed routing
---------------------------

Global routing ended with no overflow. Its repair found 334 slew misses
(45 buffers), 376 setup endpoints and added 140 hold buffers; the stage's
report gives -73.55 ps at SS, ``s_ids_tvalid`` into
``u_ingest_ids/words[15].u_capture_gate`` (P9 at the same point:
-156.3 ps). Detailed routing took 95 minutes (5,915 s) and 24.9 GB and
ended with 0 violations: the clock port net without the trunk's rule left
no Rect Only marker.

The stage guard and the tile's views
------------------------------------

T14 replaced T12 in ``build/tile`` while P10 routed (its LEF is byte for
byte T12's, its Liberty differs). When P10's detailed routing ended, the
stage guard found the tile's Liberty changed under the synthesis stage, as
it should, and removed the stamps of every stage, and the finish step
began synthesis again. It was stopped at placement; the routed database
(``5_route.odb``) was kept, and the finish stage and GDS were run alone
(``do-finish do-gds``) on it, so the GDS holds T14's tile. The synthesized
netlist in the folder (``1_2_yosys.v``) is the second synthesis, with
T14's Liberty, not the one that was placed; sign-off's ``equiv`` compares
the final netlist with it. A rebuild from the committed files repeats none
of this: it runs the tile first.

Final database (flow report, both corners' parasitics)
------------------------------------------------------

::

    worst slack max 1.71
    tns max 0.00
    -17.40 slack (VIOLATED)   hold at FF, u_ingest_ids/beat_data[415] to u_distribution/lanes[5].tiles[0].ids_word[17]/SI
    max slew violation count 156   (worst u_distribution/_3155_/Y, 393.68 ps against 320)

Setup closed at the routed database: the paths that missed by 94.3 ps in
P9 end on flip-flops now.

Sign-off on the final database, before the ECO stage
----------------------------------------------------

``signoff run`` on a copy of the configuration that points at P10's base
final database, with every check but drc, bench, coverage, mutants,
gatesim, goals, faults and record (4 threads, 18 minutes)::

    PASS  equiv, rtl, structure, crossings, placement, macros, grid, power, ir, lvs, corners, parasitics,
          clocks, sdc, constrained, exceptions, levels, size, design, lock
    FAIL  routing      6 of 7 items passed
            fail pending/rules/*: nothing fails under the pending row cbr_top:routing:rules/*: remove the row
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.006091 ns, s_ids_tvalid to u_ingest_ids/words[15].u_capture_gate/u_icg/ENA; 3 of 19882 endpoints miss
            fail hold/func/FF: -0.017566 ns, u_ingest_ids/beat_data[415]$_DFF_P_/QN to u_distribution/lanes[5].tiles[0].ids_word[17]$_DFF_P_/SI; 109 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 156 pins over; worst u_distribution/_3155_/Y 0.3937 ns (at most 0.32)

    clocks port_skew/func/SS/clk pass 0.04138 ns (at most 0.044444), 0 of 2043 port registers over
    clocks slew/func/TT pass 38.278 ps (at most 60)
    ir drop/VDD pass 1.1504 % (at most 2.5), 8.05 mV at u_tile_4 (236.112, 202.589)
    ir drop/VSS pass 1.5233 % (at most 2.5), 10.7 mV at u_buffer_ids/u_bank0_low/u_ram (265.409, 328.368)
    power total pass 295.4 mW on the run test=workload, mode func, corner TT

Routing now has no violation (the Rect Only markers of P9 are gone). The
``m_out_tready`` paths pass; setup misses by 6.1 ps on three
``s_ids_tvalid`` paths into the ingest's capture gate enables, the same
kind of path (a port into a gate whose clock leads the port registers), of
which P9 had none over.

Sign-off's DRC on P9 (``--only drc``, 6 threads, 69 minutes, on 548 of
the die's 2738 windows) found 16 M4.W.3 and 6 M5.W.3 markers at the clock
center (about 364.5, 154.4 um): the trunk rule's double width is an even
multiple of the minimum width, which the kit forbids. 0be85a9 gives the
trunk double spacing at the default width, and detailed routing now takes
a double-width rule off any net that still carries it and redraws it, so
P10's ECO stage removes the rule from its 26 trunk and center nets. The
same run also failed ``gds/cells``, because P9's GDS holds T12's tile and
the library's view is T14's.

Flat clock on P10's base (``make flat-clock`` script with P10's final
netlist and SPEF, and T14)::

    corner    insertion     spread    derated port group   lead min   lead max    sinks
    slow          621.9      164.5      208.1      127.7       10.7       59.2    67681
    fast          411.0      107.6      135.8       75.3        6.2       39.7    67681

Against P9 (611.9 ps, 145.9 ps) the insertion rose 10 ps and the spread
19 ps; T14's own spread is 76.7 ps (T12: 71.2), and the tile's tree alone
exceeds the 60 ps window.

ECO stage
---------

``make top-eco`` on P10's base (10 threads, 0be85a9's detailed-route
hook)::

    eco: before, setup at slow worst 1.7 ps, total 0.0 ps over 0 endpoints
    eco: before, hold at fast worst -17.6 ps over 109 endpoints
    eco: before, 156 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 266 slew violations.   (13 buffers, 41 resized)
    [INFO RSZ-0094] Found 3 endpoints with setup violations.   (2 cells resized, RSZ-0062)
    [INFO RSZ-0032] Inserted 189 hold buffers.
    eco: 648 cells added, 0 removed, 41 resized, 34287 unchanged
    droute.tcl: 25 nets taken off a double-width rule
    eco: no access point on u_merge/words\[1\].entries\[2\].data\[18\]$_DFF_P_/SI, wires of net26506 removed
    eco: no access point on u_merge/words\[12\].entries\[4\].data\[13\]$_DFF_P_/SI, wires of u_merge/_02276_ removed

The repairs ran through (P9's stage stopped in them). Each detailed route
went through a full first pass (1,821 and 1,892 violations after it) and
stopped on DRT-1231 at a merge flop's scan input, on a net the repairs had
not touched; the script removed that net's wires and routed again. The
third attempt was stopped for time after about two and a half hours in
the stage, so P10 has no ``eco`` variant and no sign-off after the ECO.
Not tried: removing every signal wire before the ECO's route and keeping
the guides, so that one route serves.

ECO stage, full route of the signal nets (a4bca23's first half)
----------------------------------------------------------------

``make top-eco TOP_CORES=12`` on P10's base, with the detailed-route hook
removing every signal wire first (39,060 nets) and setup repaired to
15 ps. The route came out clean in 56 minutes of the stage (24.5 GB)::

    droute.tcl: wires of 39060 signal nets removed, routed again from their global routes
    [INFO DRT-0199]   Number of violations = 11291.   (first pass, 22.5 minutes)
    [INFO DRT-0199]   Number of violations = 0.       (fifth pass)
    eco: figure                         before      after
    eco: setup WNS slow (ps)               1.7      -34.3
    eco: setup TNS slow (ps)               0.0    -2822.4
    eco: hold WNS slow (ps)               -5.0        2.2
    eco: hold WNS fast (ps)              -17.6      -10.5
    eco: slew violations                   156        109

Read on the ECO's own extraction (an OpenROAD timing session on
``6_1_fill.odb`` and ``6_eco.spef``):

- Setup, 137 endpoints: 132 start at ``m_out_tready``, 4 at
  ``s_ids_tvalid``, 1 at ``rst_n``. The hold repair had put a BUFx2
  (``u_merge/hold27336``, 38 ps at SS) on the buffered trunk of
  ``m_out_tready`` ahead of its fan-out to the merge registers; the hold
  slack through it at FF is +38.8 ps, so it was not needed. The repair
  weighs setup on estimated wires for the nets it changes: in a separate
  session on the base, ``repair_design`` alone moved the reported worst
  setup from +1.7 to -13.9 ps and ``repair_timing -setup`` to -55.9 ps,
  with only two cells resized and none on the path, because the touched
  nets' extracted values were replaced by estimates.
- Hold at FF, 174 endpoints, 169 of them SRAM data inputs (``wd_in``):
  repaired to 10 ps on estimated wires, they read down to -10.5 ps after
  the route. The clock arrivals at the ingest registers and SRAMs moved
  by under 6 ps against the base, so the shortfall is the estimate of the
  new buffers' wires.
- Slew: 109 pins, mostly ``u_distribution`` INVx2 cells that drive one
  history or ID input of two tiles (361 ps worst against 320), repaired
  to 5% under the limit before the route.

Fixes in a4bca23 for the next attempt, each at its cause:
``flow/top/eco_edit.tcl`` marks the nets from ``m_out_tready``,
``s_*_tvalid`` and ``rst_n`` through their buffers and inverters
dont_touch, so hold buffers go on single endpoints' branches; it copies
each buffer that drives more than four capture-gate enables and moves the
far half of its enables to the copy (the ID stream's far gates read
100 ps of enable slew, where the ICGx5 setup at SS is 57 ps against about
41 ps at 30 ps); the top's ECO repairs hold to 25 ps and slew to 20%
under the limit. The edit's new nets and the nets whose pins it changed
are kept from ``repair_design`` too: its buffering reads global routes,
which hold none for them until the incremental route, and the first launch
stopped on signal 11 in ``getPinGridPositions``.

Second full ECO (a4bca23)
-------------------------

``make top-eco TOP_CORES=12``. The first launch stopped on signal 11 in
``repair_design`` (``grt::GlobalRouter::getPinGridPositions``) on a net
that the edit had created; a4bca23 keeps the edit's nets from the repairs.
The second launch::

    eco_edit.tcl: u_ingest_ids/rebuffer21141 (BUFx12f_ASAP7_75t_SL) drove 8 enables; 4 of them, centroid (674.1, 357.3) um, now on enable_split_4 fed from u_ingest_ids/net17358
    eco_edit.tcl: 5 enable drivers copied, 46 handshake and reset trunk nets kept from hold buffers
    repair_design -slew_margin 20 -cap_margin 5     (339 resized, 184 buffers)
    [INFO RSZ-0046] Found 6263 endpoints with hold violations.   (hold margin 25 ps, 1,066 s)
    eco: 6231 cells added, 0 removed, 339 resized, 33989 unchanged
    [INFO DRT-0199]   Number of violations = 0.
    Error: eco.tcl, 324 eco: design has unrouted nets

The detailed route ended clean, but the script's check found unrouted
nets, and the stage wrote no database. The nets that this run marked
dont_touch were still marked through the incremental global route and the
detailed route; which nets were unrouted was not printed. 1b8daaf releases
the edit's nets in the global-route hook, after the repairs and before the
incremental route, and the detailed-route hook releases any net still
marked. The hold repair at 25 ps added about 6,000 hold buffers (the
table's buffer column restarts; 6,231 cells added in all, 184 of them for
slew and 5 by the edit), against 189 at 10 ps.

Third full ECO (1b8daaf)
------------------------

``make top-eco TOP_CORES=14``, the same repairs as the second (6,231
cells added, 339 resized), with the edit's 61 nets released before the
incremental global route::

    groute.tcl: 61 nets released from dont_touch after the ECO's repairs
    eco: 12443 nets changed, 10 wires removed
    droute.tcl: 0 dont_touch nets released, wires of 33550 signal nets removed, routed again from their global routes
    [INFO DRT-0199]   Number of violations = 0.
    Error: eco.tcl, 324 eco: design has unrouted nets

It ended as the second did, so the dont_touch marks are not the cause.
What differs from the first full ECO, whose check passed, is the edit (5
new buffers and nets, 10 nets whose pins it changed) and the hold repair
at 25 ps (about 6,000 buffers against 189). The stage writes no database
on this error and does not name the nets, so the cause was not found in
this session. Next: write the database and list the nets without wires
when the check fails (in a hook, or in eco.tcl, which the tile's ECO stamp
also hashes), then route only those nets again; and repair hold at 25 ps
on the SRAM data inputs alone, where the 10 ps repair fell short, instead
of on every endpoint.

The stage took 96 minutes (hold repair 18, detailed route 55). P10 still
has no ``eco`` variant; the sign-off figures of the top remain those of
P10's base.
