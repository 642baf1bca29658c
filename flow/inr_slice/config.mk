FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../common/settings.mk

export DESIGN_NAME = inr_slice
export DESIGN_NICKNAME = inr_slice
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/inr_slice.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB)

# floorplan
# die as planned; the core keeps four rows and twenty sites clear of the
# edge for the pin stubs
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { print $(SLICE_WIDTH) - 1.08, $(SLICE_HEIGHT) - 1.08 }')
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# pins: about 1,070 on one 119 um edge, so both vertical layers below M6
# take pins, two tracks apart; one track apart, the top's router found more
# nets than tracks along the edge
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# scan: four chains on clk
export SCAN_CHAINS = clk:0-3

# placement
export PLACE_DENSITY = 0.68
export HOLD_SLACK_MARGIN = 5

# timing repair after the tree aims 10 ps past zero, since the clock gates'
# enables from the input ports see a clock 180 ps earlier than the flops and
# missed by 2.6 ps when routed at a margin of none
export SETUP_SLACK_MARGIN = 10

# routing: the top's M7 passes over the slice
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
