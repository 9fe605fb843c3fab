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

**Status: both levels reach `SIGNOFF PASS`.** `cbr_tile` (T14) passes 27
checks: +24.7 ps setup at SS, +4.25 ps hold at FF, clock pin slew 54.3 ps
at TT against 60, IR drop 0.28%. `cbr_top` (P10, with the hold mux on
`m_out_tready`, after its ECO stage and its threshold-voltage stage)
passes 29 checks in the full sign-off run at d9e49cb: setup +3.9 ps at SS,
hold +5.2 ps at FF, port registers 39.4 ps from the mean clock arrival at
SS against 44.4, DRC (258 rules), LVS, routing, gate-level simulation,
IR drop (1.15% VDD, 1.53% VSS against 2.5%) and power (296.6 mW); the
same run again after the threshold-voltage stage took sign-off's port
group (11d39d3) gave the same figures. P10's base was built before the
current pre-CTS script (0be85a9), so a build from a clean checkout redoes
the top's tree. The first such build (P11) missed setup after its ECO
stage; the second (P12, with the branch trim at the tree stage and the
repeaters from `rst_n` in the ECO edit) routes clean with +17.6 ps of
setup on its base, but its ECO stage leaves one endpoint at -12.7 ps
(`rst_n` into `u_merge/m_out_tvalid`, through the two repeaters that the
ECO edit put there; +20.3 ps on the base), so `make signoff` on a clean
checkout does not yet reproduce the pass. The flat clock figures still
miss their limits (open items below).

**RTL freeze** is at commit eb40037. Four changes followed it, each for a
sign-off result or a review case (the first three in 9f1d323):

| Change | Reason |
|---|---|
| The reset pipeline ends in one register per region (30 copies, kept apart through synthesis), with the same number of stages | sign-off setup, -293 ps at SS from `u_reset/rst_n_core` into a merge clock-gate enable (P4) |
| Each tile's `scan_in` is gated with `scan_en` in the top's RTL | sign-off equivalence and rtl, 16 macro inputs differ once the chains are stitched (P4) |
| Color bits 31:30 are dropped at the tile's boundary and `m_out_tdata` bits 31:30 of each word are driven with 0 at the top | no register may hold a constant; the interface already gives these bits as 0 |
| `m_out_tready` selects a hold mux in front of the output register and `m_out_tlast` instead of driving clock-gate enables; the merge's body entries are written at every beat (review row R5) | sign-off setup, -94.3 ps at SS from `m_out_tready` into the merge's entry gate enables, whose clock leads the port registers by 140 ps (P9) |

After them the bench, mutants, coverage, the tile unit tests and the reset
simulations ran again and passed (figures below). After the fourth, the
bench (11 runs, with a new check that `m_out_tdata` holds while
`m_out_tvalid` is 0, which fails on the RTL before it), sign-off's bench,
mutants and coverage, `make reset-x`, `make reset-random`, `make top-smoke`
and both mutant proofs ran again and passed.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 17 cycles per 16 rows | 16.00 cycles per 16 rows | sign-off bench, T10 run at 97a4f2b |
| Bit-exact output | every beat of frames up to 512x256 | 14 of 14 bench items pass | sign-off bench, CI rehearsal at 8b892c9 |
| Mutants | 26 of 30, 14 of 20 in control | pass, two control survivors, each proven invisible at the ports (`make mutant-92-proof`, `make mutant-99-proof`); since the merge change the draw numbers the second one 98 | sign-off mutants at 4e2d1cf (637 s); both proofs passed again on that RTL |
| Coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off coverage at 8b892c9 |
| Reset | no control output unknown after reset | passes, and 12 of 12 random-start runs | `make reset-x`, `make reset-random` at 8560d0d |
| 3840x2160 frame | about 0.25 ms | 230.42 us (259,274 cycles) | `make frame-time` at 99a7e60 |
| Tile sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks | T14 at acc2f14 (sign-off with `--record`) |
| Tile timing | met at every corner, with 10 ps of setup and 6 ps of hold kept for flat timing | +24.7 ps setup at SS, +4.25 ps hold at FF (sign-off): the hold aim is missed by 1.75 ps | T14 |
| Tile clock | 200 ps insertion, 30 ps skew at SS | 263.7 ps, 76.7 ps spread at SS; 167.2 ps, 56.1 ps at FF (extracted, no derate) | `make tile-clock` on T14 |
| Tile clock slew | at most 60 ps at TT | 54.3 ps, 0 of 3,811 pins over (sign-off clocks) | T14 sign-off |
| Tile size | about 24,000 cells | 20,488 synthesized; its ECO added 17 cells to the routed tile | T14 |
| Tile utilization | 52% | 52% at the floorplan; cell area 3,693.0 um2 of a 6,741.6 um2 core routed | T14 sign-off |
| Tile IR drop | 0.5% | 0.28% | T14 sign-off |
| Tile power | | 11.30 mW on the bench workload | T14 sign-off |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | P10 threshold-voltage stage, sign-off with `--record` at d9e49cb |
| Top timing, func mode | met at every corner | +3.9 ps setup at SS, +5.2 ps hold at FF; after the ECO stage alone +4.6 ps and -1.5 ps on 1 endpoint; before it -6.1 ps and -17.6 ps on 109 endpoints (P9: -94.3 ps, -29.5 ps) | P10 threshold-voltage stage, sign-off at d9e49cb |
| Top routed | no violation | ECO's detailed route 0 violations; sign-off DRC (258 rules), routing and LVS pass (P9: 22 M4.W.3/M5.W.3 markers at the clock center, fixed in 0be85a9) | P10 threshold-voltage stage, sign-off at d9e49cb |
| Clock insertion | at most 595 ps at SS | 619.0 ps at SS, 406.5 ps at FF (P10 base: 621.9 ps; P9: 611.9 ps; P4: 882.9 ps) | flat-clock script on P10's threshold-voltage stage with T14 |
| Clock spread | 60 ps at SS, 70 ps at FF, 100 ps derated | 164.3 ps at SS, 108.1 ps at FF, 207.9 ps derated; port group 123.5 ps (P10 base: 164.5 ps; P4: 414.8 ps at SS); sign-off's own clock check: port registers 39.4 ps from the mean at SS against 44.4, passes (fifth ECO: 46.0 ps, fails; P10 base: 41.4 ps) | flat-clock script on P10's threshold-voltage stage (same figures as the fifth ECO); sign-off at d9e49cb |
| SRAM clock lead | 30 to 50 ps at SS | -5.4 to 59.4 ps at SS, -7.6 to 40.3 ps at FF (extracted; fifth ECO -9.1 ps least at SS) | flat-clock script on P10's threshold-voltage stage |
| Top hold repair at the tree | hundreds of cells | 2,023 hold cells (P4: 23,040); the ECO stage then added about 4,965 hold buffers at 20 ps of margin | P9 tree stage; P10 fifth ECO |
| Top IR drop | 2.5% | 1.15% on VDD (8.06 mV), 1.53% on VSS (P4: 5.40%) | P10 threshold-voltage stage, sign-off at d9e49cb |
| Top power | | 296.6 mW on the bench workload at TT | P10 threshold-voltage stage, sign-off at d9e49cb |
| Scan | every chain shifts | 16 chains of 4,161 to 4,265 flops pass (P4 and T5: 4,167 to 4,309) | `make scan-sim` on P10 after its threshold-voltage stage and T14, at a2ec909, whose bench also checks `scan_out` as `scan_en` falls; `make scan-sim-broken` fails on all three broken copies there |

Run names refer to the records in [runs/](runs/runs.rst).

## Layout

The top is 730.378 by 365.189 um. From north to south it holds the input
registers under the stream pins, the 12 SRAMs with their logic channels,
the distribution registers, the 8 by 2 tile array and the output merge
above the result pins.

![cbr_top after placement](doc/images/cbr_top_place.png)

The tile is 76.032 by 93.42 um, with its inputs on the north edge and its
outputs on the south edge. Below are the routed top after its ECO and
threshold-voltage stages (P10), its routed clock nets alone, its VDD drop
map from the sign-off run at d9e49cb, and the routed tile (T14). The eight M7 feeds come down the
middle of each tile column onto the tiles' center clock pins.

![cbr_top routed](doc/images/cbr_top_final.png)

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
| `make reset-x` | four-state reset simulation of the RTL top in Icarus |
| `make frame-time` | a full 3840x2160 frame on the RTL |
| `make function`, `make coverage` | sign-off lock, design, bench and mutants, and coverage, of `cbr_top` |
| `make tile-final`, `make tile-abstract TILE_VARIANT=eco TILE_VIEW_STAGE=6_final` | the tile to GDS, then its LEF and Liberty views, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top stage by stage, with the tile's views |
| `make tile-eco`, `make top-eco` | the ECO stage on a level's routed database (slew, hold and setup repair, incremental route), written as the `eco` variant; the tile's is the one that sign-off and the views read |
| `make top-vt` | the top's threshold-voltage stage on its ECO database (`flow/top/vt_eco.tcl`): leaf clock buffers of port registers outside the clock window and cells on the last hold paths swapped to another threshold voltage of the same layout, no wire moved; written as the `vt` variant that the top's sign-off, pictures, flat clock and views read |
| `make scan-sim` | scan shift through every chain of both final netlists |
| `make flat-clock`, `make tile-clock` | clock insertion and skew of both levels flat, or of the tile alone |
| `make images`, `make images-final`, `make images-clock` | layout pictures of both levels, placed or routed, and the top's routed clock nets |
| `make signoff` | both levels to GDS and the sign-off runs |

The stages of both levels are redone when the content of their inputs
changes (`flow/common/stage_guard.py`), the tile's views included for the
top, not when only their dates do. The checks of the project's own are described in
[doc/checks.rst](doc/checks.rst). Link `build/` to a folder with room for
the databases before a full run.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `model/` | bit-exact reference model and the rotation schedule |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated bench cases, tile and top unit tests, frame-time test |
| `flow/` | constraints by mode and the flow scripts of both levels |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | the tile's design description for sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

- Release 1.0 is not named. Both levels pass sign-off, but the top's
  signed-off database (P10) comes from a base built before the current
  pre-CTS script (0be85a9), so `make signoff` on a clean checkout rebuilds
  the top's tree. P11, the first such build, routed clean but missed setup
  after its ECO (-67.2 ps at SS from `rst_n` into `u_merge/m_out_tvalid`,
  and the merge's entry gates fed by the tiles' `out_valid`); its record
  gives the causes: the ECO's slew repair left 161 um of wire behind one
  BUFx6f on the port-closing net, and the tree brought the tile branch
  13.6 ps after the merge branch. P12 (record P12) reuses P11's placement
  (the stage guard found its inputs unchanged) with two fixes: the tree
  stage trims each branch at the clock center to its aim (the tiles 20 ps
  before the others, the merge 4 ps after; every register branch within
  2 ps at SS on estimated wires), and the ECO edit puts repeaters on the
  long wires from `rst_n`. P12's base reads +17.6 ps of setup at SS on the
  flow's extraction (P11: -29.0), and its ECO found no setup violation
  under its 15 ps margin after the slew repair (P11: -71.7 ps). After the
  ECO one endpoint misses: `rst_n` into `u_merge/m_out_tvalid`, -12.7 ps at
  SS in the flow, through the two repeaters that P12's edit added on the
  port-closing net (+20.3 ps on the base, where the net's one wire met its
  slew target). The edit now keeps the repairs off the logic from `rst_n`
  instead (eb9f941), which would have left both P11's and P12's base
  route of that net alone; the ECO with it, about 83 minutes, has not been
  run. On P12's threshold-voltage stage, sign-off's slack, clocks and
  electrical checks read setup -10.6 ps at SS on that one endpoint, hold
  +4.8 ps at FF, port registers 37.6 of 44.4 ps with no clock swap, and
  electrical and clocks pass; the full sign-off was not run.
  `signoff run --release` has not been run.
- The tile keeps +4.25 ps of hold at FF (T14), 1.75 ps short of the 6 ps
  kept for flat timing at the top. The buffer that T14's ECO added for
  `u_outbuf/out_valid`'s clock loads the ungated flops' clock net; a second
  ECO round on the routed tile, with its extracted wires, was not run.
- The tile's tree misses its budget of 200 ps insertion and 30 ps spread at
  SS. Three trees were routed: a scripted tree sized on estimates (T7,
  168.3 ps spread), the scripted tree with strength floors and a slew cap
  (T8, 99.9 ps, with 143 ps of leaf clock slew at TT, which fails
  sign-off), and the tree builder's own tree from the center pin (T10,
  258.8 ps and 58.3 ps; with the smaller leaf clusters of T12, 257.5 ps
  and 71.2 ps; T14, signed off, 263.7 ps and 76.7 ps). The cause is placement: each register-file
  entry's flops lie over about 30 by 60 um. Compact per-entry placement
  regions were not tried.
- The top's clock tree misses its window measured flat on P9: 611.9 ps
  insertion and 145.9 ps spread at SS, 91.1 ps at FF, and the SRAM leads
  of 6.6 to 67.6 ps lie outside 30 to 50 ps. Read by group from P9's
  arrivals (`build/flat_clock/p9`): the SRAM clock pins, led on purpose,
  span 466.0 to 511.4 ps; the top's own flops 499.5 to 579.5 ps; each
  tile's flops span 71 ps inside it (528.8 to 600.1 ps in `u_tile_0`), so
  the tile's own tree alone exceeds the 60 ps window; and the tile columns
  arrive 18.5 ps apart (medians 560.9 ps in tiles 14 and 15, 579.4 ps in
  tiles 4 and 5), which with the tile's insertion sets the 611.9 ps. Inside each band, gate
  stand-ins with one to three flops reach their flops about 60 ps before
  ICGx5 gates with 16 to 21 flops; a sizing trial with delay cells as
  stand-ins gained 4 ps and was not kept (record P9). On P10's fifth ECO
  with T14 the flat figures are 619.0 ps insertion and 164.3 ps spread at
  SS.
- The `m_out_tready` miss of P9 (-94.3 ps at SS into the merge's gate
  enables) is gone with the hold mux of review row R5 (P10). The same kind
  of path, `s_ids_tvalid` into the ingest's capture gate enables, whose
  ICGx5 clock pin leads the port registers, missed by 6.1 ps on P10's
  base. The ECO's edit gives the buffer that drove eight of those enables
  a copy beside it for the far four; sign-off reads +4.6 ps at SS, while
  the flow's own extraction still reads -5.8 ps there (record P10), so the
  margin is thin. The structural fix is the hold-mux pattern of review row
  R5 for the ingest, an RTL change with a full top run, not made.
- Hold and port-register skew, the two misses of P10's fifth ECO, are
  closed by the threshold-voltage stage (`make top-vt`, record P10): 15
  ingest leaf clock buffers one step slower moved the earliest port
  register from -46.0 to -39.4 ps of the mean at SS (window 44.4 ps), and
  four launching flops swapped to their regular-Vt twins moved hold at FF
  from -1.5 to +5.2 ps. The stage's own aim, 6 ps inside the window, is
  missed by 1.0 ps: the two earliest leaves are regular-Vt already and it
  goes no higher in the tree. The double-width trunk rule that the ECO's
  route took off 25 clock nets of P10's base (46.0 ps against 41.4 ps on
  the base) is the cause of the early registers; a base built from the
  current pre-CTS script balances at the default width (P11, above).
- The top's ECO stage completes since a049065 (record P10). Two runs
  before had ended with "design has unrouted nets": the edit's new nets
  had no global route, because the edit ran outside an incremental global
  route session; the split now runs inside one, and the detailed-route
  hook stops before routing and names any net without a global route.
  Every ECO routes every signal net again (an incremental detailed route
  stopped twice on DRT-1231), 67 minutes on 12 threads, and its hold
  repair adds about 4,965 buffers at 20 ps of margin, the margin that the
  estimate error on new wires called for (SRAM inputs repaired to 10 ps
  read -10.5 ps at FF after the first full ECO's route).
- The full sign-off run at d9e49cb (8 jobs beside a top route, 73
  minutes, DRC last) gave `SIGNOFF PASS` for the top with 29 checks;
  signoff/pending is empty. A run started before the two pending rows were
  removed read slack and clocks passing and failed each on its stale row,
  and was stopped.
- The top's hand-off views were built from the threshold-voltage stage's
  database (`flow/handoff/handoff.sh --level top`) and read back (13
  files); the manifest names the commit as d9e49cb with uncommitted
  record files, and the run as unnamed.
- `scan_en` is untimed in both sign-off modes, which hold it by case
  analysis; the integration notes give its timing.
