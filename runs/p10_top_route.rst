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

Fourth full ECO (a049065)
-------------------------

Cause of the unrouted nets. A session on P10's base (the ECO's steps
without the repairs: the edit, the incremental global route around
legalization) counted the nets of two or more pins that hold no global
route: 0 on the base, 5 after the edit (its new nets), and 2 after the
ECO's incremental route (``enable_split_1_net`` and
``enable_split_3_net``). The global router learns of changes only inside
an incremental session, and the edit ran outside one; the detailed router
draws no net without a global route, so the check after it failed.
a049065 runs the split inside an incremental global route of its own
(the same session then counted 0), and ``flow/top/droute.tcl`` now stops
before the detailed route and names every such net (seen to fail on a
session that added a buffer and net outside any route session:
``droute.tcl: 1 nets have no global route: probe_net``). It also repairs
hold to 12 ps and gives the 12 SRAM clock pins 15 ps more hold
uncertainty for the repairs only (a session on the base read the worst
SRAM hold slack at FF move from -10.1 to -25.1 ps with it, setup
unchanged, and back after ``unset_clock_uncertainty``).

``make top-eco TOP_CORES=12``, 61 minutes in the stage, 24.3 GB::

    eco_edit.tcl: u_ingest_ids/rebuffer21141 (BUFx12f_ASAP7_75t_SL) drove 8 enables; 4 of them, centroid (674.1, 357.3) um, now on enable_split_4 fed from u_ingest_ids/net17358
    eco_edit.tcl: hold uncertainty at the 12 SRAM clock pins 23 ps for the repairs (the SDC's 8 plus 15)
    [INFO RSZ-0046] Found 1802 endpoints with hold violations.
    eco: 2425 cells added, 0 removed, 339 resized, 33989 unchanged
    droute.tcl: every signal net of two or more pins has a global route
    [INFO DRT-0199]   Number of violations = 0.      (eighth pass)
    eco: detailed route left 0 violations
    eco: setup WNS slow (ps)               1.7      -30.6
    eco: hold WNS fast (ps)              -17.6       -7.8
    eco: slew violations                   156          4

The stage wrote its database, GDS and reports for the first time on P10.
Sign-off on it (every check but drc, bench, coverage, mutants, gatesim,
goals, faults and record; 6 threads, 24 minutes;
``build/signoff/cbr_top_p10eco4``)::

    PASS  lock, size, structure, design, equiv, crossings, placement, parasitics, corners, grid,
          power, rtl, macros, lvs, exceptions, constrained, sdc, ir, routing, levels
    OPEN  electrical   fail slew/func/SS: 4 pins over; worst place19362/Y 0.3286 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.019901 ns, s_ids_tvalid to u_ingest_ids/words[15].u_capture_gate/u_icg/ENA; 5 endpoints
                       fail hold/func/FF: -0.007774 ns, u_merge/words[9].head[27]$_DFF_PN_/QN to u_tile_9_scan_lockup/D; 5 endpoints
    FAIL  clocks       fail port_skew/func/SS/clk: 0.047166 ns (at most 0.044444), u_ingest_ids/beat_data[506]$_DFF_P_/CLK at 0.4852, mean 0.5323; 32 of 2043 port registers over
    power total 295.83 mW; routing passes with no pending row

Against the base: hold at FF from -17.6 ps on 109 endpoints to -7.8 ps on
5 (one SRAM input at -1.8 ps, a lockup latch and three distribution scan
inputs), slew from 156 pins to 4 (328.6 ps worst), and routing passes.
Three things got worse:

- Setup into the far ID capture gates, -6.1 to -19.9 ps. The split put
  the copy at the far half's centroid (x 674 um) on the input net of the
  buffer that it copies, which a BUFx16f drives from x 490 um: the flow's
  extraction reads 75.6 ps of wire delay and 228 ps of slew at the copy's
  input. The repairs saw none of it: a session on the base with the edit
  showed the input net keeping the base's extracted parasitics, with no
  wire to the copy's pin (0.0 ps to ``enable_split_4/A``), and the copy's
  new net with none (slack +98.0 ps on the same path). Per-net estimation
  (``est::estimate_parasitic_net``) ended on signal 11 in that session.
- The port-register clock skew at SS, 41.4 to 47.2 ps (limit 44.4). The
  ECO's detailed route draws every net again, and P10's base still
  carries the double-width trunk rule on 25 clock nets (its pre-CTS
  script predates 0be85a9); ``droute.tcl`` takes the rule off, as it must
  for the kit's width rule, so the trunk and band delay nets are drawn at
  the default width, and the earliest port register
  (``u_ingest_ids/beat_data[506]``) moved from 41.4 to 47.1 ps ahead of
  the group's mean. The tree was balanced with the wide trunk; a base
  built with the current pre-CTS script balances at the default width.
- Hold on five endpoints repaired to 12 ps read down to -7.8 ps at FF.

Fixes in cc8a638 for the fifth run: the copy sits beside the buffer that
it copies, so the input net keeps its length; hold is repaired to 20 ps
and the SRAM inputs to 30 ps; slew to 30% under the limit. The clock skew
is not addressed by the ECO.

Fifth full ECO (cc8a638)
------------------------

``make top-eco TOP_CORES=12``, 67 minutes in the stage (hold repair 20,
detailed route about 40), 24.2 GB::

    eco_edit.tcl: u_ingest_ids/rebuffer21141 (BUFx12f_ASAP7_75t_SL) drove 8 enables; 4 of them, centroid (674.1, 357.3) um, now on enable_split_4 beside it, fed from u_ingest_ids/net17358
    eco_edit.tcl: hold uncertainty at the 12 SRAM clock pins 18 ps for the repairs (the SDC's 8 plus 10)
    repair_design -slew_margin 30 -cap_margin 5     (621 resized, 281 buffers)
    [INFO RSZ-0046] Found 5124 endpoints with hold violations.   (hold margin 20 ps, 1,191 s)
    eco: 5251 cells added, 0 removed, 621 resized, 33707 unchanged
    droute.tcl: every signal net of two or more pins has a global route
    eco: detailed route left 0 violations
    eco: setup WNS slow (ps)               1.7       -5.8
    eco: hold WNS slow (ps)               -5.0       13.6
    eco: hold WNS fast (ps)              -17.6       -1.5
    eco: slew violations                   156          0

About 4,965 of the added cells are hold buffers (5,251 less 281 for slew
and the edit's 5). In the flow's extraction two setup endpoints miss, the
far ID capture gates again (-5.8 ps: the copy's ENA slew is 68.4 ps against
100 ps in the base, but the gate's setup is 51.1 ps and its wire 21.5 ps),
and one hold endpoint, the lockup latch of tile 15 (-1.5 ps at FF).

Sign-off of the fifth ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cbr_top.toml -j 12 --record --out
build/signoff/cbr_top`` at cc8a638, every check, 42 minutes (DRC last)::

    PASS  lock, size, structure, crossings, coverage, bench, design, equiv, placement, rtl,
          gatesim (22 items), parasitics, corners, grid, power, macros, mutants, exceptions,
          constrained, sdc, lvs, ir, routing, drc (258 rules), levels, goals
    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row cbr_top:electrical:slew/*: remove the row
    OPEN  slack        fail hold/func/FF: -0.001482 ns, u_merge/words[15].head[28]$_DFFE_PN_/QN to u_tile_15_scan_lockup/D; 1 of 19882 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/clk: 0.045994 ns (at most 0.044444), u_ingest_ids/beat_data[506]$_DFF_P_/CLK at 0.4859, mean 0.5319; 28 of 2043 port registers over
    figures: setup_slack_ns=0.004639 hold_slack_ns=-0.001482 power_mw=296.62 cell_area_um2=5433.1
    ir drop/VDD pass 1.1509 % (at most 2.5), 8.06 mV at u_tile_4 (236.112, 202.589)
    ir drop/VSS pass 1.5334 % (at most 2.5), 10.7 mV at clk_register_leaf_318 (265.68, 360.72)

Setup passes at sign-off (+4.6 ps at SS), where the flow's extraction
reads -5.8 ps on the same far ID gate. Slew passes; the pending slew row is
removed. The two misses go to signoff/pending:

- Hold, -1.5 ps at FF, one scan lockup latch input. A session on this
  database read the path at +8.6 ps at FF with the launching flop
  ``u_merge/words[15].head[28]`` swapped from SDFHx1_ASAP7_75t_L to
  SDFHx1_ASAP7_75t_R, whose layout is the same, and the setup from it at
  +275.9 ps at SS (SDFHx2 instead read -2.6 ps). The swap needs a scripted
  stage after the ECO and a sign-off run; not done in this session.
- Port skew at SS, 46.0 ps against 44.4 (41.4 ps on the base, 47.2 ps after
  the fourth ECO): the base's trunk nets lose the double-width rule and are
  redrawn at the default width (see the fourth ECO above).

With the new pending file, ``signoff run signoff/cbr_top.toml -j 8 --only
clocks,electrical,slack --out build/signoff/cbr_top_pending`` on the same
database read electrical PASS and slack and clocks OPEN under their rows.

The flat clock script on this database with T14 (``flat_clock.sh --out
build/flat_clock/p10eco5``): 619.0 ps insertion and 164.3 ps spread at SS
(207.9 ps derated), 406.5 ps and 108.1 ps at FF, port group 123.5 ps,
SRAM leads -9.1 to 59.4 ps at SS; every limit missed, as on the base.
The top's hand-off views were built from this database and read back (13
files). Pictures: ``doc/images/cbr_top_final.png``,
``doc/images/cbr_top_clock.png`` and ``doc/images/cbr_top_ir.png`` are of
this database and run.

Threshold-voltage stage
~~~~~~~~~~~~~~~~~~~~~~~

Both misses of the fifth ECO can be closed without moving a wire: the 28
early port registers hang on two leaf clock buffers, and the hold path
starts at a flop whose regular-Vt twin has the same layout. The new stage
``make top-vt`` (``flow/top/vt_eco.tcl``) runs on the ECO's database with
the ECO's own extraction and writes the ``vt`` variant, which the top's
sign-off, pictures, flat clock and views now read. It reads each
register's clock latency at each corner midway between early and late,
and the mean over all registers, with the clock arrival helper that the
SDC loads (``/opt/signoff/sdc.tcl``, the figures of ``at_mean_arrival``).
On this database it read the earliest port register at -46.0 ps at SS,
the figure that sign-off had read, so the flow's measure and sign-off's
agree here. Port registers further than the window (5% of the period,
44.4 ps) less 6 ps from the mean get their leaf buffer one threshold step
slower (early) or faster (late); a round that leaves the group no better,
or setup below its figure before and below 10 ps, is undone. Then every
endpoint under 5 ps of hold gets the cells of its worst path, launching
register first, one step slower, each kept only where the endpoint
improves, setup through the cell stays at 10 ps or more and no slew or
capacitance limit is broken.

``make top-vt TOP_CORES=4`` on the fifth ECO (76 s for the swaps, then the
flow's final report and GDS, about 15 minutes)::

    vt_eco: before, setup -5.8 ps at slow, hold 13.6 ps at slow, hold -1.5 ps at fast, 0 slew and 0 capacitance violations
    vt_eco: 2082 port register clock pins, 48 of them with no register arrival
    vt_eco: port registers before, worst -46.0 ps from the mean (u_ingest_ids/beat_data[506]$_DFF_P_/CLK at slow)
    vt_eco: round 1 swapped 15 leaf clock buffers, worst now -39.4 ps (u_ingest_ids/beat_data[506]$_DFF_P_/CLK at slow)
    vt_eco: clk_register_leaf_306 (BUFx10_ASAP7_75t_R) has no slower twin, left alone
    vt_eco: clk_register_leaf_307 (BUFx10_ASAP7_75t_R) has no slower twin, left alone
    vt_eco: 4 endpoints under 5 ps of hold
    vt_eco: 4 cells swapped for hold, 0 endpoints still under 5 ps
    vt_eco: after, setup -5.8 ps at slow, hold 13.6 ps at slow, hold 5.2 ps at fast, 0 slew and 0 capacitance violations

The 48 pins without a register arrival are clock gates whose enable comes
from a port; the helper counts registers only. The 15 leaves are the
ingest capture leaves (BUFx10_ASAP7_75t_L to _R); the four hold swaps are
SDFHx1_ASAP7_75t_L to _R at ``u_merge/words[15].head[28]`` (-1.5 to
+8.6 ps into ``u_tile_15_scan_lockup/D``), ``u_ingest_ids/beat_data[272]``,
``u_ingest_history/beat_data[355]`` and ``u_ingest_history/beat_data[128]``
(each from under 5 ps to over 10 ps, setup from each over 275 ps). The
full list is the stage's report ``6_vt.rpt``. The stage stays at -39.4 ps
against its own 38.4 ps aim, since the two earliest leaves are already
regular-Vt; that is inside sign-off's 44.4 ps window.

Sign-off of the threshold-voltage stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cbr_top.toml -j 8 --record --out
build/signoff/cbr_top`` at d9e49cb, every check, 73 minutes on 8 jobs
beside P11's detailed route (DRC last), with signoff/pending empty::

    PASS  lock design size structure crossings coverage bench equiv rtl placement parasitics
          electrical corners slack gatesim (22 items) grid power macros mutants exceptions clocks
          constrained sdc ir lvs routing drc (258 rules) levels goals
    clocks port_skew/func/SS/clk pass 0.039393 ns (at most 0.044444), u_ingest_ids/beat_data[506]$_DFF_P_/CLK at 0.4927, mean 0.5321; 0 of 2043 port registers over
    clocks port_skew/func/FF/clk pass 0.024023 ns; TT 0.029954 ns
    clocks slew/func/TT pass 37.9 ps (at most 60); 0 of 6693 pins over
    figures: setup_slack_ns=0.003912 (func SS) hold_slack_ns=0.005196 (func FF) power_mw=296.61 ir_drop_pct=1.533 drc_violations=0
    SIGNOFF PASS cbr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths in that run: setup at SS from ``s_ids_tvalid`` into
``u_ingest_ids/words[15].u_capture_gate/u_icg`` (+3.9 ps, 0.7 ps less than
after the ECO alone, from the later mean that the slower leaves give the
input budget); hold at FF from ``u_ingest_history/beat_data[96]`` into
``u_distribution/lanes[1].tiles[0].history_word[21]`` (+5.2 ps); hold at SS
from ``scan_in[5]`` (+11.0 ps).

An earlier run of the same command, started while signoff/pending still
held the rows for hold and port skew, read slack (36 of 37 items) and
clocks (10 of 11) failing only on "nothing fails under the pending row";
it was stopped and run again with the rows removed.

The flat clock script on this database (``flat_clock.sh --out
build/flat_clock/p10vt``) reads what it read on the fifth ECO: 619.0 ps
insertion and 164.3 ps spread at SS, 406.5 ps and 108.1 ps at FF, SRAM
leads -5.4 to 59.4 ps at SS; every limit missed. The routed and clock
pictures drawn from this database match the fifth ECO's byte for byte; the
drop map is redrawn from this run.

The stage's port group was then made to follow sign-off's (11d39d3: every
register on a path from an input but ``clk`` and ``scan_en``, and every
register that drives an output). ``make top-vt TOP_CORES=4`` on the fifth
ECO at 11d39d3 counts 2091 clock pins, 2043 of them with a register arrival
(sign-off counts 2043), and makes the same swaps as before::

    vt_eco: 2091 port register clock pins, 48 of them with no register arrival
    vt_eco: port registers before, worst -46.0 ps from the mean (u_ingest_ids/beat_data[506]$_DFF_P_/CLK at slow)
    vt_eco: round 1 swapped 15 leaf clock buffers, worst now -39.4 ps (u_ingest_ids/beat_data[506]$_DFF_P_/CLK at slow)
    vt_eco: 4 cells swapped for hold, 0 endpoints still under 5 ps
    vt_eco: after, setup -5.8 ps at slow, hold 13.6 ps at slow, hold 5.2 ps at fast, 0 slew and 0 capacitance violations

The full sign-off run again on that database (``signoff run
signoff/cbr_top.toml -j 8 --record --out build/signoff/cbr_top``, started
right after 11d39d3, 93 minutes beside P12's tree stage and detailed route) gives the
same figures: SIGNOFF PASS cbr_top, 29 checks, setup +3.9 ps at SS, hold
+5.2 ps at FF, port registers 39.4 of 44.4 ps at SS, power 296.61 mW.
