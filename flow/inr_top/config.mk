FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../common/settings.mk

export DESIGN_NAME = inr_top
export DESIGN_NICKNAME = inr_top
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/inr_top.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# slice views from the slice's own run
# The timing views are the copies held to the slice's port budgets, which
# the project's make writes beside the top's flow, so that the top's repair
# keeps the slice's margin.
SLICE_VIEWS ?= $(PROJECT_DIR)/build/inr_slice/views
SLICE_FLOW_VIEWS ?= $(WORK_HOME)/../slice_flow_views
export ADDITIONAL_LEFS = $(REGFILE_LEF) $(SLICE_VIEWS)/inr_slice.lef
export ADDITIONAL_LIBS = $(REGFILE_LIB) $(SLICE_FLOW_VIEWS)/inr_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/../6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_FLOW_VIEWS)/inr_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_FLOW_VIEWS)/inr_slice_fast.lib
# no budget-held copy exists at typical, so the top's typical view reads the
# slice's own
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_VIEWS)/inr_slice_typical.lib

# floorplan
# the head at the west end holds the ingress, the tree tables, dispatch and
# both merges. At 50 um the result merge's copy of the marks had no room in
# it and spread along the channel, which then overflowed; at 90 um it fits
# west of the tree tables.
HEAD_WIDTH = 90.0
# 71.82 um (266 rows) puts the south row's supply straps on the north row's
# 5.4 um grid with the row flush to the core's edge, so no sliver of rows is
# left under it. At 61.02 um global routing overflowed by 7,685 tracks,
# nearly all horizontal and around station E1.
CHANNEL_HEIGHT = 71.82
SLICE_GAP = 5.0

# head at the west end, four slices a row with plain channels between them,
# and the spine channel between the rows; the core keeps four rows and twenty
# sites clear of the edge
TOP_WIDTH := $(shell awk 'BEGIN { print $(HEAD_WIDTH) + 4 * $(SLICE_WIDTH) + 3 * $(SLICE_GAP) + 3.0 }')
TOP_HEIGHT := $(shell awk 'BEGIN { print 2 * $(SLICE_HEIGHT) + $(CHANNEL_HEIGHT) + 2.16 }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { print $(TOP_WIDTH) - 1.08, $(TOP_HEIGHT) - 1.08 }')
export HEAD_WIDTH SLICE_GAP
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
# rows end a whole plain channel away from each slice's side, so the
# channels and the sliver east of the last pair hold no rows, taps or cells
export MACRO_ROWS_HALO_X = $(SLICE_GAP)
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/tracks.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/stubs.tcl

# the final report's drop analysis needs M8 and M9 resistances, which the
# platform's wire values leave out and the flow loads in place of ours
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/set_rc.tcl

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# scan
# chains 0-31 run through the spine into the slices' own chains, whose
# lengths come from the slice's stitch report; the pclk flops take the last
export SCAN_CHAINS = clk:0-38 pclk:39
export SCAN_BLOCK_REPORT = $(SLICE_VIEWS)/../flow/reports/asap7/inr_slice/base/scan_chains.rpt

# placement
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/anchor.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release.tcl

# Hold repair before routing leaves misses of up to 30 ps for the routed
# repair, which reads the extracted wires and keeps 5 ps. Repaired to 5 ps
# at every stage, the routed top held its stream inputs 34 to 54 ps past
# hold at FF, with hold cells on the paths that bound setup at SS (+5.8 ps
# at sign-off, +0.2 ps in flat timing); with this margin it read +13.2 and
# +10.6 ps, and kept 2,285 hold cells against 3,378. A margin of -15 ps ended
# at +5.3 ps in the flow and was not kept.
export HOLD_SLACK_MARGIN = -30

# the routed repair aims 10 ps past zero: the flow's extraction and sign-off's
# differ by up to 6 ps on the stream inputs, and flat timing counts the port
# budgets from a mean that takes in the slices' registers, about 5 ps later.
# The same margin after the tree moved the whole layout and left ctl_res_free
# 5.7 ps short; 15 and 20 ps ended at +10.3 and +10.1 ps in the flow.
export ROUTED_SETUP_MARGIN = 10

# routing: signals up to M7, on two tracks in three; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
