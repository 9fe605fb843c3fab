# cbr_tile flow targets

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TILE_ROOT)/flow/common/orfs.mk

TILE_CONFIG := $(TILE_ROOT)/flow/tile/config.mk
include $(TILE_ROOT)/flow/tile/clock_pin.mk
TILE_WORK ?= $(TILE_ROOT)/build/tile
TILE_VARIANT ?= base

# The tile's results of its first ECO round give the views that the top is
# implemented on, and those of its second round (the final database, which
# sign-off reads) the views that the top's ECO and threshold-voltage stages
# read. The second round adds only cells inside the tile, so the abstract
# stays the same and only the timing views change.
TILE_PLAN_VARIANT := eco
TILE_FINAL_VARIANT := eco2
TILE_FINAL_VIEWS = $(TILE_WORK)/results/asap7/cbr_tile/$(TILE_FINAL_VARIANT)
TILE_FINAL_VIEW_FILES = $(addprefix $(TILE_FINAL_VIEWS)/,cbr_tile.lef cbr_tile_slow.lib cbr_tile_typ.lib \
	cbr_tile_fast.lib 6_final.gds)
TILE_MAKE = cd $(TILE_ROOT) && $(call orfs,$(TILE_CONFIG),$(TILE_WORK),FLOW_VARIANT=$(TILE_VARIANT) $(1))
TILE_RUN = $(call TILE_MAKE,run RUN_SCRIPT=$(TILE_ROOT)/flow/common/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2) $(3))

.PHONY: tile-guard tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-check tile-clean

# Redo a stage when the content of its inputs changes
# The guard removes the first changed stage and every later one, and dates
# the results of unchanged stages in order, so that the flow's date rules
# agree with the content.
TILE_GUARD = cd $(TILE_ROOT) && python3 flow/common/stage_guard.py --level tile \
	--config $(TILE_CONFIG) --work $(TILE_WORK) --variant $(TILE_VARIANT) --flow-home $(FLOW_HOME)

tile-guard:
	$(TILE_GUARD)

tile-synth: tile-guard
	$(call TILE_MAKE,synth)
	$(TILE_GUARD) --record

tile-floorplan: tile-synth
	$(call TILE_MAKE,floorplan)
	$(TILE_GUARD) --record

tile-place: tile-floorplan
	$(call TILE_MAKE,place)
	$(TILE_GUARD) --record
	$(call TILE_RUN,report_timing,3_place,REPORT_STAGE=3_place)
	$(call TILE_RUN,vt_util,3_place,DESIGN_STAGE=3_place)

tile-cts: tile-place
	$(call TILE_MAKE,cts)
	$(TILE_GUARD) --record
	$(call TILE_RUN,clock_latency,4_cts,REPORT_STAGE=4_cts)

tile-route: tile-cts
	$(call TILE_MAKE,route)
	$(TILE_GUARD) --record

tile-final: tile-route
	$(call TILE_MAKE,finish)
	$(TILE_GUARD) --record
	$(call TILE_RUN,vt_util,6_final,DESIGN_STAGE=6_final)
	$(call TILE_RUN,clock_latency,6_final,REPORT_STAGE=6_final)

# Hold the placed tile to its floorplan targets
tile-check:
	$(call TILE_RUN,vt_util,3_place,DESIGN_STAGE=3_place)
	$(call TILE_RUN,check_floorplan,3_place,DESIGN_STAGE=3_place)

# Remove every stage from the floorplan on, for a new outline or pin plan
tile-clean:
	$(call TILE_MAKE,clean_floorplan clean_place)

# Write the tile's abstract and timing views, one corner a session
TILE_VIEW_STAGE ?= 3_place
TILE_VIEW_DIR = $(TILE_WORK)/results/asap7/cbr_tile/$(TILE_VARIANT)
.PHONY: tile-abstract
tile-abstract:
	for corner in slow typ fast; do \
		echo "tile-abstract: $$corner view from $(TILE_VIEW_STAGE)"; \
		VIEW_CORNER=$$corner VIEW_DB=$(TILE_VIEW_DIR)/$(TILE_VIEW_STAGE).odb \
		VIEW_SDC=$(TILE_ROOT)/flow/tile/cbr_tile.sdc VIEW_DIR=$(TILE_VIEW_DIR) \
		VIEW_SPEF=$(TILE_VIEW_DIR)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads 4 $(TILE_ROOT)/flow/tile/abstract.tcl \
			> $(TILE_VIEW_DIR)/abstract_$$corner.log 2>&1 || \
			{ tail -n 20 $(TILE_VIEW_DIR)/abstract_$$corner.log; exit 1; }; \
	done
