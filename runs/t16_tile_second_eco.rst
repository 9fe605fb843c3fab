T16: a second ECO round on the release tile
===========================================

T16 asks whether the tile's hold at FF, +4.25 ps at sign-off on T14 and
T15 against the 6 ps kept for flat timing at the top, closes with one more
ECO round on the routed tile. It is an experiment on a copy of T15's build
folder. It is not part of ``make signoff``, and the top was not rebuilt
on it.

Why
---

T15's ECO stage read 13.4 ps of hold at FF before its edits and 4.3 ps
after them (record T15 and P13). Its hold repair ran on the base's wires
with 10 ps of margin, and the full detailed route of the signal nets that
followed moved the worst hold path below that margin. A second round sees
the routed ECO database, so its repair starts from the wires that
sign-off reads.

Run
---

At 949658f, on a copy of T15's tile build folder, the tile's ECO target
with the ``eco`` variant as its base and ``eco2`` as its result, at the
tile's ECO settings (hold margin 10 ps, setup margin 5 ps) and 8
threads::

    make tile-eco TILE_WORK=/var/cache/cbr/exp_tile TILE_VARIANT=eco ECO_VARIANT=eco2 ECO_CORES=8

It took 604 s at 12.7 GB::

    eco: eco_clock.tcl made 0 edits
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 11 cells added, 0 removed, 0 resized, 24266 unchanged
    eco: detailed route left 0 violations
    eco: figure                         before      after
    eco: setup WNS slow (ps)              24.7       24.2
    eco: hold WNS fast (ps)                4.3       10.4
    eco: slew violations                     0          0

Sign-off's timing checks on ``eco2`` (a work tree at 949658f whose
``build/tile/results/asap7/cbr_tile/eco`` points to ``eco2``; ``signoff
run signoff/cbr_tile.toml -j 8 --only slack,electrical,clocks --out
build/signoff/tile_eco2``, which is no sign-off)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=0.88889 setup_slack_ns=0.024193 hold_slack_ns=0.010436

The worst hold path at FF is now ``row_phase[2]`` into
``u_sched/free_valid[3]`` (D), +10.4 ps; setup at SS is +24.2 ps on the
same path as before. Electrical passed, with the worst slew at 284.9 of
320 ps.

What it means and what was not run
----------------------------------

A second ECO round gives the tile 10.4 ps of hold and 24.2 ps of setup at
sign-off, both over the 6 ps and 10 ps kept for flat timing. It was not
made part of the flow: a new tile view redoes the top from its floorplan
under the stage guard (about 5 hours of stages and 1.5 hours of sign-off),
and release 1.0 was already built. The full sign-off of ``eco2``
(DRC, LVS, routing, power, IR and the rest) was not run, and neither were
the tile's views nor any top stage on it.
