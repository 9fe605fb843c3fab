P12: the top rebuilt from P11's placement with a trimmed tree and a new ECO edit
================================================================================

P12 took the top from the clock-tree stage on, in P11's work folder, on the
views of the signed-off tile T14, with two changes made for P11's misses
(record P11):

- The tree stage trims the branches at the clock center once its balancing
  buffers are legalized (e0b1278 and 867e2b9). Each round estimates the
  wires, and every branch more than 2 ps off its aim swaps one cell of its
  delay chain for the buffer size and threshold voltage whose measured
  change at the branch root comes closest to the miss, or takes one more
  delay buffer when no swap reaches. The tiles are aimed 20 ps before the
  other branches and the merge 4 ps after them, so that the tiles' outputs
  into the merge's clock-gate enables (-29.0 ps at P11's ECO start) gain
  the skew; the tiles' own flops are not among the registers that the port
  budgets count from.
- The top's ECO edit puts BUFx12f repeaters on the long wires of the logic
  from ``rst_n`` (4047198, made in the database in ba7b7a8 after the first
  try stopped), so that the ECO's slew repair no longer stretches the
  port-closing net into ``u_merge/m_out_tvalid`` (-67.2 ps at P11's
  sign-off).

Synthesis, floorplan and placement are P11's: the stage guard found their
inputs unchanged and kept them. These are the stages that ``make signoff``
runs from a clean checkout at this commit; they are redone from their
inputs' content, so a clean build rebuilds the same placement.

Tree stage (``make top-cts TOP_CORES=4``, 11 minutes)
------------------------------------------------------

Two tries stopped before this one. The first, with the resizer's
``replace_cell`` for the swaps, stopped on EST-0104 (inconsistent
parasitics state) in its second round; the second, with the swaps made in
the database, stopped on the same error when the trim inserted a delay
buffer after its swaps. The trim now estimates the wires again before an
insertion. The third::

    cts.tcl: 19 balancing buffers at the clock center
    cts.tcl: trim round 0, branch arrivals tiles 601.3 merge 588.1 row 608.2 distribution 583.2 upper 602.2 north 573.6, misses tiles 0.0 merge 37.1 row 13.0 distribution 38.1 upper 19.0 north 47.6
    cts.tcl: trim round 1, branch arrivals tiles 601.2 merge 633.2 row 632.4 distribution 628.0 upper 617.5 north 598.2, misses tiles 0.0 merge -8.0 row -11.2 distribution -6.7 upper 3.7 north 23.0
    cts.tcl: trim round 2, branch arrivals tiles 601.3 merge 626.5 row 621.5 distribution 621.6 upper 620.4 north 619.5, misses tiles -0.0 merge -1.3 row -0.2 distribution -0.3 upper 0.9 north 1.8
    cts.tcl: 8 trim swaps and 2 more delay buffers, branch arrivals after legalizing tiles 601.3 merge 626.5 row 621.5 distribution 621.6 upper 620.4 north 619.5
    cts.tcl: branch arrivals at FF tiles 388.6 merge 375.5 row 387.8 distribution 373.7 upper 384.1 north 391.0
    cts.tcl: SRAM inputs before repair: 3168 timed, 352 under hold, worst hold slack -18.9 ps
    cts.tcl: timing repair added 6090 cells

The swaps' measured changes at the branch roots matched the next round's
branch arrivals within about 1 ps. The tree was judged here before
routing: every register branch within 2 ps of its aim at SS (estimated
wires), the tiles 25.2 ps before the merge (P11: 13.6 ps after it). The
cost is insertion: the branches end about 20 ps later than P11's
(620 to 627 ps at SS on estimated wires), further from the flat clock's
595 ps limit, which P10 already missed. At FF the tiles arrive 13 ps after
the merge, since the tile's own insertion scales less than the top's
buffers; that adds hold margin on the tiles' paths into the merge.

Route and final report (``make top-route TOP_CORES=12``, ``make top-final TOP_CORES=12``)
---------------------------------------------------------------------------------------

::

    global route: 0 overflow; repair after it: setup -32.1 ps at u_merge/words[15].entries[3].u_entry_gate/u_icg/ENA (estimate; P11 -106.1), 18 endpoints, 405 hold buffers
    detailed route: 0 violations after its iterations (11,386 after the first), 83 minutes, peak 24.7 GB
    final report (flow extraction): worst setup slack +17.55 ps at SS, no endpoint under 0; hold -19.96 ps (scan_in[8] into u_ingest_color/beat_data[256]); 179 slew violations

ECO stage (``make top-eco TOP_CORES=12``)
-----------------------------------------

The first try stopped after the enable split: the resizer's
``insert_buffer`` for the first repeater ended the run on signal 8 in the
legalizer (``dpl::Opendp::pointOffMacro``). The edit now makes each
repeater in the database, as it makes the enable copies, and moves a point
that falls inside a macro to 2 um outside the macro's nearest edge. The
second try::

    eco: before, setup at slow worst 17.6 ps, total 0.0 ps over 0 endpoints
    eco: before, hold at slow worst -14.0 ps over 2 endpoints
    eco: before, hold at fast worst -20.3 ps over 28 endpoints
    eco: before, 179 slew and 0 capacitance violations
    eco_edit.tcl: u_merge/place17351 to u_merge/_15090_, 224 um, 2 repeaters (reset_repeat_0 reset_repeat_1)
    eco_edit.tcl: 21 loads in the logic from rst_n, 2 repeaters
    repair_design -slew_margin 30: 942 slew violations, 588 resized, 315 buffers in 496 nets
    repair_timing -setup -setup_margin 15: no setup violations found (P11: -71.7 ps after its slew repair)
    repair_timing -hold -hold_margin 20: 4079 endpoints
    eco: 4844 cells added, 0 removed, 588 resized, 34386 unchanged
    droute.tcl: wires of 35033 signal nets removed, routed again from their global routes
    eco: detailed route left 0 violations
    eco: setup WNS slow (ps)              17.6      -12.7
    eco: setup TNS slow (ps)               0.0      -12.7
    eco: hold WNS slow (ps)              -14.0       23.4
    eco: hold WNS fast (ps)              -20.3        2.7
    eco: slew violations                   179          0
    eco: 4957 s, peak memory 24.62 GB

One endpoint misses after the ECO, and it is the path that the new edit
was made for. The flow's report after the ECO::

    rst_n (in)                              988.4
    u_reset/_2_/Y (AND3x4_ASAP7_75t_SL)    1044.9
    place17462/Y (BUFx12f_ASAP7_75t_SL)    1076.3
    u_merge/_15089_/Y (INVx11_ASAP7_75t_SL) 1097.0
    u_merge/place17351/Y (BUFx16f_ASAP7_75t_SL)  1170.5
    reset_repeat_1/Y (BUFx12f_ASAP7_75t_SL) 1211.9   (+41.4)
    reset_repeat_0/Y (BUFx12f_ASAP7_75t_SL) 1255.4   (+43.5)
    u_merge/_15090_/Y (AOI21x1_ASAP7_75t_SL) 1308.1  (+52.7)
    u_merge/m_out_tvalid$_DFF_P_/D: required 1295.4, slack -12.7 ps

A session on P12's base (the flow's ``run`` target with a script of its
own on base/6_final.odb and its SPEF) read the same path at +20.3 ps: the base's
one wire from ``place17351`` into the AOI21 took 67.7 ps with 205 ps of
slew at the pin, and the AOI21 31.3 ps, 99.0 ps in all against 137.6 ps
through the two repeaters once routed. In P12 the base's route of that net
was good enough; the slew (205 ps) was under the ECO's repair target
(224 ps, 30% under 320), so the slew repair would not have touched it, and
the repeaters were what cost the 33 ps. In P11 the base read 290 ps of
slew at the same pin and the slew repair's buffer cost 63 ps. Both cases
point at one fix: keep the repairs off the logic from ``rst_n`` and leave
it as the base routed it (eb9f941; 59 nets kept from the repairs in a
session on P12's base, the 49 trunk nets as before and 10 nets of the
reset logic, ``u_merge/net17349``, the net above, among them). That ECO has
not been run: it takes about 83 minutes, and was committed untried at the
end of this session.

Threshold-voltage stage and sign-off
------------------------------------

``make top-vt TOP_CORES=8`` on P12's ECO (41 s of swaps)::

    vt_eco: before, setup -12.7 ps at slow, hold 23.4 ps at slow, hold 2.7 ps at fast, 0 slew and 0 capacitance violations
    vt_eco: 2091 port register clock pins, 48 of them with no register arrival
    vt_eco: port registers before, worst -37.6 ps from the mean (u_distribution/lanes[2].tiles[0].col_b[0]$_DFF_P_/CLK at slow)
    vt_eco: port registers after, worst -37.6 ps from the mean, 0 clock buffers swapped
    vt_eco: 2 cells swapped for hold, 0 endpoints still under 5 ps
    vt_eco: after, setup -12.7 ps at slow, hold 23.4 ps at slow, hold 8.5 ps at fast, 0 slew and 0 capacitance violations

The trimmed tree keeps every port register inside the stage's aim (38.4
ps) with no clock swap; P10 needed 15.

``signoff run signoff/cbr_top.toml -j 8 --only slack,clocks,electrical
--out build/signoff/cbr_top_p12`` in P12's work folder (the full run was
not made: the ECO with the changed edit comes first)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.010569 ns (at least 0), rst_n to u_merge/m_out_tvalid$_DFF_P_/D; 1 of 19883 endpoints miss, by 0.01057 ns in all
    PASS  clocks       10 of 10 items passed
    figures: setup_slack_ns=-0.010569 hold_slack_ns=0.004797 port_skew_ns=0.037633

Hold at FF is +4.8 ps, from ``scan_in[8]`` into
``u_ingest_color/beat_data[256]``'s scan input. The merge's entry gates fed
from the tiles' ``out_valid``, -49.1 ps at P11's sign-off, are no longer
among the misses.

Second ECO: the reset logic kept from the repairs (``make top-eco TOP_CORES=12`` at b6272f3)
---------------------------------------------------------------------------------------------

The edit of eb9f941 replaces the repeaters: the nets of the logic from
``rst_n`` up to its registers are kept from the repairs, as the handshake
trunks are, and keep the base's route. The ECO's stamp changed with the
edit, so it ran again on P12's base::

    eco: before, setup at slow worst 17.6 ps, total 0.0 ps over 0 endpoints
    eco: before, hold at fast worst -20.3 ps over 28 endpoints
    eco: before, 179 slew and 0 capacitance violations
    eco_edit.tcl: 3 enable drivers copied, 59 handshake trunk and reset logic nets kept from the repairs
    repair_design -slew_margin 30: 942 slew violations, 588 resized, 315 buffers in 496 nets
    repair_timing: no setup violations found
    repair_timing -hold -hold_margin 20: 4079 endpoints
    eco: 4842 cells added, 0 removed, 588 resized, 34386 unchanged
    droute.tcl: wires of 35034 signal nets removed, routed again from their global routes
    eco: detailed route left 0 violations
    eco: setup WNS slow (ps)              17.6       16.3
    eco: hold WNS fast (ps)              -20.3       -1.3
    eco: slew violations                   179          1
    eco: 4752 s, peak memory 24.34 GB

``rst_n`` into ``u_merge/m_out_tvalid`` no longer leads the setup report:
the flow reads +16.3 ps at SS after the ECO (the first ECO: -12.7 ps on
that path). Two violations were left: hold -1.3 ps at FF on one endpoint,
and one slew, ``wire28188/Y`` at 324.2 ps against the 320 ps limit at SS.
``wire28188`` is a BUFx2_ASAP7_75t_L that the ECO's slew repair put on
``slot_ids[369]``, a distribution output into ``in_ids[49]`` of tiles 10
and 11; it drives 50.1 fF of routed wire, more than the repair estimated.

Threshold-voltage stage with a slew swap (``make top-vt TOP_CORES=8`` at 9597409)
---------------------------------------------------------------------------------

The first threshold-voltage run on the second ECO (at b6272f3) cleared
hold (7.7 ps at FF) but had nothing for the slew, and sign-off's
electrical check failed on it (``--only slack,clocks,electrical``, out
``build/signoff/cbr_top_p12b``)::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst wire28188/Y 0.3242 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=0.88889 setup_slack_ns=0.017761 hold_slack_ns=0.004839

The stage now also takes the driver of every pin over its slew or
capacitance limit to its twin one threshold step faster (same outline, so
no wire moves), kept where the violations drop and hold through the cell
stays at its target (9d89246, 9597409)::

    vt_eco: before, setup 16.3 ps at slow, hold 23.6 ps at slow, hold -1.3 ps at fast, 1 slew and 0 capacitance violations
    vt_eco: port registers after, worst -37.9 ps from the mean, 0 clock buffers swapped
    vt_eco: 1 drivers swapped for slew or capacitance, 0 pins still over
    vt_eco: 2 cells swapped for hold, 0 endpoints still under 5 ps
    vt_eco: after, setup 16.3 ps at slow, hold 23.6 ps at slow, hold 7.7 ps at fast, 0 slew and 0 capacitance violations

    electrical wire28188 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (wire28188/Y; violations 1 -> 0, hold through it 206.8 -> 203.4 ps)
    hold u_merge/words[0].entries[3].with_last.last$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (u_tile_1_scan_lockup/D: -1.3 -> 7.7 ps)
    hold input8385 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (u_ingest_color/beat_data[256]$_DFF_P_/SI: 4.5 -> 8.6 ps)

``make top-vt-util`` on it: SLVT 4,372 of 39,816 cells, 11.0% (limit 35%);
utilization 53.2% of 260,335.2 um2 (limit 65%); PASS.

Sign-off
--------

Three sign-off runs of the top were made in P12's work folder, a clean
checkout at b6e85df whose build folder held P12's stages.

The first, ``signoff run signoff/cbr_top.toml -j 8 --record`` (60 minutes
beside the flat clock and scan runs), passed 27 checks and failed
``levels``: "cbr_tile: no run of its own has judged this GDS". That work
folder had no sign-off report of the tile, so the run also counted no
tile power (115.7 mW, against about 296 mW with the tiles), and the
figures it recorded were not kept. A run with both ``--release`` and
``--record`` is refused ("CI and releases compare figures with the
record; write it in a run of your own"). Its other figures::

    setup_slack_ns=0.017761 hold_slack_ns=0.004839 timed_endpoints=40768
    port_skew/func/SS/clk: 0.037884 ns (at most 0.044444), u_distribution/lanes[2].tiles[0].col_b[0]$_DFF_P_/CLK; 0 of 2043 port registers over
    slew/func/TT: 35.816 ps (at most 60); 0 of 6693 clock pins over
    drc: the deck ran on 548 of the die's 2738 windows, pass

``make signoff`` at b6e85df then found every stage of both levels current
(stage guard: keep, ECO stamps: current), wrote the tile's views again
(byte-identical, as a session writing the slow view to a scratch folder
had shown) and ran the tile's sign-off: ``SIGNOFF PASS cbr_tile: 27
passed`` (``lock`` is not applicable outside the project's own folder).
Its top sign-off was stopped by the kernel's out-of-memory killer 4
minutes in, because a release run of the top had been started beside it
(the two sign-off processes held about 10 and 14 GB); the two must run one
at a time. The same command, run again alone afterwards, was lost when
the build machine was replaced, together with the build folder.

``signoff run signoff/cbr_tile.toml -j 2 --release`` and
``signoff run signoff/cbr_top.toml -j 6 --release`` at b6e85df, after the
tile's sign-off of ``make signoff`` (so that the top's ``levels`` check
reads it), ran side by side (the top's in 95 minutes)::

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
          cbr_tile: build/signoff/cbr_tile/report.json says PASS
    ir drop/VDD: 1.1511 % (at most 2.5), 8.06 mV at u_tile_4 (236.112, 202.589)
    ir drop/VSS: 1.5319 % (at most 2.5), 10.7 mV at u_buffer_ids/u_bank0_low/u_ram (265.409, 328.368)
    power total: 296.6 mW on the run test=workload, mode func, corner TT
    drc: the deck ran on 548 of the die's 2738 windows, pass (5695 s)
    record setup_slack_ns: 0.017761, recorded as 0.003912 (within 0.0178)
    record power_mw: 296.6, recorded as 296.61 (within 5.93)
    figures: synth_cells=23005 cell_area_um2=5467.2 wire_length_um=8.8717e+05 power_mw=296.6 setup_slack_ns=0.017761 hold_slack_ns=0.004839 timed_endpoints=40768
    SIGNOFF PASS cbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compares with P10's figures in ``runs/signoff.csv``; P12's
lie within its 2% (setup by 13.8 ps of the 17.8 ps allowed). The drop map
in the README is drawn from this run's VDD voltages (``flow/top/ir_map.tcl``
on P12's ``vt`` database).

Own checks on P12 at b6e85df
----------------------------

- ``make flat-clock`` (P12's ``vt`` with T14's ``eco``, extracted, no
  derate): FAIL, as on every earlier build::

      corner    insertion     spread    derated port group   lead min   lead max    sinks
      slow          610.1      140.4      184.9       97.6       21.4       62.7    67681
      fast          398.6      103.6      131.6       65.9        7.6       46.8    67681

  Against P10 (619.0, 164.3, 207.9, 123.5 at SS) every figure is lower,
  and the insertion still misses 595 ps by 15.1 ps.
- ``make scan-sim``: PASS, 16 chains of 4,155 to 4,262 flops (the tile's
  3,811 in each), every chain compared with no mismatch.
- ``make top-vt-util``: PASS, SLVT 11.0%, utilization 53.2%.
- ``make reset-x reset-random``: PASS, 12 of 12 random-start runs.
- ``make handoff HANDOFF_RUN="P12 (tile T14), make signoff at b6e85df"``:
  PASS, every view of both levels written and read back.
