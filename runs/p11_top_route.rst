P11: the top rebuilt from a clean state with the current scripts
=================================================================

P11 took the top from synthesis through its ECO stage with the scripts
committed at 0e022a2 (the ECO and threshold-voltage stages from be46df1),
in a work folder of its own, on the views of the signed-off tile T14.
It is the build that ``make signoff`` makes on a clean checkout: P10's
base predates 0be85a9, so its clock trunk carried the double-width rule,
and every later stage ran on it. P11's tree is balanced at the default
width with double spacing from the start.

Stages (8 threads to placement, 12 from the global route)
-----------------------------------------------------------

Global placement took 26 minutes, the clock-tree stage 12, the global
route 12, detailed routing 63 (0 violations, peak about 20 GB) and the
final report 10. A first detailed route was stopped by the kernel
(signal 9) at 19.2 GB while a sign-off run on P10 held its LVS and routing
data; the flow's stage guard then removed the global route as well, since
the stage was incomplete.

::

    pre_cts.tcl: 113 clock gate copies placed among their flops
    cts.tcl: branch arrivals tiles 601.4 merge 587.8 row 605.3 distribution 582.9 upper 601.3 north 573.8, target 595.0
    cts.tcl: 19 balancing buffers at the clock center
    cts.tcl: branch arrivals at FF tiles 388.6 merge 366.0 row 379.6 distribution 365.7 upper 380.2 north 370.6
    cts.tcl: SRAM inputs before repair: 3168 timed, 323 under hold, worst hold slack -25.8 ps
    cts.tcl: timing repair added 5790 cells
    global route: 0 overflow; repair after it: setup -106.1 ps at u_merge/words[15].entries[3].u_entry_gate/u_icg/ENA (estimate), 65 hold buffers
    detailed route: 0 violations

The ECO stage's first figures, on the flow's extraction of P11's base::

    eco: before, setup at slow worst -29.0 ps, total -135.5 ps over 9 endpoints
    eco: before, hold at slow worst -16.1 ps over 2 endpoints
    eco: before, hold at fast worst -17.7 ps over 19 endpoints
    eco: before, 204 slew and 0 capacitance violations

The worst setup path is new: ``u_tile_0/out_valid`` through the merge's
beat logic and a chain of seven buffers across the merge band into
``u_merge/words[15].entries[3].u_entry_gate/u_icg/ENA``, whose clock
arrives at 407.6 ps against the tile's 353.4 ps at its pin (and the
tile's own insertion behind it). In P10 the tile branch arrived 4.4 ps
before the merge branch at the tree stage; in P11 it arrives 13.6 ps
after it, and the gate's clock leads its flops by the gate's delay, so
the path lost about 30 ps. P10's fifth ECO read this path inside its
15 ps margin.

ECO stage
---------

``make top-eco TOP_CORES=12`` on P11's base (80 minutes, peak 24.2 GB;
the detailed route ran beside a CI rehearsal)::

    eco_edit.tcl: 4 enable drivers copied, 52 handshake and reset trunk nets kept from hold buffers
    repair_timing -setup -setup_margin 15: -71.7 ps at first, -67.1 ps at the end, 39 endpoints (u_merge/words[15].entries[0].u_entry_gate/u_icg/ENA)
    repair_timing -hold -hold_margin 20: 3957 endpoints, 1125 s
    eco: 4024 cells added, 0 removed, 657 resized, 33681 unchanged
    eco: detailed route left 0 violations
    eco: setup WNS slow (ps)             -29.0      -68.7
    eco: setup TNS slow (ps)            -135.5     -722.6
    eco: hold WNS slow (ps)              -16.1       31.7
    eco: hold WNS fast (ps)              -17.7        1.1
    eco: slew violations                   204          2

Setup is worse after the ECO. The worst path runs from ``rst_n`` through
``u_reset/_2_``, the slew repair's wire buffer ``u_merge/wire27305``
(33.4 fF of wire) and an AOI21x1 whose arrival grows by 165.5 ps, into
``u_merge/m_out_tvalid``. Before the ECO the worst endpoint was a merge
entry gate at -29.0 ps (the base's report shows only the worst path, so
this path's own slack before the ECO was not read); the ECO's first
setup-repair row, which follows its slew repair at 30% margin and times
estimated wires, reads this endpoint worst at -71.7 ps, and the setup
repair ends at -67.1 ps. The slew repair's wire buffer on that net is the
likely cause, not yet shown by a session that times the path before and
after it. The
clock is not the cause here: sign-off reads ``m_out_tvalid`` 21.8 ps
before the port budgets' reference register (P10: 19.2 ps). The second
class, the merge's entry gates fed from ``u_tile_0/out_valid`` (-29.0 ps
before the ECO), does come from the tree: the tile branch arrives 13.6 ps
after the merge branch in P11 and 4.4 ps before it in P10, and the gates'
clock leads their flops.

P11's tree was not judged at the tree stage before routing, against the
project's rule to route only a tree that meets its window; P11 was
started as a reproduction of the committed flow.

Threshold-voltage stage and sign-off
------------------------------------

``make top-vt TOP_CORES=8`` on P11's ECO (49 s of swaps)::

    vt_eco: port registers before, worst -42.3 ps from the mean (u_ingest_color/beat_valid$_SDFF_PN0_/CLK at slow)
    vt_eco: round 1 swapped 1 leaf clock buffers, worst now -37.1 ps
    vt_eco: 1 cells swapped for hold, 0 endpoints still under 5 ps
    vt_eco: after, setup -68.7 ps at slow, hold 31.7 ps at slow, hold 8.7 ps at fast, 2 slew and 0 capacitance violations

``signoff run signoff/cbr_top.toml -j 8 --only slack,clocks --out
build/signoff/cbr_top_p11`` in P11's work folder::

    FAIL  slack   fail setup/func/SS: -0.067164 ns (at least 0), rst_n to u_merge/m_out_tvalid$_DFF_P_/D; 29 of 19883 endpoints miss, by 0.7211 ns in all
    FAIL  clocks  fail port_skew/func/SS/clk: 0.045157 ns (at most 0.044444), u_distribution/lanes[5].tiles[0].col_a[14]$_DFF_P_/CLK at 0.56, mean 0.5148; 1 of 2043 port registers over
    figures: setup_slack_ns=-0.067164 hold_slack_ns=0.008749

The port register that sign-off finds late is not in the stage's group:
the stage takes the port registers from the functional inputs and leaves
out ``rst_n`` and the ``scan_in`` ports, while sign-off counts every
register on a path from a port that case analysis does not hold (2043
against the stage's 2034 registers), and the first flop of a scan chain
is one. The stage's group is to follow sign-off's: every input but the
clock and ``scan_en``. Not changed here, since the change would make the
signed-off P10 database stale against the committed stage.

Next: keep the slew repair from stretching the reset and handshake nets
into the merge's output flops (or repair setup after it on those nets),
and balance the tile and merge branches at the tree stage, judged there,
before routing P11 again.
