T17 and P14: the tile's second ECO round in the flow
===================================================

T16 showed that a second ECO round on the routed tile lifts its hold at FF
from +4.25 ps to +10.4 ps at sign-off, over the 6 ps kept for flat timing
at the top. T17 and P14 make that round part of ``make signoff`` (commit
1ff0ee1) and rebuild what depends on it.

The change
----------

- ``make tile-eco2`` runs the tile's ECO again, with the routed ``eco``
  variant as its base, and writes the ``eco2`` variant: the tile's final
  database, which sign-off, the flat clock, scan shift and the hand-off
  read. Its stamp hashes the ``eco`` results, the ECO script, the edit and
  the margins, like the first round's.
- The top is implemented (synthesis to its final report) on the views of
  the first round, as before. Its ECO and threshold-voltage stages read
  the views of the second round (``TILE_VIEWS`` set to ``eco2``), their
  GDS merges the second round's tile GDS, and their stamps hash those view
  files, so that a new tile view redoes the top's ECO and the stages
  after it. Both stages first compare the two abstracts and stop when they
  differ, since a new abstract must redo the top from its floorplan.
- A second round adds cells only inside the tile: the pins, the
  obstructions and so the abstract stay the same, and only the timing
  arcs move.

Build
-----

One ``make signoff TOP_CORES=12 ECO_CORES=12``, started at 03:42 on a
clean clone at 1ff0ee1 whose build folder is a copy of release 1.0's (runs
T15 and P13). The stage guard kept every stage of both levels up to the
final report ("current, keep", 0 files removed), and the first round's
stamp kept the tile's ``eco`` variant.

Tile (T17)
----------

The second round ran in 716 s at 13.9 GB and gave T16's figures; its
database is the same file as T16's (equal MD5), although T16 ran on 8
threads and T17 on 12::

    eco: eco_clock.tcl made 0 edits
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 11 cells added, 0 removed, 0 resized, 24266 unchanged
    eco: detailed route left 0 violations
    eco: figure                         before      after
    eco: setup WNS slow (ps)              24.7       24.2
    eco: hold WNS fast (ps)                4.3       10.4
    eco: slew violations                     0          0

The abstract written from ``eco2`` is the same file as the one from
``eco``. The Liberty views differ by a fraction of a picosecond in most
arcs (the full detailed route of the round moves wires), for example the
first hold constraint of the fast view from -53.818 to -54.154 ps.

A sign-off run of ``eco2`` beside the top's ECO (``signoff run
signoff/cbr_tile.toml -j 2 --out build/signoff/cbr_tile_t17``, 41
minutes)::

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=20488 cell_area_um2=3693.8 wire_length_um=2.1253e+05 power_mw=11.306
             period_ns=0.88889 setup_slack_ns=0.024193 hold_slack_ns=0.010436 timed_endpoints=15600

Against T15: setup +24.7 to +24.2 ps, hold +4.25 to +10.44 ps, cell area
3,693 to 3,693.8 um2, power 11.304 to 11.306 mW. The worst slew is
284.9 ps at FF (``u_alloc/tail[41]`` SE, limit 320 ps), the port-register
spread 42.5 ps at SS (limit 44.4 ps), the clock-pin slew 54.3 ps at TT
(limit 60 ps) and the drop 0.28% on VDD. DRC ran on 36 of the tile's 80
windows, as in every tile run.

Top (P14)
---------

The stage guard kept synthesis to the final report, since the views of
the first round that the top is implemented on were written again with
the same content. The ECO's stamp found the five view files of the second
round new and ran the ECO on them (92 minutes, 24.3 GB; P13's took 74).
Its base figures equal P13's; its repairs added 4,835 cells (P13: 4,842)::

    eco_stamp: .../cbr_top/eco: changed (input/6_final.gds, input/cbr_tile.lef, input/cbr_tile_fast.lib, input/cbr_tile_slow.lib and 1 more), running the ECO
    eco: before, setup at slow worst 17.6 ps, total 0.0 ps over 0 endpoints
    eco: before, hold at fast worst -20.3 ps over 27 endpoints
    eco: before, 179 slew and 0 capacitance violations
    eco: 4835 cells added, 0 removed, 588 resized, 34386 unchanged
    eco: detailed route left 0 violations
    eco: setup WNS slow (ps)              17.6       16.5
    eco: hold WNS fast (ps)              -20.3       -2.0
    eco: slew violations                   179          1

The threshold-voltage stage then read the port registers within 37.8 ps
of the mean (P13: 37.9) and swapped one driver for slew and two cells for
hold::

    vt_eco: 1 drivers swapped for slew or capacitance, 0 pins still over
    vt_eco: 2 cells swapped for hold, 0 endpoints still under 5 ps
    vt_eco: after, setup 16.5 ps at slow, hold 23.9 ps at slow, hold 7.0 ps at fast, 0 slew and 0 capacitance violations

P13's stage ended at 16.3 ps of setup and 7.7 ps of hold at FF.

Sign-off
--------

``make signoff`` then ran the tile's sign-off and the top's, and exited
0 at 07:34, 3 hours 52 minutes after its start. The tile's run ended::

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

and the top's::

    figures: synth_cells=23005 die_area_um2=2.6673e+05 core_area_um2=2.6034e+05 cell_area_um2=5466.7
             wire_length_um=8.8712e+05 power_mw=296.62 period_ns=0.88889 setup_slack_ns=0.018054
             hold_slack_ns=0.004518 timed_endpoints=40768 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's figures in that run equal T17's run above. The top's items
that moved against P13 (``build/signoff/cbr_top/report.json``):

.. list-table::
   :header-rows: 1

   * - Item
     - P13
     - P14
   * - setup, func, SS (``s_ids_tdata[328]`` into ``u_ingest_ids/beat_data[328]``)
     - +17.761 ps
     - +18.054 ps
   * - hold, func, FF (``scan_in[8]`` into ``u_ingest_color/beat_data[256]`` SI)
     - +4.839 ps
     - +4.518 ps
   * - worst slew, func, SS
     - 304.8 ps (``u_distribution/_3742_/Y``)
     - 318.7 ps (``wire28188/Y``), limit 320 ps
   * - worst slew, func, FF
     - 229.4 ps
     - 273.6 ps (``u_buffer_history/_1884_/A``)
   * - port registers from the mean, SS / TT / FF
     - 37.9 / 31.0 / 30.7 ps
     - 37.8 / 30.9 / 31.0 ps
   * - clock-pin slew, TT
     - 35.8 ps
     - 35.7 ps
   * - IR drop, VDD / VSS
     - 1.15% / 1.53%
     - 1.1511% / 1.5319%
   * - power, TT, bench workload
     - 296.60 mW
     - 296.62 mW

``levels`` read the tile's report of the same build (``SIGNOFF PASS``).
DRC ran on 548 of the top's 2,738 windows, as in P13.

The top's worst slew at SS now lies 1.3 ps (0.4%) under its limit. The
threshold-voltage stage swaps drivers that are over the limit, with no
margin, and the ECO's repair works on the wires before its detailed
route (30% margin there). This is listed as an open item. The top's
hold at FF stays under the threshold-voltage stage's own aim of 5 ps,
as in P13.

Release bars and record
-----------------------

``signoff run signoff/cbr_tile.toml -j 4 --release --out
build/signoff/cbr_tile_release``, beside the top's ECO and sign-off::

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with the figures of T17's other runs. A further tile run with
``--record`` (``--out build/signoff/cbr_tile_record``, 26 passed, record
not applicable) wrote T17's figures to ``runs/signoff.csv`` in place of
T14's: hold 0.004251 to 0.010436 ns, setup 0.024698 to 0.024193 ns, cell
area 3,693.01 to 3,693.81 um2, power 11.3043 to 11.3055 mW, wire length
212,516 to 212,533 um. The top's rows still hold P13's figures: a top
run with ``--record`` (70 minutes) was not made.

``signoff run signoff/cbr_top.toml -j 8 --release --out
build/signoff/cbr_top_release`` after ``make signoff`` (07:35 to 08:48,
with the tile's ``--record`` run beside it for its first half)::

    figures: ... setup_slack_ns=0.018054 hold_slack_ns=0.004518 timed_endpoints=40768 ...
    SIGNOFF PASS cbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal those of the run in ``make signoff``. Release 1.1 is
1ff0ee1, tagged ``v1.1``.

Own checks on P14 and T17
-------------------------

``make closure-checks`` in the same folder (at 1ff0ee1):

- ``top-vt-util``: SLVT 4,372 of 39,809 cells, 11.0%; utilization 53.2%
  of 260,335.2 um2; PASS.
- ``scan-sim``: the tile's chain (3,811 flops, Icarus) and the top's 16
  chains (4,155 to 4,262 flops, Verilator) shift with 0 mismatches; PASS.
- ``reset-x`` and ``reset-random`` (12 of 12): PASS.
- ``flat-clock``: FAIL, as on P13: insertion 610.1 ps at SS (limit 595),
  spread 140.0 ps at SS (184.5 ps derated) and 103.7 ps at FF, port group
  97.5 ps at SS, SRAM leads 24.2 to 62.7 ps at SS. The worst register-path
  hold into a tile at FF reads 25.1 ps, as on P13.

``HANDOFF_RUN="P14 (tile T17)" make handoff``: 13 files per level written
and read back; PASS. ``make tile-clock`` on T17: 263.7 ps insertion and
76.8 ps spread at SS, FAIL as on T14 (76.7 ps).

Sign-off's worst tile hold endpoint is now ``u_sched/free_valid[3]`` (D),
+10.4 ps at FF. ``flow/common/flat_clock.sh --hold-to`` into it reads
37.4 ps with the tile alone and 36.7 ps at the worst of the 16 instances
flat, at FF with no uncertainty or derate: the tile loses 0.7 ps of it
inside the top, as on the T15 endpoint.

The abstract comparison on a bad input
--------------------------------------

``make top-eco TILE_VIEWS=/tmp/badviews TOP_CORES=12`` in the same folder,
where ``/tmp/badviews/cbr_tile.lef`` is a copy of the first round's
abstract with its ``SIZE`` changed to 1.0 by 1.0, stopped before the
stamp check and ran nothing (make exit status 2)::

    The tile's abstract in .../cbr_tile/eco2 differs from the one in /tmp/badviews that the top was implemented on; redo the top on the final views.

With the real views the two abstracts compare equal and the stage goes
on to its stamp check.
