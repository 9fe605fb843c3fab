# cbr_tile flow configuration

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../common/settings.mk
export TILE_FLOW_DIR := $(PROJECT_ROOT)/flow/tile
TILE_FLOW := $(TILE_FLOW_DIR)

export DESIGN_NAME = cbr_tile
export DESIGN_NICKNAME = cbr_tile

# Sources
TILE_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(TILE_RTL)/cbr_tile*.v)) $(TILE_RTL)/cbr_clock_gate.v
ifneq ($(RF_DEPTH),)
export VERILOG_TOP_PARAMS = RF_DEPTH $(RF_DEPTH)
endif

# Constraints
export SDC_FILE = $(TILE_FLOW)/cbr_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# Floorplan
# Synthesis at the RTL's RF_DEPTH of 48 gives 3,065 um2 with 3,811 flops.
# Scan flops add 0.073 um2 and a tie cell 0.044 um2 for each flop, so the
# core needs 3,510 / 0.52 = 6,749 um2. The core is 73.872 x 91.26 um (52.1%),
# inside a 1.08 um margin for the pins. The width is a multiple of 1.728 um,
# which lies on the site, M5 and M7 grids, and the height a multiple of two
# rows.
TILE_WIDTH ?= 76.032
TILE_HEIGHT ?= 93.42
TILE_MARGIN = 1.08
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN) \
    $(shell awk 'BEGIN { print $(TILE_WIDTH) - $(TILE_MARGIN) }') \
    $(shell awk 'BEGIN { print $(TILE_HEIGHT) - $(TILE_MARGIN) }')
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export PIN_LAYER = M5
include $(TILE_FLOW)/clock_pin.mk
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Routing layers
# The top crosses the tile on M7, so the tile stops at M6.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Floorplan targets for the check
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_UTILIZATION_TOLERANCE = 6
export FLOORPLAN_INPUT_EDGE = north
export FLOORPLAN_OUTPUT_EDGE = south
export FLOORPLAN_CENTERED_PINS =
export FLOORPLAN_CENTER_PINS = clk

# Scan chains
# Stitched once global placement has put every flop somewhere, in bands of
# 5 um, about twelve flop rows.
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_BAND_UM = 5

# Clock tree
# The tree builder's own tree, from the center pin. A tree built by script
# (gates at their flops' centroid, leaves of 24 flops) was tried in two runs
# and routed with 99.9 ps of spread at SS and up to 143 ps of clock slew at
# TT on its leaves, against 60 ps, because each register-file entry's flops
# lie far apart (run record T7 and T8).
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
# Timing repair waits for the hook, which reads the SDC again once the tree
# is built, so that input hold counts from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl
export TILE_SDC = $(TILE_FLOW)/cbr_tile.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 12 sinks within 25 um
# T11's tree left four leaf nets whose far sinks saw 71.7 ps of slew at SS
# behind a 40 ps driver, so the leaf wire sets the slew.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25

# Timing and electrical margins
# Flat timing reads hold inside a block 4 to 6 ps worse than the block's own
# run. With a hold margin of 10 ps and a slew margin of 5%, sign-off read
# +1.1 ps of hold at FF and nine pins up to 2.8% over the slew limit (T8).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 18
export SLEW_MARGIN = 10
export CAP_MARGIN = 5

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/groute.tcl

