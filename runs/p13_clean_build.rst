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
and had passed 24 checks when the build was stopped at 22:35, before its
routing, DRC, levels, goals and record checks had reported.

The same command, ``make signoff TOP_CORES=12 ECO_CORES=12``, was then run
again in the same folder, started at 22:53. The
stage guard found every stage of both levels current and kept it::

    stage_guard:   1_synth      928545c46ff8  current, keep
    ...
    stage_guard:   6_final      aa6bb955a662  current, keep
    stage_guard: removed 0 files and 0 stamps, touched 83 files
    stage_guard:   1_synth      fa53141b093d  current, keep
    ...
    stage_guard:   6_final      b9355310d27e  current, keep
    stage_guard: removed 0 files and 0 stamps, touched 81 files

Only the tile's GDS merge (5 s), the threshold-voltage report of the top's
placement and the two sign-offs ran. Both passed; ``make signoff`` ended
with exit status 0 at 23:59, 67 minutes after it started::

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: bench_cycles_per_16_rows=16 synth_cells=23005 die_area_um2=2.6673e+05
             core_area_um2=2.6034e+05 cell_area_um2=5467.2 wire_length_um=8.8717e+05
             power_mw=296.6 period_ns=0.88889 setup_slack_ns=0.017761
             hold_slack_ns=0.004839 timed_endpoints=40768 exceptions=2 excepted_endpoints=0

The top's run took 54 minutes, of which DRC 3,235 s (the deck on 548 of
the die's 2,738 windows, 0 judged violations). Its figures equal P12's
release run: setup +17.8 ps at SS, hold +4.8 ps at FF, IR drop 1.15% on
VDD (8.06 mV at ``u_tile_4``) and 1.53% on VSS, 296.6 mW, port registers
37.9 of 44.4 ps at SS, clock slew 35.8 ps at TT with 0 of 6,693 pins over.
``lock`` is not applicable in this clone, which has no lock folder beside
it; the lock is compared by ``make ci``.

Release runs
------------

On the same databases, one run at a time for the top:

``signoff run signoff/cbr_tile.toml -j 4 --release --out
build/signoff/cbr_tile_release`` (beside the top's sign-off of ``make
signoff``)::

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/cbr_top.toml -j 8 --release --out
build/signoff/cbr_top_release``::

    SIGNOFF PASS cbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: ... setup_slack_ns=0.017761 hold_slack_ns=0.004839 timed_endpoints=40768 ...

It took 70 minutes (00:09 to 01:15), of which DRC 3,740 s; its figures
equal those of the run in ``make signoff``.

Record
------

``runs/signoff.csv`` held P10's figures for the top, which P12's and P13's
had matched within the record check's 2%. A further run on the release
databases, ``signoff run signoff/cbr_top.toml -j 8 --record --out
build/signoff/cbr_top_record`` (01:16 to 02:25; ``--record`` cannot be
combined with ``--release``), wrote P13's figures there::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cbr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It changed cell area (5,433.09 to 5,467.24 um2), hold (5.196 to 4.839
ps), power (296.612 to 296.601 mW), setup (3.912 to 17.761 ps), timed
endpoints (40,766 to 40,768) and wire length (883,811 to 887,175 um). The
tile's rows already held T14's figures, which T15's equal, and were not
written again.

The project's own checks
------------------------

On P13's ``vt`` database and T15's ``eco`` database (the targets of ``make
closure-checks``, run one by one):

- ``make top-vt-util``: PASS, SLVT 4,372 of 39,816 cells (11.0%),
  utilization 53.2%.
- ``make scan-sim``: PASS, 16 chains of up to 4,262 flops (3,811 in each
  tile), every chain compared with no mismatch.
- ``make reset-x``: PASS (119 cycles checked from R0, 0 errors).
- ``make reset-random``: PASS, 12 of 12 runs.
- ``make flat-clock``: FAIL, as on P12, with the same figures::

      corner    insertion     spread    derated port group   lead min   lead max    sinks
      slow          610.1      140.4      184.9       97.6       21.4       62.7    67681
      fast          398.6      103.6      131.6       65.9        7.6       46.8    67681

  The same script at f1f1e10, which adds the worst register paths (no
  uncertainty or derate, ``scan_en`` at 0), run on these databases, gave
  the same clock figures and::

      hold slack, into a tile                      slow         51.8          -  shown
      hold slack, into top or SRAM                 slow         55.1          -  shown
      setup slack, into a tile                     slow         90.8          -  shown
      setup slack, into top or SRAM                slow        108.5          -  shown
      hold slack, into a tile                      fast         25.1          -  shown
      hold slack, into top or SRAM                 fast         25.2          -  shown

  The tile alone (the script's tile mode, ``make tile-clock``) read 25.1
  ps of hold at FF and 95.5 ps of setup at SS. The worst hold path into a
  tile is the same path flat and alone, ``u_regfile/read_select[172]``
  to ``u_regfile/read_select[154]`` (SI), with the same slack; the worst
  setup path into a tile flat starts in the top
  (``u_distribution/slot_valid[0]`` to ``u_tile_15/row_need_b``).

  With ``--hold-to 'u_sched/free_valid[1]$_SDFFE_PN0P_/D'`` (022879e), the
  endpoint of sign-off's worst hold path of the tile alone (4.25 ps at
  FF), the script read 30.9 ps at FF and 87.0 ps at SS in the tile alone,
  and 30.2 ps and 85.9 ps at the worst of the 16 instances flat (30.2 to
  30.4 ps at FF in 15 of them, 39.7 ps in ``u_tile_0``, whose worst path
  starts at another register). On that path the tile loses 0.7 ps inside
  the top.

- ``make handoff`` with ``HANDOFF_RUN`` naming this run: PASS; every
  view of both levels written and read back (13 files of each level).

What was not run
----------------

- The databases were not compared with P12's byte for byte, since P12's are
  gone; the comparison is by the figures that the stages and sign-off print.
- The DRC deck ran on a sample of 548 windows, as in every earlier top
  sign-off; a run with another ``--seed`` was not made.
