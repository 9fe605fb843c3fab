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

Setup is worse after the ECO, on the flow's extraction of the new route.
The worst path runs from ``rst_n`` through ``u_reset`` and a long wire
(``u_merge/wire27305``, 33.4 fF) into an AOI21x1 (165.5 ps) and
``u_merge/m_out_tvalid``, whose clock arrives at 459.5 ps at SS, 93 ps
before the reference register of the port budgets (552.7 ps). On P10's
signed-off database sign-off read the same flop 19 ps before the mean
(512.9 against 532.1 ps). So P11's tree clocks ``m_out_tvalid``, a port
register, far outside the port window, and the merge's entry gates lead
the tile branch by more than in P10: both come from the tree, not from the
route. The tree stage of P11 was not judged before routing, against the
project's rule to route only a tree that meets its window; P11 was started
as a reproduction of the committed flow. Next: read P11's clock-tree
arrivals of the merge band (``m_out_tvalid`` and the entry gates) at the
tree stage and balance them there, then route again.
