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

**Status: not signed off.** Neither level has reached `SIGNOFF PASS`.
The tile (T11) passes every timing, electrical, DRC, LVS and IR-drop check
(0.277% against 0.5%), 26 checks in all, and fails only the clock check, on 10 of its 3,811
clock pins at 64.7 ps of slew at TT against 60. The top's clock tree, now
timed with its wires (P7), puts its branch means within 18 ps of each other
at SS and 21 ps at FF (estimated) and needs 2,176 hold cells, but its first
global route (P8) stops on overflow at the tiles' center clock pins. The open items below give each miss with
its figure.

**RTL freeze** is at commit eb40037. Three changes followed it, each for a
sign-off result or a review case (9f1d323):

| Change | Reason |
|---|---|
| The reset pipeline ends in one register per region (30 copies, kept apart through synthesis), with the same number of stages | sign-off setup, -293 ps at SS from `u_reset/rst_n_core` into a merge clock-gate enable (P4) |
| Each tile's `scan_in` is gated with `scan_en` in the top's RTL | sign-off equivalence and rtl, 16 macro inputs differ once the chains are stitched (P4) |
| Color bits 31:30 are dropped at the tile's boundary and `m_out_tdata` bits 31:30 of each word are driven with 0 at the top | no register may hold a constant; the interface already gives these bits as 0 |

After them the bench, mutants, coverage, the tile unit tests and the reset
simulations ran again and passed (figures below).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 17 cycles per 16 rows | 16.00 cycles per 16 rows | sign-off bench, T10 run at 97a4f2b |
| Bit-exact output | every beat of frames up to 512x256 | 14 of 14 bench items pass | sign-off bench, CI rehearsal at 8b892c9 |
| Mutants | 26 of 30, 14 of 20 in control | pass, two control survivors (92, 99), each proven invisible at the ports (`make mutant-92-proof`, `make mutant-99-proof`) | sign-off mutants at 8b892c9; proof of 92 (both modes, about 10 minutes) on the RTL of 9164a4e |
| Coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off coverage at 8b892c9 |
| Reset | no control output unknown after reset | passes, and 12 of 12 random-start runs | `make reset-x`, `make reset-random` at 8560d0d |
| 3840x2160 frame | about 0.25 ms | 230.42 us (259,274 cycles) | `make frame-time` at 99a7e60 |
| Tile timing | met at every corner | +13.2 ps setup at SS, +10.5 ps hold at FF (sign-off) | T11 at 5820b16 |
| Tile clock | 200 ps insertion, 30 ps skew at SS | 258.8 ps, 58.3 ps spread at SS; 153.6 ps, 34.2 ps at FF (extracted, no derate) | `make tile-clock` on T10 |
| Tile clock slew | at most 60 ps at TT | 64.7 ps, 10 of 3,811 pins over (sign-off clocks) | T11 sign-off |
| Tile size | about 24,000 cells | 20,488 synthesized; its ECO added 21 cells to the routed tile | T11 |
| Tile utilization | 52% | 52% at the floorplan; cell area 3,694.3 um2 of a 6,741.6 um2 core routed | T11 sign-off |
| Tile IR drop | 0.5% | 0.277% (1.94 mV) | T11 sign-off |
| Tile power | | 11.29 mW on the bench workload | T11 sign-off |
| Top timing, func mode | met at every corner | -293 ps setup at SS, -120 ps hold at FF | P4 sign-off |
| Top routed | no violation | routing, DRC and LVS pass | P4 sign-off |
| Clock insertion | at most 595 ps at SS | 882.9 ps (P4, stock tree); the revised tree's branch means 575 to 593 ps at SS, 351 to 372 ps at FF (P8, estimated wires) | `make flat-clock` on P4; P8 tree stage |
| Clock spread | 60 ps at SS, 70 ps at FF, 100 ps derated | 414.8 ps at SS (P4); register clocks 531 to 619 ps at SS on the revised tree (P7, estimated) | `make flat-clock` on P4; P7 tree stage |
| SRAM clock lead | 30 to 50 ps at SS | 33 to 84 ps (P8, estimated); 576 of 3,168 SRAM inputs under hold at FF before repair, worst -26.9 ps | P8 tree stage |
| Top hold repair at the tree | hundreds of cells | 2,176 hold cells (14,101 in P6) | P8 tree stage |
| Top IR drop | 2.5% | 5.40% (P4); 1.48% estimated on the P4 database with the revised grid | P4 sign-off; `make ir-map` at 6feca12 |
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
tile (T11).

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
| `make tile-final`, `make tile-abstract TILE_VARIANT=eco TILE_VIEW_STAGE=6_final` | the tile to GDS, then its LEF and Liberty views, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top stage by stage, with the tile's views |
| `make tile-eco`, `make top-eco` | the ECO stage on a level's routed database (slew, hold and setup repair, incremental route), written as the `eco` variant that sign-off and the views read |
| `make scan-sim` | scan shift through every chain of both final netlists |
| `make flat-clock`, `make tile-clock` | clock insertion and skew of both levels flat, or of the tile alone |
| `make images`, `make images-final` | layout pictures of both levels, placed or routed |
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

- Neither level is signed off, so release 1.0 is not named.
- The tile's clock check fails on 10 of 3,811 clock pins, at 64.7 ps of
  slew at TT against 60 (T11). The leaf nets' slew comes from their wire,
  so the ECO stage split the four worst nets with a copy of their buffer,
  first among the far sinks and then beside the buffer; both made it worse
  (87.4 and 115.1 ps at SS against 71.8) and the split was taken out.
  Smaller clusters in the tile's tree were not tried.
- The tile's tree misses its budget of 200 ps insertion and 30 ps spread at
  SS. Three trees were routed: a scripted tree sized on estimates (T7,
  168.3 ps spread), the scripted tree with strength floors and a slew cap
  (T8, 99.9 ps, with 143 ps of leaf clock slew at TT, which fails
  sign-off), and the tree builder's own tree from the center pin (T10,
  258.8 ps and 58.3 ps). The cause is placement: each register-file
  entry's flops lie over about 30 by 60 um. Compact per-entry placement
  regions were not tried.
- The top's first global route on the tile's center clock pin (P8) stops
  on 1,345 overflow, every one on the eight column feeds into the tiles'
  pins, which the router gives no capacity. Letting the router finish
  with the congestion and replacing the feeds' guides failed in the flow's
  later incremental routes. A one-track pin with a fitted routing grid, or
  the side-edge pin of review row C4, needs the tile hardened again.
- The top's sign-off figures in the table are still those of P4 (stock
  tree): timing, clocks, electrical and IR drop are unmeasured on the
  revised tree, and so are the flat clock targets and the SRAM input hold
  after routing.
- Before the tree's timing repair, `m_out_tready` into the merge's cloned
  clock-gate enables missed setup by 82 ps at SS (P7 trial); it has no
  balanced buffer tree of its own.
- The top's hand-off views (`make handoff`) have not been built from a
  routed top of the revised tree; the tile's part was built and read back.
- `scan_en` is untimed in both sign-off modes, which hold it by case
  analysis; the integration notes give its timing.
