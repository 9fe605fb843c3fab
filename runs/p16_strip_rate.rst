P16: strip buffers at one row per cycle, and scan_en timed in the top's flow
===========================================================================

P15's strip buffers held 128 rows ahead, but once a stream led by more than
one bank, a read and a write often met in one bank and the whole pipeline
stopped for that cycle. With the color stream 124 rows ahead of the others
the output fell to about 27 cycles for 16 rows, against the specification's
17 at most. P15 also missed the shift mode's ``scan_en`` budget by 2.6 ns,
because the top's flow dropped setup from ``scan_en``. P16 is the new
layout of the top for both; the tile's RTL and flow did not change, so
T18's views stand.

Cause and fix
-------------

The FIFO-per-bank buffer of 3bc507b wrote each row into the bank that was
not being read, unless that bank was full. With more than 64 rows stored it
often was, and the row then went into the bank being read, whose read
waited a cycle. Each such write also placed the following rows in the same
bank, so the meetings grew more frequent as the frame went on.

In fe74b38 the two banks form a ring of 128 slots, slot s in bank s[0] at
address s[6:1], so consecutive rows alternate between the banks and so do
consecutive reads. A read is never held back. An incoming row whose bank is
being read waits one cycle in a deferred register (512 flip-flops behind 16
word clock gates) and is written in the next cycle, when the read is in
the other bank and the next incoming row lies in the other bank too, so
rows still enter the macros in order. ``tready`` counts the stored rows,
the deferred row, the row being written and the beat that may be accepted,
less the row being read, so a full buffer that is read in every cycle
takes a row in every cycle as well. Without reads the count is the one of
3bc507b, and a lone stream still transfers exactly 129 rows.

The top's flow now gives ``scan_en`` multicycle targets in place of the
false path: three functional periods to a scan enable (2.27 ns after the
400 ps input delay, against 3.0 ns in the shift mode) and two to
``scan_out`` (0.98 ns from port to port, against 1.0 ns). Sign-off holds
``scan_en`` at 0 in the functional mode and times every path from it in
the shift mode, so the exception exists in the flow only.

Checks on the RTL
-----------------

The bench's ``runahead`` run now ends with six 128x2048 frames after a
drained 32x8 frame: with parity 0, history, IDs and then color held back
for 124 cycles after their row 7, and with parity 1, color, history and
then IDs sent 124 rows ahead alone after 8 common rows. Each block of 1,000
output rows from row 200 on must take exactly 1,000 cycles, and no 16 rows
more than 17. On the buffer of 3bc507b::

    runahead: rows 200 to 1199 in 1048 cycles
    runahead: rows 1200 to 2199 in 1048 cycles
    runahead: rows 2200 to 3199 in 1601 cycles
    BENCH FAIL ... output misses one beat per cycle in 1 of 6 runs

(color ahead alone, then 1,705, 1,726, 1,738 and 1,711 cycles; slowest
window 44 cycles for 16 rows at row 2211). The five other runs pass there
too, so the bench does not reproduce a slow frame with history held back
for 124 cycles. On fe74b38 all six runs take 1,000 cycles for every 1,000
rows, and the slowest window is 16 cycles.

.. list-table:: RTL checks on the new strip buffer
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/run_bench.sh``
     - 12 of 12 runs pass, 16.00 cycles per 16 rows; ``runahead`` 7.5 s
   * - sign-off lock, design, bench, mutants, coverage (``make function``
       and ``make coverage`` in a copy of the tree)
     - pass: bench 15 of 15 items, mutants 30 of 30 and 17 of 20 in
       control (1,137 s), coverage 471 of 471 and 198 of 198; no strip
       buffer mutant survives; survivors 92, 98 and 110
   * - ``make mutant-92-proof``, ``mutant-99-proof``, ``mutant-109-proof``
     - pass; the draw's 110 is the mutant that ``mutant-109-proof`` proves
       (``rtl/cbr_tile_sched.v`` line 146), renumbered by the new RTL
   * - ``make frame-time``
     - 230.42 us, as before
   * - ``make reset-x``, ``reset-random``, ``reset-random-broken``,
       ``top-smoke``
     - pass; the smoke test's full-bank check now fails on a write into
       the macros with 128 rows stored
   * - ``.ci/run`` with an empty HOME on a clean clone of fe74b38
     - rc 0, 27 minutes

Top (P16)
---------

``make top-final TOP_CORES=12`` at fe74b38. The netlist has 31,646
instances (P15: 26,051), 677 um2 more area, for the deferred registers and
the write-data multiplexers. Global placement took 2,492 s, under the load
of the checks above. At placement::

    Setup (slow): worst -68.5 ps, total negative -6955.5 ps over 272 endpoints
    Hold (fast): worst -4.2 ps, total negative -831.7 ps over 526 endpoints
    vt_util: SLVT 3623 of 35599 cells, 10.2% (limit 35.0%)
    vt_util: utilization 53.2% of 260335.2 um2 (limit 65.0%)

(P15: -48.7 ps over 97 endpoints.) The worst paths are P15's: ``rst_n``
into ``u_merge/m_out_tvalid`` and ``m_out_tready`` into the merge heads.
No ``scan_en`` path is among them. The tree stage trimmed its branches to
within 1.3 ps and found fewer SRAM inputs under hold than P15 (391 against
852, worst -9.4 ps); its repair added 6,566 cells and ended at -78.2 ps on
``u_merge/m_out_tvalid``::

    cts.tcl: branch arrivals at FF tiles 389.0 merge 374.4 row 386.8 distribution 374.6 upper 380.9 north 389.7
    cts.tcl: SRAM inputs before repair: 3168 timed, 391 under hold, worst hold slack -9.4 ps
    cts.tcl: timing repair added 6566 cells

A session on the tree stage's database (placement estimates, SS) showed
why the merge band's ungated registers miss: ``u_merge/m_out_tvalid`` and
the FIFO pointers clock at 754 to 760 ps and the reset copies in the south
at about 750 ps, against 812 ps for ``u_reset/rst_n_port`` and 785 ps for
the merge's gated flops. The same pattern is behind P15's miss from
``u_reset/rst_n_port`` into ``regions[28].u_copy``: in P15's ECO database
the copy's clock arrives at 445 ps (early derate) against 590 ps for the
port register, and a BUFx2 (``wire29421``) drives 50 fF at 330 ps of slew
on the way.

Global routing ended with no overflow (7.4% of the resources used), and
its repair left -74.6 ps at ``u_merge/words[15].entries[3]``'s enable.
Detailed routing took 56 minutes on 12 threads (P15: 78) and ended with 0
violations. The final report, on extracted parasitics::

    tns max -940.84
    wns max -27.91
    max slew violation count 401
    setup violation count 89
    hold violation count 10

(P15's base: -59.4 ps, TNS -3208.7 ps.) The worst path runs from
``m_out_tready`` into ``u_merge/write_pointer[2]``, whose clock arrives at
539 ps against a mean of 574 ps for the top's registers. ``make
top-final`` took 2 hours 50 minutes in all.

Partial sign-off of P16's base
------------------------------

``signoff run`` with ``--only slack,clocks,electrical,sdc,constrained``
and ``-j 3``, on a copy of ``signoff/cbr_top.toml`` whose ``[files]`` name
the base's ``6_final.odb`` and GDS (outside the repository), ran 1,213 s
beside the ECO::

    pass output_setup/shift/SS 0.16574 ns (at least 0), scan_en to scan_out[14]
    pass setup/shift/SS 1.7484 ns (at least 0), scan_en to u_distribution/lanes[5].tiles[0].u_load_gate/u_icg_clone_1/SE
    fail setup/func/SS: -0.018424 ns (at least 0), m_out_tready to u_merge/write_pointer[2]$_SDFFE_PN0P_/D; 57 of 23051 endpoints miss, by 0.3859 ns in all
    fail hold/func/FF: -0.018791 ns (at least 0), u_merge/words[3].head[28]$_DFFE_PN_/QN to u_tile_3_scan_lockup/D; 2 of 23051 endpoints miss, by 0.0353 ns in all
    fail slew/func/SS: 401 pins over; worst u_buffer_ids/_4325_/A2 0.4433 ns (at most 0.32), u_buffer_ids/_4324_/B 0.4433 ns (at most 0.32)
    PASS  clocks       10 of 10 items passed, 1212 s
    PASS  sdc          20 of 20 items passed, 1213 s
    figures: period_ns=0.88889 setup_slack_ns=-0.018424 hold_slack_ns=-0.018791 timed_endpoints=55675

The shift mode now meets the ``scan_en`` budget at every corner:

.. list-table:: Shift-mode setup from scan_en (ns)
   :header-rows: 1

   * - Paths
     - P15 after its Vt stage, SS / TT / FF
     - P16 base, SS / TT / FF
   * - into the scan enables
     - -2.617 / -1.194 / -0.508
     - +1.748 / +2.035 / +2.201
   * - into ``scan_out``
     - -3.580 / -2.434 / -1.876
     - +0.166 / +0.350 / +0.459

Functional setup reads +89.9 ps at TT and +140.0 ps at FF. Port registers
lie within 35.8 ps of the mean at SS (limit 44.4 ps), the clock slew is
35.9 ps at TT, and 55,675 endpoints are timed. The base's misses (setup,
hold at two scan and lockup endpoints, slew at 401 pins, the worst at two
gates inside the ID stream's strip buffer) are the ECO stage's to repair;
the full sign-off needs the threshold-voltage stage's database.

ECO
---

Two sections were added to the top's ECO edit for the misses of P15's ECO
(b24330b, a435d3c). Entry gates whose enables read under the setup goal get
the head gates' chain of BUFx4 ahead of their clock pins, as far as the
paths from their flops keep the goal. Registers that still read under the
goal at D get the same chain, as far as the paths they launch keep the goal
and their clock stays within 20 ps after the mean register clock. A session
on P15's ECO database (new nets unextracted) put 58 buffers on 41 entry
gates and 12 on 6 registers (3 on each of the reset copies 26 to 28), and
left the worst setup at -1.3 ps with the head section left out.

``make top-eco TOP_CORES=12`` at a435d3c ran 4,411 s, about 51 minutes of
it in the detailed route, which ended with 0 violations. The edit placed
11 head delay buffers, 4 entry delay buffers (``words[14]`` and
``words[15]``, ``entries[4]``, at -12.6 and -16.0 ps) and 19 register delay
buffers on the merge's pointers, counts, ``m_out_tvalid`` and
``m_out_tlast``::

    eco_edit.tcl: u_merge/write_pointer[2]$_SDFFE_PN0P_ at -29.1 ps of setup, clock at 539.0 ps (mean 574.2), 204.1 ps of room: 2 delay buffers
    eco_edit.tcl: u_merge/m_out_tvalid$_DFF_P_ at -15.8 ps of setup, clock at 535.9 ps (mean 574.2), 133.7 ps of room: 2 delay buffers

The setup repair, sizing only, then read +4.2 ps on its estimates; the
slew repair put 249 buffers on 466 nets and the hold repair 496 hold
buffers (5,715 cells added and 658 resized, by the ECO's own count)::

    eco: figure                         before      after
    eco: setup WNS slow (ps)             -27.9      -29.8
    eco: setup TNS slow (ps)            -940.5     -433.1
    eco: hold WNS slow (ps)               -7.5       28.2
    eco: hold WNS fast (ps)              -18.8        5.0
    eco: slew violations                   410          2

The misses from ``m_out_tready`` and ``rst_n`` into the merge band's
ungated registers are gone. 23 of the 24 endpoints under setup are entry
gates of words 10 to 15, the worst ``words[15].entries[1]`` at -29.7 ps,
and the last is ``u_control/in_flight[0]`` at -2.3 ps, all from
``u_tile_0/out_valid``. On the base only the two gates above read under
15 ps, so the full detailed route made these cross-die paths at least 45
ps slower, as it made P15's ``words[15].entries[2]`` 40 ps slower (-17.6
to -58.0 ps). 8b6c39b therefore delays the entry gates up to a goal of 60
ps on the base (``ECO_ENTRY_SETUP_GOAL``); that ECO has not been run. The
two slew violations are ``wire29406/Y`` (333.9 ps) and
``u_distribution/_3359_/Y`` (327.5 ps) against 320 ps.

Threshold-voltage stage and checks
----------------------------------

``make top-vt TOP_CORES=12`` (52 s for its swaps) swapped two drivers for
slew and one cell for hold, and swapped no clock buffer for the port
window::

    vt_eco: port registers after, worst 29.4 ps from the mean (u_merge/read_pointer[0]$_SDFFE_PN0P_/CLK at slow), 0 clock buffers swapped
    vt_eco: after, setup -29.8 ps at slow, hold 28.2 ps at slow, hold 6.1 ps at fast, 0 slew and 0 capacitance violations

The register delays of the ECO edit moved the port registers closer to the
mean (P15: 47.9 ps before its Vt stage). On the stage's database,
``signoff run signoff/cbr_top.toml -j 8 --only
slack,clocks,electrical,sdc,constrained --out build/signoff_partial_top``
read::

    PASS  electrical   13 of 13 items passed, 143 s
    FAIL  slack        33 of 36 items passed, 143 s
            fail setup/func/SS: -0.02976 ns (at least 0), u_tile_0/out_valid to u_merge/words[15].entries[1].u_entry_gate/u_icg/ENA; 24 of 23051 endpoints miss, by 0.4331 ns in all
            fail hold/func/FF: -0.001165 ns (at least 0), scan_in[7] to u_distribution/lanes[0].tiles[0].ids_word[2]$_DFF_P_/SI; 1 of 23051 endpoints miss, by 0.001165 ns in all
            fail hold/shift/FF: -0.001165 ns (at least 0), scan_in[7] to u_distribution/lanes[0].tiles[0].ids_word[2]$_DFF_P_/SI; 1 of 31638 endpoints miss, by 0.001165 ns in all
    PASS  constrained  19 of 19 items passed, 686 s
    PASS  sdc          20 of 20 items passed, 688 s
    figures: period_ns=0.88889 setup_slack_ns=-0.02976 hold_slack_ns=-0.001165 timed_endpoints=55675

(clocks passed 10 of 10 items). The shift mode's ``scan_en`` paths keep
their margin: +1.712, +2.012 and +2.183 ns into the scan enables and
+0.150, +0.343 and +0.457 ns into ``scan_out`` at SS, TT and FF.
Functional setup reads +104.2 ps at TT and +147.9 ps at FF, hold +20.4 ps
at SS and +8.2 ps at TT. Port registers lie within 29.4 ps of the mean at
SS (limit 44.4 ps) and the clock slew is 35.9 ps at TT. Sign-off reads the
flow's functional setup to 0.1 ps, but 7.3 ps less hold at FF than the
flow's +6.1 ps at the port path from ``scan_in[7]``.

.. list-table:: P15 and P16 after their threshold-voltage stages (sign-off, partial)
   :header-rows: 1

   * - Figure
     - P15
     - P16
   * - functional setup at SS
     - -58.0 ps, 24 endpoints
     - -29.8 ps, 24 endpoints
   * - hold at FF
     - +3.2 ps
     - -1.2 ps, 1 endpoint
   * - ``scan_en`` into scan enables at SS
     - -2.617 ns
     - +1.712 ns
   * - ``scan_en`` into ``scan_out`` at SS
     - -3.580 ns
     - +0.150 ns
   * - pins over the slew limit
     - 2
     - 0

``make top-vt-util`` passed (8.7% SLVT of 49,666 cells, 53.7%
utilization), and ``make scan-sim`` passed every chain of both levels.

Second ECO
----------

Two changes went into the ECO edit for the misses above. 8b6c39b delays
each entry gate whose enable reads under 60 ps on the base
(``ECO_ENTRY_SETUP_GOAL``), since the full detailed route took 40 to 45 ps
off these cross-die paths. ce9b828 and 6242d01 add a hold margin at the
port inputs. The flow's SDC counts every port budget from one register,
the one nearest the mean clock arrival over both corners
(``u_distribution/lanes[1].tiles[1].ids_word[25]``). Sign-off loads one
corner a run and picks the register nearest that corner's mean. On the Vt
database the flow's register clocked 7.7 ps after the mean at FF, so an
input launched 7.7 ps later in the flow than in sign-off. The clock pins
of the 1,546 registers behind the data inputs therefore get the SDC's hold
uncertainty plus that lag for the repairs only. ``scan_en``, ``rst_n``,
``m_out_tready`` and the ``tvalid`` inputs are left out, because their
fan-out is wide. A session on the Vt database moved the ``scan_in[7]`` path
from +6.1 to -2.5 ps with this margin, and back after it was unset. The
first run of 8b6c39b and ce9b828 stopped in the edit: it looked for the
reference register in the source SDC, which names none. 6242d01 reads it
from the base's written SDC, which the session loads.

``make top-eco TOP_CORES=12`` at 6242d01 then ran 4,532 s, with a peak of
25.8 GB, and its detailed route ended with 0 violations. On the base the
lag was 4.3 ps at FF, so those endpoints were repaired to 12.3 ps of hold
uncertainty. The edit placed these delay buffers:

- 11 head delay buffers.
- 47 entry delay buffers on the 28 entry gates of words 10 to 15 that read
  under 60 ps. ``words[14].entries[4]`` and ``words[15].entries[4]`` were
  under 0 ps and got 4 each.
- 36 register delay buffers on 27 registers.

The slew repair added 249 buffers and the hold repair 445 (6,163 cells
added and 651 resized)::

    eco: figure                         before      after
    eco: setup WNS slow (ps)             -27.9        7.1
    eco: setup TNS slow (ps)            -940.5        0.0
    eco: hold WNS slow (ps)               -7.5       24.6
    eco: hold WNS fast (ps)              -18.8        5.1
    eco: slew violations                   410          4

``make top-vt TOP_CORES=12`` swapped four drivers for slew and nothing for
hold or the port window, and it left 0 slew violations::

    vt_eco: port registers after, worst -31.4 ps from the mean (u_ingest_history/beat_data[275]$_DFF_P_/CLK at slow), 0 clock buffers swapped
    vt_eco: after, setup 7.1 ps at slow, hold 24.6 ps at slow, hold 5.1 ps at fast, 0 slew and 0 capacitance violations

Sign-off of P16
---------------

The first full run, ``signoff run signoff/cbr_top.toml -j 8 --out
build/signoff/cbr_top`` on the Vt database (65 minutes, 64 of them in the
DRC deck), passed 28 checks, among them slack, clocks, electrical, drc,
lvs, routing, ir and power. It failed two that read no layout:

    FAIL  levels       0 of 1 items passed, 0 s
            fail cbr_tile: build/signoff/cbr_tile/report.json says PASS, but changed since: rtl/cbr_strip_buffer.v, rtl/cbr_top.v
    FAIL  record       10 of 15 items passed, 0 s
            fail cell_area_um2: 6871.5, recorded as 5467.2 (within 109)
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail synth_cells: 31750, recorded as 23005 (within 460)
            fail timed_endpoints: 55675, recorded as 40768 (within 815)
            fail wire_length_um: 9.2367e+05, recorded as 8.8718e+05 (within 1.77e+04)
    figures: ... power_mw=302.43 period_ns=0.88889 setup_slack_ns=0.012659 hold_slack_ns=0.005082 timed_endpoints=55675 exceptions=1 excepted_endpoints=0

The tile's T18 sign-off had read the RTL before fe74b38, and the record
still held P13's figures. The timing of this database:

.. list-table:: P16 after its second ECO and Vt stage (sign-off)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - functional setup
     - +12.7 ps (``m_out_tready`` into ``words[0].head[5]``)
     - +103.5 ps
     - +148.3 ps
   * - functional hold
     - +24.2 ps (``scan_in[5]``)
     - +17.4 ps
     - +5.1 ps (``words[5].head[29]`` into ``u_tile_5_scan_lockup``)
   * - ``scan_en`` into scan enables (shift)
     - +1.709 ns
     - +2.011 ns
     - +2.181 ns
   * - ``scan_en`` into ``scan_out`` (shift)
     - +0.166 ns
     - +0.357 ns
     - +0.468 ns
   * - port registers from the mean (limit 44.4 ps)
     - 31.4 ps
     - 29.1 ps
     - 27.9 ps

No entry gate is among the five worst setup paths at SS any more (from
``m_out_tready`` into the heads of word 0, from a deferred-slot register
into an SRAM, from the distribution into tile 15, +12.7 to +14.3 ps), and
no ``scan_in`` path is among the five worst hold paths at FF (the fifth
reads +11.7 ps; the flow's reference register lagged the mean by 5.6 ps at
FF on this database). The clock slew is 36.0 ps
at TT. No pin is over the slew or capacitance limit; the worst slew is 320
ps at SS (``u_distribution/_3494_/Y``, at the limit). IR drop is 1.24% on
VDD and 1.83% on VSS, and the power is 302.4 mW at TT on the bench
workload (estimate: 3 mW per SRAM, and each tile at the 11.31 mW of its
own run). The DRC deck ran 258 rules with no violation, and routing found
no open, short or rule violation on 55,757 nets.

``signoff run signoff/cbr_tile.toml -j 6`` on T18 then passed again on
the current RTL (12 minutes), with the figures of T18's sign-off at
5553911::

    SIGNOFF PASS cbr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.024193 hold_slack_ns=0.010436 timed_endpoints=19526 exceptions=5 ...

``signoff run signoff/cbr_top.toml -j 6 --record --only
size,placement,routing,constrained,exceptions`` wrote the top's eight
figures of these checks to ``runs/signoff.csv`` (synth_cells 31,750,
cell_area_um2 6,871.5, wire_length_um 923,674, timed_endpoints 55,675,
exceptions 1, with the die and core areas and excepted_endpoints
unchanged). ``signoff run signoff/cbr_tile.toml -j 3 --release`` passed
with the same 28 checks.

``signoff run signoff/cbr_top.toml -j 10 --release --out
build/signoff/cbr_top_release``, on the same Vt database and the new
record, then passed every check (61 minutes, almost all of it in the DRC
deck, which ran beside the other checks)::

    PASS  drc          3 of 3 items passed, 3699 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_16_rows=16 synth_cells=31750 die_area_um2=2.6673e+05 core_area_um2=2.6034e+05 cell_area_um2=6871.5 wire_length_um=9.2367e+05 power_mw=302.43 period_ns=0.88889 setup_slack_ns=0.012659 hold_slack_ns=0.005082 timed_endpoints=55675 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS cbr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A plain ``signoff run`` of the top was not repeated after the record; the
release run ran the same 30 checks as the first run, with the release
bars.

Project checks on P16
---------------------

On the Vt database of the second ECO and T18:

- ``make top-vt-util``: PASS, 8.6% SLVT (4,313 of 50,114 cells), 53.7%
  utilization.
- ``make scan-sim``: every chain of both levels passes; the top's 16
  chains hold 4,256 to 4,438 flip-flops.
- ``make handoff``: every view of both levels written and read back.
- ``make flat-clock``: fails the specification's clock limits, as on P14.
  The tile's tree is unchanged, so these move only with the top's tree and
  its ECO delays::

    corner    insertion     spread    derated port group   lead min   lead max    sinks
    slow          616.4      146.0      190.4      114.2       30.1       60.6    69244
    fast          403.1      109.4      137.2       64.5       16.7       38.9    69244

  (P14: 610.1, 140.0, 184.5 and 97.5 ps at SS.) Flat hold reads +25.1 ps
  into a tile and +28.3 ps into the top or an SRAM at FF, and flat setup
  +87.6 and +115.4 ps at SS. The pending rows of ``signoff/pending`` now
  give these figures.

Not run: ``make signoff`` end to end from an empty build folder for this
RTL; the top's P16 stages were built stage by stage (``make top-final``,
``top-eco``, ``top-vt``) and the tile's T18 at 5553911.

