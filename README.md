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

**Status: not signed off.** Both levels reach GDS with the frozen RTL, with
no routing violation. The tile's sign-off run passes 25 of its 26 checks,
and its one failure (electrical: slew 0.4 ps over on two pins, and
`scan_out` without a port buffer) is in `signoff/pending`. The top's run
passes 20 checks, DRC, LVS and routing among them, and fails timing,
clocks, electrical, IR drop and the scan rewiring of the tile inputs in
equivalence, each listed with its cause in `signoff/pending` (P4).

**RTL freeze** is at commit eb40037. The last changes before it were
`m_out_tlast` loaded only with a beat (the four-state reset simulation found
it unknown for two cycles after reset) and the `scan_out` ports gated with
`scan_en`. The outlines are fixed at that netlist: the top at 730.378 by
365.189 um, the tile at 76.032 by 93.42 um, both at 52% utilization at the
floorplan as the specification counts it. From RTL freeze, CI also runs
coverage and the reset simulation, and later RTL changes need a reason from
a report, a review or a failing test.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func mode, slow corner | 0.888889 ns | tile sign-off: +1.3 ps setup at SS, +4.6 ps hold at FF | T5 at 97371a1 |
| Throughput | at most 17 cycles per 16 rows | 16.00 cycles per 16 rows | signoff bench at dcf5c39 |
| 3840x2160 frame | about 0.25 ms | 230.42 us (259,274 cycles) | `make frame-time` at 99a7e60 |
| Bit-exact output | every beat of frames up to 512x256 | 11 of 11 bench runs pass | signoff bench at dcf5c39 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants at dcf5c39 |
| Coverage | 90% of lines and branches | 100% of 463 lines, 100% of 179 branches | `make coverage` at dcf5c39 |
| Reset | no control output unknown after reset | passes | `make reset-x` at dcf5c39 |
| Tile size | about 24,000 cells | 20,493 synthesized, 22,532 routed, `RF_DEPTH` 48 | T5 |
| Tile utilization | 52% | 52% at the floorplan, 48.6% placed, 53.4% routed | T5 |
| Tile SLVT share | at most 35% | 30.9% placed, 27.7% routed | T5 |
| Tile clock | 190 ps insertion, 20 ps skew | 267.1 ps, 57.9 ps at SS (extracted, no derate) | `make tile-clock` on T5 |
| Tile IR drop | 0.5% | 0.43% | T5 sign-off |
| Tile power | | 11.05 mW on the bench workload | T5 sign-off |
| Top's own size | about 15,000 cells | 21,372 in the synthesis report | P3 |
| Top utilization, SLVT | 52%, at most 35% | 52.6% and 14.6% placed | P3 |
| Outline | 2:1 rectangle | 730.378 x 365.189 um | P3 |
| Top timing, func mode | met at every corner | -293 ps setup at SS, -120 ps hold at FF | P4 sign-off |
| Top routed | no violation | sign-off routing, DRC and LVS pass; 50,371 cells, 53.4% utilization, SLVT 9.0% | P4 |
| Clock insertion | at most 595 ps at SS | 882.9 ps at SS, 545.1 ps at FF (both levels flat, extracted, no derate) | `make flat-clock` on P4 |
| Clock skew | at most 100 ps over both levels | 414.8 ps at SS, 241.5 ps at FF | `make flat-clock` on P4 |
| SRAM clock lead | 30 to 50 ps | -70.9 to 340.3 ps at SS | `make flat-clock` on P4 |
| Top IR drop | 2.5% | 5.40% | P4 sign-off |
| Scan | every chain shifts | 16 chains of 4,167 to 4,309 flops pass | `make scan-sim` on P4 and T5 |

Run names refer to the records in [runs/](runs/runs.rst).

## Layout

The top is 730.378 by 365.189 um. From north to south it holds the input
registers under the stream pins, the 12 SRAMs with their logic channels,
the distribution registers, the 8 by 2 tile array and the output merge
above the result pins.

![cbr_top after placement](doc/images/cbr_top_place.png)

The tile is 76.032 by 93.42 um, with its inputs on the north edge and its
outputs on the south edge. Below are the routed top (P4) and the routed
tile (T5).

![cbr_top routed](doc/images/cbr_top_final.png)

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
| `make tile-final`, `make tile-abstract TILE_VIEW_STAGE=6_final` | the tile to GDS, then its LEF and Liberty views, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top stage by stage, with the tile's views |
| `make scan-sim` | scan shift through every chain of both final netlists |
| `make flat-clock`, `make tile-clock` | clock insertion and skew of both levels flat, or of the tile alone |
| `make images`, `make images-final` | layout pictures of both levels, placed or routed |
| `make signoff` | both levels to GDS and the sign-off runs |

The tile's stages are redone when the content of their inputs changes
(`flow/common/stage_guard.py`), not when only their dates do. The top's
later stages (`top-cts`, `top-route`, `top-final`) run from the stage
before them as it stands. The checks of the project's own are described in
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

- The top's clock tree misses the specification's clock budgets: both
  levels flat read 882.9 ps of insertion and 414.8 ps of skew at SS against
  595 ps and 100 ps, hold repair needed 23,040 buffers, and the top's
  timing, port skew and SRAM leads fail from it (P3, P4). The gated groups
  need clock gates cloned near their flops and balancing on their spread.
- The tile's tree, from the tree builder, reads 267 ps of insertion and
  58 ps of skew at SS against its budget of 190 ps and 20 ps (T5). A
  scripted gate-level tree was tried and set aside, because its sizing step
  read arrivals that did not match the timing reports.
- The top's drop is 5.4% against 2.5%, not analysed yet.
- Each tile's `scan_in` is rewired by scan stitching, which equivalence
  reports. Gating it with `scan_en` in the RTL would make it compare equal
  in functional mode. That is an RTL change after freeze, for the sign-off
  report's reason.
- The tile's electrical check fails on 0.4 ps of slew at two pins and on
  `scan_out` without a port buffer. The routed-database ECO that would fix
  both reroutes the whole tile and is not in the flow (T5).
- The top's own logic is 21,372 cells against the plan's 15,000.
- The top's stages after placement are not guarded by content.
