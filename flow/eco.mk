# ECO stage of both levels

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SCRIPT := $(ECO_ROOT)/flow/common/eco.tcl
ECO_VARIANT := eco

# Margins in ps, and the tile's thread count
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5
ECO_CORES ?= 4
ECO_SETUP_REPAIR ?= 1
# 0 keeps the setup repair from buffering and cloning (flow/common/eco.tcl)
ECO_SETUP_BUFFERING ?= 1
# A level may repair slew and capacitance with other margins (percent) than
# its flow's; empty keeps the flow's SLEW_MARGIN and CAP_MARGIN.
ECO_SLEW_MARGIN ?=
ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) $(if $(ECO_SLEW_MARGIN),SLEW_MARGIN=$(ECO_SLEW_MARGIN)) \
	$(if $(filter 0,$(ECO_SETUP_BUFFERING)),ECO_SETUP_BUFFERING=0)

# The top runs in its own build folder unless told otherwise
TOP_WORK ?= $(TOP_BUILD)

.PHONY: tile-eco top-eco

# The tile's own edit: a buffer beside each clock sink far from its leaf
TILE_ECO_EDIT := $(ECO_ROOT)/flow/tile/eco_clock.tcl

# $(call eco_stamp,MODE,WORK_HOME,DESIGN,BASE_VARIANT,EDIT_SCRIPT,INPUT_FILES)
eco_stamp = python3 $(ECO_ROOT)/flow/common/eco_stamp.py $(1) \
	--base $(2)/results/asap7/$(3)/$(4) --results $(2)/results/asap7/$(3)/$(ECO_VARIANT) \
	--stamps $(2)/stamps/$(ECO_VARIANT) --script $(ECO_SCRIPT) $(if $(5),--extra $(5)) \
	$(foreach input,$(6),--input $(input)) $(ECO_SETTINGS)

# Run the ECO, then the flow's final report and GDS on its database
# The flow copies 6_final.sdc from 5_route.sdc, which the ECO variant does
# not have, so it is copied from the ECO's own SDC.
# $(call eco_run,CONFIG,WORK_HOME,DESIGN,BASE_VARIANT,ARGS,EDIT_SCRIPT,INPUT_FILES)
eco_run = \
	$(call orfs,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(5) $(ECO_SETTINGS) ECO_BASE_VARIANT=$(4) \
		$(if $(6),ECO_EDIT_TCL=$(6)) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco) && \
	$(call orfs,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(5) do-6_report do-gds) && \
	cp $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_1_fill.sdc $(2)/results/asap7/$(3)/$(ECO_VARIANT)/6_final.sdc && \
	$(call eco_stamp,record,$(2),$(3),$(4),$(6),$(7))

# Redo the ECO when the base results, the script or the margins change
# A check that finds the stage current exits 0, one that finds it out of
# date exits 3, and any other status is an error.
tile-eco:
	cd $(ECO_ROOT) && $(call eco_stamp,check,$(TILE_WORK),cbr_tile,$(TILE_VARIANT),$(TILE_ECO_EDIT)) || \
	{ [ $$? = 3 ] && $(call eco_run,$(TILE_CONFIG),$(TILE_WORK),cbr_tile,$(TILE_VARIANT),NUM_CORES=$(ECO_CORES),$(TILE_ECO_EDIT)); }

# The tile's second round, on the routed first round
# The first round repairs hold on the base's wires, and the full detailed
# route of the signal nets that follows moved the worst hold path under its
# margin: 4.3 ps at FF after a repair to 10 ps (run T15). The second round
# starts from the wires that sign-off reads; on a copy of T15 it added 11
# hold buffers and read +10.4 ps of hold at FF and +24.2 ps of setup at SS
# in sign-off's timing checks (run T16). The edit runs again so that the
# round repairs even where nothing violates; on a routed first round it
# finds no clock sink to move.
.PHONY: tile-eco2
tile-eco2: ECO_VARIANT = $(TILE_FINAL_VARIANT)
tile-eco2:
	cd $(ECO_ROOT) && $(call eco_stamp,check,$(TILE_WORK),cbr_tile,$(TILE_PLAN_VARIANT),$(TILE_ECO_EDIT)) || \
	{ [ $$? = 3 ] && $(call eco_run,$(TILE_CONFIG),$(TILE_WORK),cbr_tile,$(TILE_PLAN_VARIANT),NUM_CORES=$(ECO_CORES),$(TILE_ECO_EDIT)); }

# The top's ECO and threshold-voltage stages read the tile's final views
# The top's stages up to its final report are implemented on the views of
# the tile's first round (TILE_VIEWS). Its ECO takes the second round's in
# their place, which holds only while the two abstracts are the same file:
# a changed abstract redoes the top from its floorplan on the final views.
TILE_PLAN_VIEWS = $(if $(TILE_VIEWS),$(abspath $(TILE_VIEWS)),$(TILE_WORK)/results/asap7/cbr_tile/$(TILE_PLAN_VARIANT))
TOP_FINAL_ARGS = NUM_CORES=$(TOP_CORES) TILE_VIEWS=$(TILE_FINAL_VIEWS)
TILE_SAME_ABSTRACT = cmp -s $(TILE_PLAN_VIEWS)/cbr_tile.lef $(TILE_FINAL_VIEWS)/cbr_tile.lef || \
	{ echo "The tile's abstract in $(TILE_FINAL_VIEWS) differs from the one in $(TILE_PLAN_VIEWS) that the top was implemented on; redo the top on the final views."; exit 1; }

# The top's own edit: split capture-gate enables, delay the clocks of the
# merge's far head and entry gates, keep hold buffers off the stream handshake trunks
TOP_ECO_EDIT := $(ECO_ROOT)/flow/top/eco_edit.tcl

# The top repairs setup to 15 ps: sign-off's extraction read the worst port
# path into an ingest gate enable 7.8 ps worse than the flow's own (run P10:
# +1.7 ps in the ECO's report, -6.1 ps at sign-off). It repairs hold to
# 20 ps, and the edit adds 10 ps at the SRAM data inputs: after the detailed
# route, SRAM data inputs repaired to 10 ps on estimated wires read down to
# -10.5 ps at FF, and 5 other endpoints missed (P10's first full ECO);
# 25 ps at every endpoint added about 6,000 hold buffers (its second); at
# 12 ps, and 27 ps at the SRAMs, sign-off read 5 endpoints down to -7.8 ps
# at FF (its fourth).
top-eco: ECO_SETUP_MARGIN = 15
top-eco: ECO_HOLD_MARGIN = 20
# The top repairs slew to 30% under the limit: repaired to 5% on the base's
# wires, 109 pins (u_distribution inverters among them) read up to 361 ps
# against 320 after the ECO's detailed route; repaired to 20%, 4 pins read
# up to 328.6 ps at sign-off (P10's fourth full ECO).
top-eco: ECO_SLEW_MARGIN = 30
# The top's setup repair only sizes and swaps. On P15 with the edit's head
# clock delays, the ECO's repair started at -18.9 ps and its own reading,
# with each touched net on estimated wires, fell to -75.4 ps with buffering
# and cloning (that run was stopped before its route) and to -57.2 ps
# without; buffering also changes the routed topology, sizing does not.
top-eco: ECO_SETUP_BUFFERING = 0
top-eco:
	$(TILE_SAME_ABSTRACT)
	cd $(ECO_ROOT) && $(call eco_stamp,check,$(TOP_WORK),cbr_top,base,$(TOP_ECO_EDIT),$(TILE_FINAL_VIEW_FILES)) || \
	{ [ $$? = 3 ] && $(call eco_run,$(TOP_CONFIG),$(TOP_WORK),cbr_top,base,$(TOP_FINAL_ARGS),$(TOP_ECO_EDIT),$(TILE_FINAL_VIEW_FILES)); }

# The top's threshold-voltage stage: swaps on the ECO's routed database for
# the port registers' clock window and the last hold endpoints, with no wire
# moved (flow/top/vt_eco.tcl). It reads the ECO's own extraction.
# In P10's fifth ECO, sign-off read the port registers 46.0 ps from the mean
# at SS against a window of 5% of the period (44.4 ps), 28 registers early
# on two leaf buffers, and hold -1.5 ps at FF into a lockup latch, which
# swapping the launching flop to its regular-Vt twin made +8.6 ps. The flow's
# extraction reads clock arrivals about 35 ps later than sign-off's at SS,
# but their spread agrees within 2.6 ps, so the stage keeps 6 ps inside the
# window.
VT_VARIANT := vt
VT_SCRIPT := $(ECO_ROOT)/flow/top/vt_eco.tcl
VT_HOLD_TARGET ?= 5
VT_SETUP_FLOOR ?= 10
VT_PORT_MARGIN ?= 6
VT_PORT_WINDOW_PCT ?= 5
VT_SETTINGS = VT_HOLD_TARGET=$(VT_HOLD_TARGET) VT_SETUP_FLOOR=$(VT_SETUP_FLOOR) \
	VT_PORT_MARGIN=$(VT_PORT_MARGIN) VT_PORT_WINDOW_PCT=$(VT_PORT_WINDOW_PCT)

.PHONY: top-vt
top-vt: ECO_VARIANT = $(VT_VARIANT)
top-vt: ECO_SCRIPT = $(VT_SCRIPT)
top-vt: ECO_SETTINGS = $(VT_SETTINGS)
top-vt:
	$(TILE_SAME_ABSTRACT)
	cd $(ECO_ROOT) && $(call eco_stamp,check,$(TOP_WORK),cbr_top,eco,,$(TILE_FINAL_VIEW_FILES)) || \
	{ [ $$? = 3 ] && $(call eco_run,$(TOP_CONFIG),$(TOP_WORK),cbr_top,eco,$(TOP_FINAL_ARGS),,$(TILE_FINAL_VIEW_FILES)); }

# Threshold-voltage share and utilization of the top's final database, the
# one that sign-off reads
.PHONY: top-vt-util
top-vt-util:
	$(call TOP_RUN,vt_util,6_final,FLOW_VARIANT=$(VT_VARIANT) DESIGN_STAGE=6_final)

# The same check with an SLVT limit under the database's share, which must
# fail on that limit, not for another reason
.PHONY: top-vt-util-broken
top-vt-util-broken:
	mkdir -p $(TOP_ROOT)/build
	$(call TOP_RUN,vt_util,6_final_broken,FLOW_VARIANT=$(VT_VARIANT) DESIGN_STAGE=6_final MAX_SLVT_PCT=5) \
		> $(TOP_ROOT)/build/vt_util_broken.log 2>&1; status=$$?; \
	grep "^vt_util:" $(TOP_ROOT)/build/vt_util_broken.log; \
	[ $$status -ne 0 ] && grep -q "^vt_util: FAIL, SLVT share over its limit" $(TOP_ROOT)/build/vt_util_broken.log
