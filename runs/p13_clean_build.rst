T15 and P13: both levels rebuilt from an empty build folder
===========================================================

The build machine was replaced after P12, and P12's build folder went with
it. T15 and P13 are one ``make signoff TOP_CORES=12 ECO_CORES=12``, started
at 16:51 on a clean clone at 9088294 (the flow and RTL of b6e85df, with
only documents and the broken-input target of ``make top-vt-util`` added)
and an empty build folder. It is the first build of the release flow from
nothing in one command; every earlier database was made stage by stage.

The tile ran on the flow's default 6 threads, the top on 12. P11, whose
placement P12 reused, was placed on 8 threads, so the top's placement
could have differed. It did not, as far as the stage reports show.

Tile (T15)
----------

Synthesis to the final report took about 64 minutes (detailed route 41),
the ECO stage 16. The ECO's figures equal T14's::

    eco: before, setup at slow worst 25.7 ps, total 0.0 ps over 0 endpoints
    eco: before, hold at fast worst 13.4 ps over 0 endpoints
    eco: before, 17 slew and 0 capacitance violations
    eco: 17 cells added, 0 removed, 0 resized, 24249 unchanged
    eco: detailed route left 0 violations
    eco: after, setup at slow worst 24.7 ps, total 0.0 ps over 0 endpoints
    eco: after, hold at fast worst 4.3 ps over 0 endpoints
    eco: after, 0 slew and 0 capacitance violations

A sign-off run of the tile beside the top's placement (``signoff run
signoff/cbr_tile.toml -j 2 --out build/signoff/cbr_tile_t15``, 20
minutes, DRC 1,668 s) passed, and every figure that it printed equals
T14's recorded one in ``runs/signoff.csv``::

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=20488 cell_area_um2=3693 wire_length_um=2.1252e+05 power_mw=11.304
             setup_slack_ns=0.024698 hold_slack_ns=0.004251 timed_endpoints=15600

``lock`` is not applicable in a clone outside the project's own folder.

Top (P13)
---------

Synthesis and floorplan took about 2 minutes, global placement 21, the
tree stage 11 and the global route with its repair 15. The figures that
the tree stage and the repair print equal P12's (record P12)::

    report_timing: 3_place, setup at the slow corner and hold at the fast one
    Setup (slow): worst -38.2 ps, total negative -2110.1 ps over 101 endpoints
    vt_util: SLVT 4121 of 27334 cells, 15.1% (limit 35.0%)
    cts.tcl: trim round 2, branch arrivals tiles 601.3 merge 626.5 row 621.5 distribution 621.6 upper 620.4 north 619.5, misses tiles -0.0 merge -1.3 row -0.2 distribution -0.3 upper 0.9 north 1.8
    cts.tcl: 8 trim swaps and 2 more delay buffers
    cts.tcl: SRAM inputs before repair: 3168 timed, 352 under hold, worst hold slack -18.9 ps
    cts.tcl: timing repair added 6090 cells
    [INFO RSZ-0032] Inserted 405 hold buffers.

Detailed routing took 53 minutes on 12 threads (P12: 83) at 22.8 GB and
left 0 violations; the final report read +17.55 ps of setup at SS, as
P12's did. The ECO stage (74 minutes, 24.2 GB) and the threshold-voltage
stage gave P12's figures again::

    eco: 4842 cells added, 0 removed, 588 resized, 34386 unchanged
    eco: setup WNS slow (ps)              17.6       16.3
    eco: hold WNS fast (ps)              -20.3       -1.3
    eco: slew violations                   179          1
    vt_eco: port registers after, worst -37.9 ps from the mean, 0 clock buffers swapped
    vt_eco: 1 drivers swapped for slew or capacitance, 0 pins still over
    vt_eco: 2 cells swapped for hold, 0 endpoints still under 5 ps
    vt_eco: after, setup 16.3 ps at slow, hold 23.6 ps at slow, hold 7.7 ps at fast, 0 slew and 0 capacitance violations

``make top-vt-util`` on P13's ``vt`` database: SLVT 4,372 of 39,816
cells, 11.0%; utilization 53.2%; PASS (P12: the same).

The stages of both levels were done by 21:52, 5 hours after the start.
``make signoff`` then ran the tile's sign-off and the top's.

The tile's sign-off in ``make signoff`` passed again (``SIGNOFF PASS
cbr_tile: 27 passed``). The top's sign-off (``signoff run
signoff/cbr_top.toml -j 8 --out build/signoff/cbr_top``) started at 22:11
and had printed these results when the build was stopped
at 22:35, before its routing, DRC, levels, goals and record checks had
reported::

    PASS  size, equiv, crossings, design, structure, coverage, bench, placement, rtl
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        36 of 36 items passed, 187 s
    PASS  corners, grid, macros, gatesim, power, exceptions
    PASS  clocks       10 of 10 items passed, 733 s
    PASS  constrained, sdc, lvs, mutants
    PASS  ir           2 of 2 items passed, 991 s

``make scan-sim`` on P13 and T15 beside it: PASS, 16 chains of up to
4,262 flops (3,811 in each tile), every chain compared with no mismatch.

What was not run
----------------

- The top's sign-off of this build did not finish, so ``make signoff``
  from an empty folder has not yet given its verdict. Its stages are all
  built; running ``make signoff TOP_CORES=12 ECO_CORES=12`` again in the
  same folder finds them current and runs only the two sign-offs.
- ``make flat-clock``, ``make handoff`` and the reset simulations were not
  run on this build. P13's stage figures equal P12's, whose results these
  are in record P12.
- The databases were not compared with P12's byte for byte, since P12's are
  gone; the comparison is by the figures that the stages print.
