T14: the tile's far clock sink, buffered at the ECO stage
=========================================================

T12 left one clock pin over sign-off's slew limit: ``u_outbuf/out_valid``,
the output port's register beside the south edge, hung 62.9 um from the
BUFx12 of its ``clk_regs`` leaf (74.1 ps at TT against 60). T13 tried the
fix at the tree stage and lost the routed timing (record T12 and T13).

T14 makes the same edit on T12's routed database, as part of the ECO stage
(acc2f14, ``flow/tile/eco_clock.tcl``, sourced by ``flow/common/eco.tcl``
through ``ECO_EDIT_TCL`` and stamped by content with the ECO script). Each
clock sink farther than 50 um (Manhattan) from its leaf buffer gets a copy
of that buffer beside it, fed from the leaf buffer's input net; the ECO's
legalization moves only the new cell, and its route redraws the two
changed clock nets with the repairs' nets. The run used a copy of T12's
work folder, 4 threads, and the ECO margins as before (hold 10 ps, setup
5 ps).

::

    eco_clock.tcl: u_outbuf/out_valid$_SDFF_PN0_/CLK was 62.9 um from clkbuf_1_0__f_clk_regs,
        now on clkbuf_far_0 (BUFx12_ASAP7_75t_L) fed from clknet_0_clk_regs
    eco: detailed route left 0 violations
    eco: figure                         before      after
    eco: setup WNS slow (ps)              25.7       24.7
    eco: hold WNS slow (ps)               38.1       35.8
    eco: hold WNS fast (ps)               13.4        4.3
    eco: slew violations                    17          0
    eco: cells added                         -         17
    eco: 2407 s, peak memory 11.01 GB

Sign-off (``signoff run signoff/cbr_tile.toml --record``, 4 threads, with
the tile's clock slew row taken off the pending list)::

    slew/func/TT pass 54.318 ps (at most 60), u_regfile/g_entry[32].value[11]$_DFF_P_/CLK; 0 of 3811 pins over
    port_skew/func/SS/clk pass 0.042588 ns (at most 0.044444), u_outbuf/out_valid$_SDFF_PN0_/CLK at 0.268, mean 0.2254
    setup/func/SS pass 0.024698 ns (at least 0), row_phase[2]$_SDFF_PN0_/QN to u_regfile/g_entry[23].u_entry_gate/u_icg/ENA
    hold/func/TT pass 0.019449 ns (at least 0), u_sched/stage0_top_valid$_DFF_P_/QN to u_sched/free_valid[1]$_SDFFE_PN0P_/D
    figures: ... cell_area_um2=3693 power_mw=11.304 setup_slack_ns=0.024698 hold_slack_ns=0.004251
    SIGNOFF PASS cbr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst clock pin is now a register-file flop at 54.3 ps. What the edit
cost:

- Hold at FF fell from +11.6 to +4.25 ps (sign-off). The new buffer's
  45 um input wire loads ``clknet_0_clk_regs``, so the eleven ungated
  ``clk_regs`` flops are clocked later, and the worst hold path ends on one
  of them (``u_sched/free_valid[1]``). The ECO's hold repair ran before the
  route, on estimated wires for the two new nets, and saw more than its
  10 ps margin there. The design's aim of 6 ps of hold inside the tile, for
  flat timing, is missed by 1.75 ps; sign-off's hold passes.
- ``out_valid`` stays the latest port register, now 42.6 ps after the mean
  at SS against 44.4 (T12: 37.1).
- ``make tile-clock`` on T14: 263.7 ps insertion and 76.7 ps spread at SS,
  167.2 ps and 56.1 ps at FF (T12: 257.5 and 71.2 at SS), against the
  tile's budget of 200 ps and 30 ps.

Not done: a second ECO round on T14's routed database, with its extracted
parasitics, to restore the hold margin.
