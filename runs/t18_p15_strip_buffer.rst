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

What was not run
----------------

The top's ECO stage started at 05:09 and was still running when the
build's time ran out, so it was stopped, and nothing after the final report
of P15 exists: no ECO or threshold-voltage stage, no sign-off run of the
top, and none of the closure checks, flat clock or hand-off on P15. The
ECO marks the ``m_out_tready`` and ``rst_n`` trunks dont_touch for its
repairs (``flow/top/eco_edit.tcl``), so whether it can recover the
-59.4 ps on those paths is open. The tile's second ECO round and sign-off
were not run with ``--release``.

``.ci/run`` with an empty ``HOME`` on a clean clone of 5553911 passed in 35
minutes (load from the builds beside it).
