T18 and P15: strip buffers that hold 128 rows, and scan_en timed in shift
=========================================================================

Two faults of release 1.1 needed a new layout. A stream running alone
stopped at 66 rows, not at the 128 rows plus the input register that the
interface gives (section "Input streams"), and a source that sends 128-row
bursts on one stream at a time deadlocked. And no sign-off mode timed
``scan_en``: the functional mode holds it at 0 and both shift modes held it
at 1, so nothing checked the 400 ps that the interface gave it.

Cause and fix
-------------

The ping-pong strip buffer handed the writer's bank to the reader as soon
as the reader ran dry, even with one row in it, and stopped the writer
when its own bank was full. From reset the buffer swapped at rows 0 and 1,
so a lone stream got one row at the SRAM outputs, one in the reader's bank
and 64 in the writer's.

In 3bc507b each bank is a FIFO of its own, and a 128-entry record keeps
the bank of every stored row. A row goes to the bank that is not being
read, or to the emptier one when nothing is read, and a read waits a cycle
only when the other bank is full. ``tready`` is kept while the rows in the
banks, the row being written and the beat that may be accepted stay under
128, so 128 rows sit in the banks and one at the SRAM outputs.

In bfded18 the shift modes of both levels leave ``scan_en`` free, so its
paths to the scan flip-flops, the tiles and the clock-gate test enables are
timed against the 2.0 ns port budget of that mode. The top's flow now drops
only setup from ``scan_en``, so that its hold is repaired.

Checks on the RTL
-----------------

The bench's new ``runahead`` run (a791a65, with 7b93c36's proof beside it)
sweeps each stream alone after 0 to 64 common rows and then sends a
32x1024 frame in 128-row bursts. On the RTL before the change::

    runahead: color stream, 0 common rows: 66 rows ahead, not 129
    runahead: 195 runs, 0 passed, 195 failed
    bursts: deadlock: color stream stalled 1000 cycles at row 66 in burst 0, 0 of 1024 beats out at cycle 1079

On 3bc507b all 195 sweep runs transfer exactly 129 rows, and the burst
frame is bit-exact in 3,120 cycles.

.. list-table:: RTL checks on the new strip buffer
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/run_bench.sh``
     - 12 of 12 runs pass, 16.00 cycles per 16 rows
   * - ``make function`` (sign-off lock, design, bench, mutants)
     - pass: bench 15 of 15 items, mutants 30 of 30 and 17 of 20 in
       control (896 s); survivors 92, 98 and 109
   * - ``make coverage``
     - pass, 3 of 3 items
   * - ``make mutant-92-proof``, ``mutant-99-proof``, ``mutant-109-proof``
     - pass (30 min, 2 min, 7 s); 109 is new in this draw
   * - ``make frame-time``
     - 230.42 us, as before
   * - ``make reset-x``, ``reset-random``, ``top-smoke``
     - pass; the smoke test now also fails on a write into a full bank
       and on a bank read and written in one cycle
   * - ``make reset-random-broken``
     - the buffer's row count without its reset is caught in 12 of 12 runs

The first ``make function`` failed the design check with 15 bench runs
against the limit of 12, so the four new runs were folded into one.

Build
-----

The build machine was replaced after P14, so both levels were built from
an empty folder with the committed flow: the tile with the stages of
``make signoff`` (``tile-final``, ``tile-eco``, its views, ``tile-eco2``,
its views; 6 threads, the ECO rounds on 12), then the top stage by stage
with ``TOP_CORES=12``.

Tile (T18)
----------

The tile's RTL and flow constraints did not change, and T18 gave T15's and
T17's figures: synthesis to the final report in 79 minutes (under the
load of the checks above), the first ECO round 23 minutes with 17 cells
(setup +24.7 ps, hold +4.3 ps at FF), the second 763 s with 11 hold
buffers::

    eco: after, setup at slow worst 24.2 ps, total 0.0 ps over 0 endpoints
    eco: after, hold at fast worst 10.4 ps over 0 endpoints
    eco: after, 0 slew and 0 capacitance violations

Its first sign-off run (``signoff run signoff/cbr_tile.toml -j 2``)
passed every check but the record, whose figures the freed ``scan_en``
moved::

    fail exceptions: 5, recorded as 6 (within 0.02)
    fail timed_endpoints: 19526, recorded as 15600 (within 312)
    SIGNOFF FAIL cbr_tile (not signed off): 27 passed; failed: record; ...

``signoff run ... --record --only exceptions,slack`` and ``--only
constrained`` wrote the two figures to ``runs/signoff.csv``; the slack
check, with the shift mode now timing ``scan_en``, passed 30 of 30 items.
The full sign-off run again, on the same database, then passed::

    SIGNOFF PASS cbr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.024193 hold_slack_ns=0.010436 timed_endpoints=19526 exceptions=5 ...

``make tile-clock`` on T18 fails as on T17, with the same figures (263.7
ps insertion and 76.8 ps spread at SS).

Top (P15)
---------

Synthesis gave 26,183 cells (P13: 23,005); each strip buffer is 2,346
cells with its four SRAMs. Global placement took 1,507 s. At placement::

    Setup (slow): worst -48.7 ps, total negative -852.9 ps over 97 endpoints
    Hold (fast): worst -7.3 ps, total negative -946.1 ps over 524 endpoints
    vt_util: SLVT 3990 of 30448 cells, 13.1% (limit 35.0%)
    vt_util: utilization 52.9% of 260335.2 um2 (limit 65.0%)

(P13: -38.2 ps over 101 endpoints.) The worst paths are the ones of
earlier runs: ``rst_n`` into ``u_merge/m_out_tvalid``, ``slot_last`` into
the tiles and ``m_out_tready`` into the merge heads; none starts or ends
in a strip buffer. The tree stage trimmed its branches as in P13 and found
more SRAM inputs under hold, because the buffers' enables and addresses now
come from more logic::

    cts.tcl: trim round 2, branch arrivals tiles 601.8 merge 626.7 row 623.8 distribution 622.7 upper 622.3 north 621.1
    cts.tcl: SRAM inputs before repair: 3168 timed, 852 under hold, worst hold slack -32.8 ps
    cts.tcl: timing repair added 6301 cells

(P13: 352 under hold, -18.9 ps, 6,090 cells.) Global routing ended with no
overflow. Its repair ran 26 minutes and left setup at -127.9 ps on the
``rst_n`` path into ``u_merge/m_out_tvalid`` (203 endpoints) and hold at
-13.5 ps on ``u_reset/rst_n_port``. On global-route parasitics that path
has one 160 ps wire from the north half to the merge, and the register's
clock arrives 106 ps ahead of the reference register. P12's base read
+20.3 ps on the same path after detailed routing, as the notes of the
top's ECO edit give.

Detailed routing ran from 03:32 to 04:50 on 12 threads (P13: 53
minutes) and ended with 0 violations. The final report, on extracted
parasitics, and the ECO stage's reading of the same database::

    worst slack max -59.40
    tns max -3208.68
    hold violation count 8
    eco: before, setup at slow worst -59.4 ps, total -3208.8 ps over 175 endpoints
    eco: before, hold at fast worst -19.6 ps over 7 endpoints
    eco: before, 365 slew and 0 capacitance violations

P13's base read +17.6 ps of setup and -20.3 ps of hold at FF at the same
point, so P15's routed base is 77 ps worse in setup. Its worst paths run
from ``m_out_tready`` through the buffered handshake trunk into the merge
heads (``u_merge/words[15].head[26]``, -59.4 ps, launched from the
reference register at 596 ps), from ``u_tile_0`` into
``u_control/in_flight[5]`` (-15.4 ps), and from ``rst_n`` into
``u_reset/rst_n_port`` for hold (-19.9 ps). None of them passes through a
strip buffer; why the handshake paths lost that much against P13 was not
found, because P13's stage reports went with the old machine.

P15's ECO
---------

The first ECO, in the build that routed P15, did not finish: its hold
repair stopped on ODB-0372 (a load of a dont_touch net, at
``u_merge/_12331_/B1`` on the trunk of ``m_out_tready``), after its setup
repair had stalled at -55.7 ps on the head paths, whose trunk the edit kept
from the repairs.

The base's setup misses were read in sessions on its final database and
SPEF (probes outside the repository)::

    164   -59.4 m_out_tready -> u_merge/words[*].head[*]$_DFFE_PN_/D
      4   -15.4 u_tile_0/out_valid -> u_control/in_flight[*]$_SDFF_PN0_/D
      7   -17.6 u_tile_0/out_valid -> u_merge/words[*].entries[2..4].u_entry_gate/u_icg/ENA

The port is at x 368 um on the south edge and the 16 words' heads span x
45 to 690 um. The head gates of words 8 to 15 (the east half) clocked at
461.8 to 471.0 ps at SS, those of words 0 to 7 at 490.2 to 504.9 ps, and
the head paths read -4.4 ps (word 8) to -59.4 ps (word 15) on the east
side and -14.0 ps at word 0. The trunk from the port to word 15 is 13
buffers and an inverter (410 ps), two of its hops pairs of rebuffers side
by side.

Two remedies were tried on the base in scratch sessions:

- A rebuilt tree (a root buffer, repeaters every 80 um, 32-pin leaves) for
  ``m_out_tready`` and for the merge's ``hold`` and its two other gates of
  480 sinks. On placement estimates its worst path read -98.5 ps against
  -79.6 ps for the base's own tree, the trunk hops costing 57 ps each, so
  it was not used.
- A chain of BUFx4 ahead of each far head gate's clock pin: with 20
  buffers and unextracted new nets, the worst head setup went from -59.4
  to +7.6 ps at SS and the worst head hold from +29.6 to -1.3 ps at FF.

fe847cc put the second into the top's ECO edit, bounded so that no head
gate clocks more than 20 ps after the latest one, and freed the trunk of
``m_out_tready`` and every net that feeds only registers (the hold miss at
``u_reset/rst_n_port`` is on such a net). The edit placed 16 buffers::

    eco_edit.tcl: words[0] heads at -14.0 ps of setup, gate clock at 492.2 ps (latest 504.9): 1 delay buffers
    eco_edit.tcl: words[13] heads at -35.0 ps of setup, gate clock at 470.0 ps (latest 504.9): 2 delay buffers
    eco_edit.tcl: words[15] heads at -59.4 ps of setup, gate clock at 461.8 ps (latest 504.9): 2 delay buffers
    eco_edit.tcl: 16 head clock delay buffers

(words 0, 1, 2, 8, 9 and 12 one each, words 10, 11, 13, 14 and 15 two).
The repair then started at -18.9 ps on ``u_control/in_flight[5]``. With
buffering and cloning, the setup repair's own reading, which takes every
net that it touches onto estimated wires, fell to -75.4 ps at a merge entry
gate; sizing and swaps alone (``ECO_SETUP_BUFFERING=0``) took it to -57.2
ps, the first resize of the shared ``out_valid`` logic alone moving it from
-18.9 to -41.4 ps. In the ECO without buffering, the slew repair then put
268 buffers on 468 nets and resized 615 cells, and the hold repair added
303 hold buffers in 1,480 s (4,373 cells added in all, by the ECO's own
count, and 632 resized).

Three ECO launches were lost: one to an edit's wrong database name for the
head gates, one to a dont_touch mark set before its chain was whole
(ODB-0373), and the launch with buffering to an edit of ``eco.tcl`` made
while it ran, which OpenROAD reads as it goes (STA-0341 as its detailed
route was to start). Its relaunch was stopped in its detailed route, because
two detailed routes of the top took 43 of the machine's 47 GB. The ECO
that stands is the one without buffering (now the top's setting in
``flow/eco.mk``).

The ECO without buffering (``make top-eco`` at 7155c5f, 6 threads, its
folder renamed to the ``eco`` variant afterwards and its stamp checked
current) ran 9,247 s, 2 hours 1 minute of it in the detailed route, which
routes every signal net again and ended with 0 violations::

    eco: figure                         before      after
    eco: setup WNS slow (ps)             -59.4      -58.0
    eco: setup TNS slow (ps)           -3208.8     -725.9
    eco: hold WNS slow (ps)              -18.4       34.0
    eco: hold WNS fast (ps)              -19.6        9.4
    eco: slew violations                   365         10

The head paths now pass (words[13].head[25] is the worst hold endpoint at
+8.1 ps at FF, and no head path misses setup), but the ECO's final report
reads 24 endpoints under setup at SS::

    u_tile_0 -> u_merge/words[15].entries[2].u_entry_gate/u_icg  -57.96 (clock gating check, ENA)
    u_reset/rst_n_port -> u_reset/regions[28].u_copy/q         -49.70

The first runs from tile 0's ``out_valid`` at the west end (x 26 um)
through the merge's write logic at x 98 um and four BUFx12f hops of 47 to
77 ps each to word 15 at the east end, into an ICGx2 enable whose setup is
53 ps at 44 ps of slew; P15's base read -17.6 ps on it. The second crosses
from the reset port's register in the north to a reset copy in the merge
band. Both are single-cycle paths across most of the die, which the full
detailed route of the ECO lays out again; the repairs had left them alone
on the base's wires.

The threshold-voltage stage (``make top-vt``, 78 s for its swaps) moved
the port registers from 47.9 to 40.1 ps from the mean (one leaf clock
buffer, for ``u_distribution/lanes[1].tiles[0].col_a[0]``), swapped 4
drivers for slew and left 6 pins over the limit on one BUFx2 with no faster
twin (``wire29421``, into the reset copies), and found no endpoint under 5
ps of hold::

    vt_eco: after, setup -58.0 ps at slow, hold 34.0 ps at slow, hold 9.4 ps at fast, 2 slew and 0 capacitance violations

Partial sign-off of P15
-----------------------

With setup missed, the full sign-off (whose DRC takes most of an hour at
the top) was not run. ``signoff run signoff/cbr_top.toml -j 12 --only
slack,clocks,electrical,sdc,constrained --out build/signoff_partial_top``
on the threshold-voltage stage's database read::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_buffer_ids/u_bank1_high/wire29242/A 0.396 ns (at most 0.32), place20846/A 0.3421 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.057958 ns (at least 0), u_tile_0/out_valid to u_merge/words[15].entries[2].u_entry_gate/u_icg/ENA; 24 of 20882 endpoints miss, by 0.6434 ns in all
            fail output_setup/shift/SS: -3.5804 ns (at least 0), scan_en to scan_out[3]; 16 of 501 endpoints miss, by 22.15 ns in all
            fail setup/shift/SS: -2.6173 ns (at least 0), scan_en to u_merge/words[2].entries[0].data[2]$_DFF_P_/SE; 1681 of 28359 endpoints miss, by 1688 ns in all
            fail setup/shift/TT: -1.1943 ns (at least 0), scan_en to u_merge/words[2].entries[0].data[2]$_DFF_P_/SE; 744 of 28359 endpoints miss, by 401 ns in all
            fail setup/shift/FF: -0.50765 ns (at least 0), scan_en to u_merge/words[2].entries[0].data[2]$_DFF_P_/SE; 347 of 28359 endpoints miss, by 91.86 ns in all

(the TT and FF rows of ``output_setup/shift`` read -2.4338 and -1.876
ns), and passed ``clocks`` (10 of 10 items), ``constrained`` (19 of 19)
and ``sdc`` (20 of 20) in 1,210 s::

    figures: period_ns=0.88889 setup_slack_ns=-3.5804 hold_slack_ns=0.003166 timed_endpoints=50227
    SIGNOFF FAIL cbr_top (not signed off): 3 passed; failed: slack, electrical; not run: lock, design, ...

Its report gives functional setup of +110.8 ps at TT and +152.1 ps at FF,
hold of +34.0, +18.0 and +3.2 ps at SS, TT and FF (the flow read +9.4 ps
at FF), a port skew figure of 60.2 ps and a clock slew of 37.2 ps.
Sign-off's functional setup agrees with the flow's final report to 0.1
ps. The shift mode's paths from ``scan_en`` are new in sign-off since
bfded18, and the top misses their 2.0 ns port budget by far: at SS the
worst scan-enable pin settles 5.466 ns after the port, ``scan_out[3]``
4.552 ns after it. The fan-out from ``scan_en`` is a chain of about 40
BUFx3 to BUFx5 cells of 35 to 60 loads each, built by the placement's slew
and fan-out repair: the top's flow drops setup from ``scan_en``, so no
timing repair ever saw it. Both shift items stand in ``signoff/pending``
with these figures.

Project checks on P15
---------------------

On the threshold-voltage stage's database:

- ``make top-vt-util``: PASS, SLVT 4,526 of 42,933 cells (10.5%, limit
  35%), utilization 53.4% of 260,335.2 um2 (limit 65%).
- ``make scan-sim``: PASS, every chain of the tile (eco2) and of the top
  (this database) shifts.
- ``make flat-clock``: FAIL, as on P14. At SS: insertion 615.5 ps (limit
  595; P14 610.1), spread 135.6 ps (60; P14 140.0), 180.2 ps derated (100),
  port group 98.2 ps (44; P14 97.5), SRAM leads 15.0 to 72.6 ps (30 to 50;
  P14 24.2 to 62.7). At FF: spread 105.6 ps (70), port group 60.1 ps.
  The rows in ``signoff/pending`` keep P14's figures, the best of the
  attempts.

What was not run
----------------

The top's full sign-off, ``--record`` and ``--release`` were not run on
P15, and neither were ``make reset-x`` and ``reset-random`` on its
netlist (they simulate the RTL, which passed them at 3bc507b) or the
hand-off views. No second ECO was started: each takes over two hours here with
its full detailed route, and the first miss above needs a change that the
ECO does not make yet (the far entry gates' clocks, or a new placement).
The scan-enable fan-out needs a new placement of the top with ``scan_en``
timed in its flow.

``.ci/run`` with an empty ``HOME`` on a clean clone of 5553911 passed in 35
minutes (load from the builds beside it), and on one of 7155c5f in 31
minutes, beside the top's ECO.
