# Cappadocia-CBR

Cappadocia-CBR is the checkerboard frame reconstructor of a console and
headset display processor. The GPU renders every other 2x2 quad of a frame,
and this block fills in the missing quads from the rendered pixels, a
motion-reprojected history frame and per-pixel object and primitive IDs. It
takes three 512-bit AXI4-Stream inputs (color, history, IDs), returns one
512-bit AXI4-Stream of resolved pixels, and resolves a 3840x2160 frame in
about 230 us.

It is hardened on ASAP7 at 1.125 GHz as a top level, `cbr_top`, with 12
`fakeram7_64x256` strip-buffer SRAMs and 16 placements of one hardened tile,
`cbr_tile`.

<img src="doc/images/cbr_top_final.png" width="560" alt="cbr_top routed">

**Status: `SIGNOFF PASS` at both levels on the current RTL; the project's
own flat clock check fails.** The current RTL has strip buffers that take
and give a row in every cycle at every fill level, and its shift mode
times `scan_en`:

- `cbr_tile` (T18, built from an empty folder at 5553911; its RTL and flow
  have not changed since): `SIGNOFF PASS`, 28 checks, setup +24.2 ps at SS
  and hold +10.4 ps at FF (`signoff run`, and `signoff run --release`,
  at 6242d01; record P16).
- `cbr_top` (P16: `make top-final` at fe74b38, then `make top-eco` and
  `make top-vt` at 6242d01): `SIGNOFF PASS`, 30 checks, in `signoff run
  --release` on these databases with the record of 30ce832; setup +12.7
  ps at SS, hold +5.1 ps at FF, IR drop 1.24% on VDD, 302.4 mW.
- `make flat-clock` on P16 and T18 still fails the specification's clock
  limits: 616.4 ps insertion against 595 ps and 146.0 ps spread at SS
  against 60 ps (section "Open items").

The picture above is P16 after its threshold-voltage stage.

Release 1.1 (commit 1ff0ee1), on the RTL before the change, passed
sign-off at both levels in `make signoff` on a clean clone: `SIGNOFF PASS`
for `cbr_tile` (T17, 27 checks) and for `cbr_top` (P14, 29 checks), and
`signoff run --release` then passed at both levels (section "Release
1.1"). `make flat-clock` on P14 and T17 failed the specification's clock
limits as it does on P16. Its strip buffers hold a lone stream at 66 rows
(section "RTL changes after freeze").

The figures in the table below are those of the current RTL: T18 and P16
where they come from a layout.

## Targets and measured results

Figures marked (estimate) rest on the SRAM's typical-only timing model or
on the tile's abstract and timing views, not on a flat layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 17 cycles per 16 rows | 16.00 cycles per 16 rows; 1,000 cycles for every 1,000 rows with one stream 124 rows ahead | sign-off bench at fe74b38 |
| Bit-exact output | every beat of frames up to 512x256 | 15 of 15 bench items pass (12 runs) | sign-off bench at fe74b38 |
| Mutants | 26 of 30, 14 of 20 in control | pass, 30 of 30 and 17 of 20 in control; three control survivors, each proven invisible at the ports (`make mutant-92-proof`, `make mutant-99-proof` for the draw's 98, `make mutant-109-proof` for the draw's 110) | sign-off mutants at fe74b38 (1,137 s) |
| Coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off coverage at fe74b38 |
| Reset | no control output unknown after reset | passes, and 12 of 12 random-start runs at the minimum reset length | `make reset-x`, `make reset-random` at 1ff0ee1 |
| 3840x2160 frame | about 0.25 ms | 230.42 us, the 259,223 cycles from the arrival of the first row to the last output beat | `make frame-time` at 3bc507b (99a7e60 before it, with the same figure), whose printed count of 259,274 cycles also holds the configuration beat's cycle and the 50 cycles that the bench waits after the frame |
| Tile sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | T18, `signoff run` at 6242d01 (built at 5553911); T17 in release 1.1 at 1ff0ee1 (first signed off at acc2f14) |
| Tile timing | met at every corner, with 10 ps of setup and 6 ps of hold kept for flat timing | +24.2 ps setup at SS, +10.4 ps hold at FF | T18 sign-off at 6242d01 |
| Tile clock | 200 ps insertion, 30 ps skew at SS | 263.7 ps, 76.8 ps spread at SS; 167.2 ps, 56.2 ps at FF (extracted, no derate): missed (T14: 76.7 and 56.1 ps) | `make tile-clock` on T17 at 1ff0ee1, and the same figures on T18 (record T18) |
| Tile clock slew | at most 60 ps at TT | 54.3 ps, 0 of 3,811 pins over | T18 sign-off at 6242d01 |
| Tile size | about 24,000 cells | 20,488 synthesized; its first ECO round added 17 cells, its second 11 hold buffers | T17, T18 |
| Tile utilization | 52% | 52% at the floorplan; 3,693.8 um2 of cells in a 6,741.6 um2 core | T18 sign-off at 6242d01 |
| Tile IR drop | 0.5% | 0.28% | T18 sign-off at 6242d01 |
| Tile power | | 11.31 mW on the bench workload | T18 sign-off at 6242d01 |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, with the release bars | P16 threshold-voltage stage, `signoff run --release` at 6242d01 with the record of 30ce832; P14 in release 1.1 at 1ff0ee1 |
| Top timing, func mode | met at every corner | +12.7 ps setup at SS, +5.1 ps hold at FF (estimate: tile views); the flow read +7.1 ps and +5.1 ps after the ECO and the threshold-voltage stage | P16 sign-off at 6242d01 |
| Top routed | no violation | ECO's detailed route 0 violations; sign-off DRC (258 rules), routing (55,757 nets) and LVS pass | P16 sign-off at 6242d01 |
| Top electrical | no slew or capacitance violation | 0; worst slew 320 of 320 ps at SS (`u_distribution/_3494_/Y`), at the limit | P16 sign-off at 6242d01 |
| Port registers | within 44.4 ps of the mean clock arrival | 31.4 ps at SS, with no clock buffer swapped | P16 sign-off at 6242d01 |
| Clock slew | at most 60 ps at TT | 36.0 ps, 0 of 8,256 clock pins over | P16 sign-off at 6242d01 |
| Clock insertion | at most 595 ps at SS | 616.4 ps at SS, 403.1 ps at FF: missed (P14: 610.1 ps; P4: 882.9 ps) | `make flat-clock` on P16 and T18 at 6242d01 |
| Clock spread | 60 ps at SS, 70 ps at FF, 100 ps derated, port group 44 ps | 146.0 ps at SS, 109.4 ps at FF, 190.4 ps derated, port group 114.2 ps: missed (P14: 140.0 ps at SS; P4: 414.8 ps) | `make flat-clock` on P16 and T18 at 6242d01 |
| SRAM clock lead | 30 to 50 ps at SS (estimate: typical SRAM view) | 30.1 to 60.6 ps at SS, 16.7 to 38.9 ps at FF | `make flat-clock` on P16 and T18 at 6242d01 |
| Top hold repair at the tree | hundreds of cells | 6,566 cells in the tree stage's repair with 391 SRAM inputs under hold before it (P4: 23,040 hold buffers); the ECO added 6,163 cells at 20 ps of hold margin | P16 |
| Top IR drop | 2.5% | 1.24% on VDD (8.65 mV), 1.83% on VSS (P4: 5.40%) (estimate: 3 mW per SRAM) | P16 sign-off at 6242d01 |
| Top power | | 302.4 mW on the bench workload at TT (estimate: 3 mW per SRAM, tiles from their own run) | P16 sign-off at 6242d01 |
| Threshold voltage and utilization | at most 35% SLVT, 65% utilization | 8.6% SLVT (4,313 of 50,114 cells), 53.7% of 260,335.2 um2 | `make top-vt-util` on P16 at 6242d01 |
| Scan | every chain shifts | 16 chains of 4,256 to 4,438 flops pass (3,811 of them in the tile) | `make scan-sim` on P16 and T18 at 6242d01 |
| Hand-off views | every view of both levels | written and read back | `make handoff HANDOFF_RUN="P16, T18"` at 30ce832 (the flow of 6242d01) |

Run names refer to the records in [runs/](runs/runs.rst).

## Release 1.1

Release 1.1 is commit 1ff0ee1. It adds the tile's second
ECO round (`make tile-eco2`, the `eco2` variant) to `make signoff`: the
first round repairs hold on the base's wires, and the full detailed route
that follows left the tile +4.25 ps of hold at FF; the second round starts
from the routed first round and leaves +10.4 ps. The top is still
implemented on the views of the first round; its ECO and
threshold-voltage stages read those of the second, are stamped by their
content, and stop if the two abstracts differ (they are the same file).

`make signoff TOP_CORES=12 ECO_CORES=12` ran once on a clean clone of
1ff0ee1 whose build folder was a copy of release 1.0's (runs T17 and
P14). The stage guard kept every stage of both levels up to the final
report, since their inputs had not changed; the command ran the tile's
second round, its views, the top's ECO and threshold-voltage stages and
both sign-offs, and exited 0 after 3 hours 52 minutes:

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

`signoff run --release` on each level, on the same databases, then gave
`SIGNOFF PASS` for both, with the same checks and figures. `lock` is not
applicable in a clone without the lock folder beside it; `make ci`
compares the lock. The project's own threshold-voltage and utilization,
scan shift, reset and hand-off checks pass on the release databases;
`make flat-clock` fails as on release 1.0 (record T17 and P14). Release
1.1 was not built from an empty build folder; release 1.0 was, with the
same flow up to the tile's first ECO round and the top's final report.

## Release 1.0

Release 1.0 is commit 9088294. It was built once from
nothing: `make signoff TOP_CORES=12 ECO_CORES=12` on a clean clone of it
with an empty build folder (runs T15 and P13). The stages of both levels
took 5 hours (the tile on 6 threads, the top on 12); the run was stopped
during the top's sign-off, and the same command, run again in that folder,
found every stage current under the stage guard, ran the two sign-offs and
ended with exit status 0:

    SIGNOFF PASS cbr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

`signoff run --release` on each level, on the same databases, then gave
`SIGNOFF PASS` for both, with the same checks and figures.
`lock` is not applicable in a clone without the lock folder beside it;
`make ci` compares the lock. Every figure of both sign-offs equals that of
P12 and T14, built stage by stage at b6e85df with the same flow and RTL.

What was signed off: `SIGNOFF PASS` with the release bars at both levels,
and the project's own threshold-voltage and utilization, scan shift,
reset and hand-off checks on the release databases (record P13). What was
open: the flat clock targets, which `make flat-clock` failed on the
release databases as on P12, the tile's hold aim (+4.25 ps against 6 ps,
met in release 1.1), and the items below.

## RTL changes after freeze

The RTL was frozen at commit eb40037. Six changes followed, each for a
sign-off result, a review case or a bench failure (the first three in
9f1d323, the fifth in 3bc507b, the sixth in fe74b38):

| Change | Reason |
|---|---|
| The reset pipeline ends in one register per region (30 copies, kept apart through synthesis), with the same number of stages | sign-off setup, -293 ps at SS from `u_reset/rst_n_core` into a merge clock-gate enable (P4) |
| Each tile's `scan_in` is gated with `scan_en` in the top's RTL | sign-off equivalence and rtl, 16 macro inputs differ once the chains are stitched (P4) |
| Color bits 31:30 are dropped at the tile's boundary and `m_out_tdata` bits 31:30 of each word are driven with 0 at the top | no register may hold a constant; the interface already gives these bits as 0 |
| `m_out_tready` selects a hold mux in front of the output register and `m_out_tlast` instead of driving clock-gate enables; the merge's body entries are written at every beat (review row R5) | sign-off setup, -94.3 ps at SS from `m_out_tready` into the merge's entry gate enables, whose clock leads the port registers by 140 ps (P9) |
| Each strip buffer keeps its two banks as FIFOs of their own with a 128-entry record of the bank of every stored row, in place of the ping-pong swap | a stream running alone stopped at 66 rows instead of 128 plus the input register, and a source of 128-row bursts on one stream at a time deadlocked (bench `runahead` and `bursts`, which fail on the RTL before it) |
| Each strip buffer is a ring of 128 slots whose consecutive rows alternate between the two banks; an incoming row whose bank is being read waits one cycle in a deferred register, and `tready` counts the row being read | with one stream more than a bank ahead, a read and a write met in one bank and the output fell to about 27 cycles per 16 rows (bench `runahead`, whose long frames with a stream 124 rows ahead fail on the RTL before it) |

After the fourth, the bench (11 runs, with a check that `m_out_tdata`
holds while `m_out_tvalid` is 0, which fails on the RTL before it),
sign-off's bench, mutants and coverage, `make reset-x`, `make
reset-random`, `make top-smoke` and both mutant proofs ran again and
passed.

After the fifth, the bench (12 runs; its `runahead` run fails on the RTL
before it), sign-off's bench, mutants and coverage, `make reset-x`, `make
reset-random` and `make top-smoke` passed on a791a65. The new RTL changed
the mutant draw, and its new control survivor 109 (the reset of one
scheduler flop in tile 1) has a proof of its own (`make mutant-109-proof`,
review row M3). `make mutant-92-proof` and `make mutant-99-proof` passed
again on that RTL (30 and 2 minutes).

After the sixth, the bench (12 runs; its `runahead` run now ends with six
128x2048 frames with one stream 124 rows ahead or held back, and fails on
the RTL before it), sign-off's bench, mutants and coverage, `make reset-x`,
`make reset-random`, `make reset-random-broken`, `make top-smoke`, `make
frame-time` and the three mutant proofs passed on fe74b38. No mutant of the
strip buffer survives, and the draw numbers the scheduler survivor 110,
the mutant that `make mutant-109-proof` proves (record P16).

## Layout

The top is 730.378 by 365.189 um. From north to south it holds the input
registers under the stream pins, the 12 SRAMs with their logic channels,
the distribution registers, the 8 by 2 tile array and the output merge
above the result pins. The tile is 76.032 by 93.42 um, with its inputs on
the north edge and its outputs on the south edge.

Below are the routed top's clock nets alone and its VDD drop map from P16's
sign-off run at 6242d01, and the routed tile (T18). The eight M7
feeds come down the middle of each tile column onto the tiles' center
clock pins.

![cbr_top clock nets](doc/images/cbr_top_clock.png)

![cbr_top VDD drop](doc/images/cbr_top_ir.png)

![cbr_tile routed](doc/images/cbr_tile_final.png)

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the installed sign-off command. It is the project's sign-off:
  only its verdict `SIGNOFF PASS` at every level counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys, Verilator and Icarus Verilog.
- KLayout, and Python 3 for the reference model and the case generator.

## Build and test

The test command is `make ci`, which continuous integration runs through
`.ci/run`. It checks the lock against the specification's limits, runs the
model checks, the tile unit tests, the four-state reset simulation and its
broken-RTL run, the sign-off function checks of `cbr_top` (design, bench
and mutants) and coverage, takes the tile through placement and writes its
views, takes the top through its floorplan, holds both to their floorplan
targets, and runs the sign-off early checks of both levels.

| Command | What it does |
|---|---|
| `make model` | reference model checks and the tile's rotation schedule |
| `make bench` | every bench run on the RTL with Verilator |
| `make tile-test` | tile unit tests at `RF_DEPTH` 24, 32 and 48 |
| `make reset-x`, `make reset-random` | four-state reset simulation of the RTL top in Icarus, and minimum-length resets from random start states |
| `make frame-time` | a full 3840x2160 frame on the RTL |
| `make function`, `make coverage` | sign-off lock, design, bench and mutants, and coverage, of `cbr_top` |
| `make tile-final`, `make tile-abstract TILE_VARIANT=eco TILE_VIEW_STAGE=6_final` | the tile to GDS, then its LEF and Liberty views, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top stage by stage, with the tile's views |
| `make tile-eco`, `make top-eco` | the ECO stage on a level's routed database (slew, hold and setup repair, full detailed route of the signal nets), written as the `eco` variant |
| `make tile-eco2`, `make tile-abstract TILE_VARIANT=eco2 TILE_VIEW_STAGE=6_final` | the tile's second ECO round on its routed first round, written as the `eco2` variant (the tile's final database, which sign-off reads), then its views; the top is implemented on the first round's views and its ECO and threshold-voltage stages read the second's, which they refuse if the two abstracts differ |
| `make top-vt` | the top's threshold-voltage stage on its ECO database: port-register leaf clock buffers outside the clock window, cells on the last hold paths and drivers over their slew or capacitance limit swapped to another threshold voltage of the same outline, no wire moved; written as the `vt` variant that the top's sign-off, pictures, flat clock and views read |
| `make signoff` | both levels to GDS and the sign-off runs, tile first |
| `make closure-checks` | after `make signoff`: the top's threshold-voltage share and utilization (`make top-vt-util`), scan shift through every chain of both final netlists (`make scan-sim`), the reset simulations and the flat clock (`make flat-clock`) |
| `make tile-clock` | the tile's clock insertion and skew alone |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels, with a manifest and a read-back check |
| `make images`, `make images-final`, `make images-clock`, `make ir-map` | layout pictures of both levels, placed or routed, the top's routed clock nets and its drop map |

The stages of both levels are redone when the content of their inputs
changes (`flow/common/stage_guard.py`), the tile's views included for the
top, not when only their dates do. The project's own checks are described
in [doc/checks.rst](doc/checks.rst); each has a target that runs it on a
broken input, which must fail. Link `build/` to a folder with room for the
databases before a full run. The top's detailed route takes about 25 GB,
and each sign-off run of the top 10 to 14 GB, so run one top sign-off at a
time.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `model/` | bit-exact reference model and the rotation schedule |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated bench cases, tile and top unit tests, frame-time, reset and scan tests |
| `flow/` | constraints by mode and the flow scripts of both levels, the ECO stages and the hand-off views |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | the tile's design description for sign-off |
| `doc/` | specification, interface, integration notes, the project's own checks, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

The misses that three attempts did not close stand in `signoff/pending`
under the project's own keys `flat_clock` and `tile_clock`, each with its
best figure, cause and attempts. Sign-off reads those rows but judges no
check by them.

- The top's flat clock misses its limits: 616.4 ps insertion against 595
  ps, 146.0 ps spread at SS against 60, 109.4 ps at FF against 70, and the
  SRAM leads of 30.1 to 60.6 ps at SS lie outside 30 to 50 ps (P16 at
  6242d01; P14 at 1ff0ee1: 610.1, 140.0 and 103.7 ps). Three trees
  were built and measured: the architecture's trunk and H-tree with branch
  roots matched by delay chains (P9, 611.9 ps and 145.9 ps), the same after
  the ECO with clock-buffer swaps (P10, 619.0 ps and 164.3 ps), and the
  branches trimmed to their aims at the tree stage (P12, 610.1 ps and 140.4
  ps). The tile's own tree spreads 76.7 ps inside each tile, more than the
  whole window, and the tile columns arrive about 18 ps apart, so the top's
  spread cannot close while the tile's tree stays as it is. Sign-off's own
  clock checks pass (P16: port registers 31.4 of 44.4 ps, clock slew 36.0 ps).
- The tile's tree misses its budget of 200 ps insertion and 30 ps spread at
  SS (T17: 263.7 ps, 76.8 ps). Three trees were routed: a scripted tree
  sized on estimates (T7, 168.3 ps spread), the same with strength floors
  and a slew cap (T8, 99.9 ps spread, 143 ps leaf clock slew at TT, which
  fails sign-off), and the tree builder's own tree from the center pin
  (T10 to T14). The cause is placement: each register-file entry's flops
  lie over about 30 by 60 um. Compact per-entry placement regions were not
  tried.
- The top keeps +5.1 ps of hold at FF (P16, from a merge head into the
  scan lockup latch of tile 5; P14: +4.5 ps), about the threshold-voltage
  stage's own aim of 5 ps.
- The top's worst slew at SS is 320 ps, at the limit of 320 ps (P16,
  `u_distribution/_3494_/Y`; P14: 318.7 ps). The threshold-voltage stage
  swaps only drivers that are over the limit, with no margin; a margin
  there was not tried.
- The flow's SDC counts the port budgets from the register nearest the
  mean clock arrival over both corners, and sign-off from the register
  nearest each corner's own mean. The top's ECO therefore repairs hold at
  the registers behind the data inputs with that register's lag added
  (6242d01), measured on the base (4.3 ps at FF on P16). After the ECO
  and the threshold-voltage stage the lag was 5.6 ps at FF, and no port
  path is among the five worst hold paths at FF in sign-off (the fifth
  reads +11.7 ps). The margin follows the base's lag, not the final one.
- Every top ECO routes all signal nets again, because incremental
  detailed routes stopped on DRT-1231. The detailed route of P16's first
  ECO took 51 minutes on 12 threads and P15's 121 minutes on 6; P16's
  second ECO took 76 minutes in all on 12. The ECO's setup repair stretches long wires, so the
  logic from `rst_n` and the stream handshake trunks are kept from the
  repairs, except nets that feed only registers (eb9f941, fe847cc), and
  the top's setup repair only sizes and swaps (7155c5f).
- The ingest's `s_ids_tvalid` paths into capture clock-gate enables are
  met at sign-off, but the structural fix of review row R5 (a hold mux in
  front of the ingest registers, as on the merge) was not made.
- The shift mode of both levels times `scan_en` against the 2.0 ns port
  budget of the interface's port table, and the top's flow times it with
  multicycle targets inside that budget (2.27 ns from the port to a scan
  enable, 0.98 ns to `scan_out`, against 3.0 and 1.0 ns in the shift
  mode). The tile meets it (T18 sign-off), and so does P16: +1.709 ns
  into the scan enables and +0.166 ns into `scan_out` at SS, +0.357 and
  +0.468 ns into `scan_out` at TT and FF (P16 sign-off at 6242d01).
- P16's routed base misses setup at SS by 27.9 ps in the flow's final
  report. The paths come from `m_out_tready` and `rst_n` into the merge
  band's ungated registers (the FIFO pointers and counts, `m_out_tvalid`),
  which clock about 35 ps before the mean register clock. The top's ECO
  edit delays the clocks of the far head gates, of the entry gates whose
  enables read under 60 ps on the base, and of the registers short of the
  setup goal (fe847cc, b24330b, a435d3c, 8b6c39b). The entry-gate goal
  allows for the full detailed route, which made the paths from tile 0's
  `out_valid` into the far entry gates 40 to 45 ps slower than on the
  base in P15's and P16's first ECOs. After the second ECO (6242d01),
  with 94 delay buffers, the top meets setup with +12.7 ps at SS. The tree
  is left as it is, with these registers clocked early; a change of the
  RTL or the placement that shortens the cross-die paths was not tried.
