# cbr_top flow settings

include $(dir $(DESIGN_CONFIG))/../common/settings.mk

export DESIGN_NAME     = cbr_top
export DESIGN_NICKNAME = cbr_top

export TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/top
SRAM_LEF      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Macro views
# The tile views come from the tile's own run. Point TILE_VIEWS elsewhere to
# try the floorplan with another abstract.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/tile/results/asap7/cbr_tile/eco

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/cbr_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/cbr_tile_slow.lib
export ADDITIONAL_GDS  = $(TILE_VIEWS)/6_final.gds

# The SRAM has a single typical view, so it is read at both corners and
# derated in the SDC.
export SLOW_LIB_FILES += $(SRAM_LIB) $(TILE_VIEWS)/cbr_tile_slow.lib
export FAST_LIB_FILES += $(SRAM_LIB) $(TILE_VIEWS)/cbr_tile_fast.lib

# Synthesis
# The tile is a hardened block, so its sources stay out and its Liberty
# view stands in for it.
export VERILOG_FILES          = $(filter-out $(PROJECT_ROOT)/rtl/cbr_tile%,$(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE               = $(TOP_FLOW_DIR)/cbr_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# Floorplan
# The outline is fixed at RTL freeze. It is the 2:1 die that a utilization
# setting of 52% gave for the frozen netlist, counting every instance at its
# outline, tiles and SRAMs included. The side margins are twice the top and
# bottom ones. Signals stop at M7, which leaves M8 and M9 to the supply.
export DIE_AREA             = 0 0 730.378 365.189
export CORE_AREA            = 4.32 2.16 726.03 362.88
export MAX_ROUTING_LAYER    = M7
export POST_FLOORPLAN_TCL   = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Scan chains
# Stitched once global placement has put every flop somewhere, in bands of
# 10 um, with one lockup latch ahead of each tile.
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_BAND_UM = 10

# Clock tree
# Timing repair waits for the hook, which hangs the SRAMs on the register
# tree and reads the SDC again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts.tcl
export TOP_SDC                = $(TOP_FLOW_DIR)/cbr_top_func.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Register branch levels (clock_levels.tcl), as in the tile, below band
# H-trees of 2^TOP_BAND_LEVELS taps
export TOP_BAND_LEVELS        = 4
export TOP_LEAF_FLOPS         = 24
export TOP_LEAF_TOLERANCE     = 4
export TOP_LEAF_SPAN_UM       = 30

# Global routing
# The repair after global routing runs again now that the tree meets its
# window; in P3 and P4 it stalled on the hold misses of a 415 ps skew, and
# skipping it also skipped its slew repair (827 pins over in P4).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/groute.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/droute.tcl

# Electrical margins, as in the tile
export SLEW_MARGIN = 5
export CAP_MARGIN  = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
