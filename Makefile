# Cappadocia-CBR build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TMPDIR := /tmp

include $(ROOT)/flow/tile.mk
include $(ROOT)/flow/top.mk
include $(ROOT)/flow/eco.mk

.DEFAULT_GOAL := help
.PHONY: help model cases bench tile-test top-smoke frame-time tests reset-x \
        reset-x-broken scan-sim scan-sim-broken ir-map flat-clock tile-clock flat-clock-broken coverage lock function early \
        tile-early ci images images-final images-clock signoff closure-checks

help:
	@echo "model       reference model checks and the rotation schedule"
	@echo "cases       regenerate the bench cases from the model"
	@echo "bench       every bench run on the RTL with Verilator"
	@echo "tile-test   tile unit tests at RF_DEPTH 24, 32 and 48"
	@echo "top-smoke   small top-level smoke test"
	@echo "frame-time  a full 3840x2160 frame on the RTL"
	@echo "reset-x     four-state reset simulation of the RTL top"
	@echo "scan-sim    scan shift through every chain of both final netlists"
	@echo "flat-clock  clock insertion and skew across both final levels"
	@echo "coverage    sign-off line and branch coverage of the bench"
	@echo "function    sign-off lock, design, bench and mutants of cbr_top"
	@echo "tile-place  tile synthesis, floorplan and placement"
	@echo "top-place   top synthesis, floorplan and placement"
	@echo "early       sign-off early checks of both levels"
	@echo "ci          what continuous integration runs"
	@echo "images      layout pictures of both placed levels"
	@echo "signoff     both levels to GDS and the sign-off runs"
	@echo "closure-checks  own checks on the final databases: Vt share and utilization,"
	@echo "            scan shift, reset simulations, flat clock"

# Model and tests
model:
	python3 model/test_model.py
	python3 model/schedule.py

cases:
	python3 tests/gen_cases.py

bench:
	bash tests/run_bench.sh

tile-test:
	bash tests/tile/run.sh

top-smoke:
	python3 tests/top/run_smoke.py

frame-time:
	bash tests/frame_time/run.sh

reset-x:
	bash tests/reset_x/run.sh

# The same run on a copy of the RTL with one reset removed, which must fail
reset-x-broken:
	bash tests/reset_x/run.sh --mutant

# Minimum-length resets from random start states, and the same runs on a copy
# of the RTL with one reset removed, which must fail
.PHONY: reset-random reset-random-broken mutant-92 mutant-99 mutant-99-proof mutant-92-proof mutant-92-proof-broken \
        mutant-99-proof-broken mutant-109-proof mutant-109-proof-broken
reset-random:
	bash tests/reset_random/run.sh

reset-random-broken:
	bash tests/reset_random/run.sh --mutant

# Sign-off's surviving control mutants on the bench and beside the original
mutant-92:
	bash tests/mutants/run.sh 92

mutant-99:
	bash tests/mutants/run.sh 99

# Mutant 99 never reaches a valid output beat, and a broken copy of the proof
# bench, which must be refuted
mutant-99-proof:
	bash tests/mutants/prove_99.sh

mutant-99-proof-broken:
	bash tests/mutants/prove_99.sh --broken

# Mutant 92 never changes m_out_tdata while m_out_tvalid is high, nor any
# other port, and two broken copies of its proof benches, which must be
# refuted
mutant-92-proof:
	bash tests/mutants/prove_92.sh

mutant-92-proof-broken:
	bash tests/mutants/prove_92.sh --broken

# Mutant 109 never changes an output of tile 1's scheduler, and a broken
# copy of its proof bench with one-cycle resets, which must be refuted
mutant-109-proof:
	bash tests/mutants/prove_109.sh

mutant-109-proof-broken:
	bash tests/mutants/prove_109.sh --broken

# Scan shift on the final netlists of both levels
scan-sim:
	python3 tests/scan/run_scan.py

# The same check on netlist copies with a broken link, a stuck scan enable
# and a stuck output gate, each of which must fail
scan-sim-broken:
	python3 tests/scan/run_scan.py --break swap
	python3 tests/scan/run_scan.py --break enable
	python3 tests/scan/run_scan.py --break gate

tests: model bench tile-test top-smoke reset-x

# Sign-off function checks
lock:
	signoff lock

function:
	signoff run signoff/cbr_top.toml -j 4 --only lock,design,bench,mutants \
		--out build/signoff_function

# Flat clock timing of the final netlists and parasitics of both levels,
# and of the tile alone
flat-clock:
	bash flow/common/flat_clock.sh

tile-clock:
	bash flow/common/flat_clock.sh --tile

# The tile check with limits that the tile meets, on a copy whose clock root
# buffer is a BUFx2, which must miss them
flat-clock-broken:
	bash flow/common/flat_clock.sh --tile --max-insertion 290 --max-skew 70 \
		--swap-cell clkbuf_0_clk=BUFx2_ASAP7_75t_R --expect-fail --out build/flat_clock/broken

coverage:
	signoff run signoff/cbr_top.toml -j 4 --only coverage --out build/signoff_coverage

# Early constraint checks on the placed tile and the synthesized top
tile-early: tile-place
	signoff run signoff/cbr_tile.toml -j 4 \
		--early build/tile/results/asap7/cbr_tile/base/3_place.odb \
		--out build/signoff_early_tile

early: tile-early top-early

# Continuous integration: function checks, the tile through placement, the
# top through its floorplan, and the early checks of both levels
# The top reads the placed tile's views, which tile-abstract writes beside
# the tile's base results.
CI_TILE_VIEWS = build/tile/results/asap7/cbr_tile/base
ci: lock model tile-test reset-x reset-x-broken function coverage tile-place tile-check tile-early tile-abstract
	$(MAKE) top-floorplan TILE_VIEWS=$(CI_TILE_VIEWS)
	$(MAKE) top-check-floorplan CHECK_ODB=$(ROOT)/build/top/results/asap7/cbr_top/base/2_floorplan.odb
	$(MAKE) top-early-synth TILE_VIEWS=$(CI_TILE_VIEWS)

# Layout pictures for the documents
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(ROOT)/flow/common/layout_image.tcl
images:
	IMAGE_DB=build/tile/results/asap7/cbr_tile/base/3_place.odb \
		IMAGE_FILE=doc/images/cbr_tile_place.png $(IMAGE)
	IMAGE_DB=build/top/results/asap7/cbr_top/base/3_place.odb \
		IMAGE_FILE=doc/images/cbr_top_place.png $(IMAGE)

# Layout pictures of both routed levels
images-final:
	IMAGE_DB=build/tile/results/asap7/cbr_tile/eco2/6_final.odb \
		IMAGE_FILE=doc/images/cbr_tile_final.png $(IMAGE)
	IMAGE_DB=build/top/results/asap7/cbr_top/vt/6_final.odb \
		IMAGE_FILE=doc/images/cbr_top_final.png $(IMAGE)

# The top's routed clock nets alone
TOP_IMAGE_DB ?= build/top/results/asap7/cbr_top/vt/6_final.odb
images-clock:
	IMAGE_DB=$(TOP_IMAGE_DB) IMAGE_CLOCK=1 IMAGE_FILE=doc/images/cbr_top_clock.png $(IMAGE)

# Drop map of the top's VDD from its sign-off run
IR_RUN ?= build/signoff/cbr_top
ir-map:
	IR_DB=build/top/results/asap7/cbr_top/vt/6_final.odb IR_CSV=$(IR_RUN)/ir/VDD.voltage.csv \
		IR_IMAGE=doc/images/cbr_top_ir.png openroad -no_init -exit -threads 4 flow/top/ir_map.tcl

# Both levels to GDS and through their ECO stages, the top through its
# threshold-voltage stage, then the sign-off runs, tile first
# The top is implemented on the views of the tile's first ECO round, and its
# ECO and threshold-voltage stages read those of the second.
signoff: tile-final
	$(MAKE) tile-eco
	$(MAKE) tile-abstract TILE_VARIANT=$(TILE_PLAN_VARIANT) TILE_VIEW_STAGE=6_final
	$(MAKE) tile-eco2
	$(MAKE) tile-abstract TILE_VARIANT=$(TILE_FINAL_VARIANT) TILE_VIEW_STAGE=6_final
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-eco
	$(MAKE) top-vt
	signoff run signoff/cbr_tile.toml -j 8 --out build/signoff/cbr_tile
	signoff run signoff/cbr_top.toml -j 8 --out build/signoff/cbr_top

# The project's own checks on the final databases, after make signoff:
# the top's threshold-voltage share and utilization, scan shift through both
# netlists, the reset simulations and the flat clock, which runs last since
# the top still misses its limits
closure-checks:
	$(MAKE) top-vt-util
	$(MAKE) scan-sim
	$(MAKE) reset-x
	$(MAKE) reset-random
	$(MAKE) flat-clock

# Hand-off views of both levels from their final databases, and the
# read-back check on a truncated Liberty, which must fail
HANDOFF_OUT ?= build/handoff
.PHONY: handoff handoff-broken
handoff:
	bash flow/handoff/handoff.sh --out $(HANDOFF_OUT)

handoff-broken:
	bash flow/handoff/handoff.sh --broken --out build/handoff_broken
