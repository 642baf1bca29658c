PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7

# cell choice
# LVT first gives the flops and the clock buffers; SLVT is held to 35% of the
# cells by the project's own check
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin. The weak cells are barred by their own prefixes
# rather than by the platform's *xp* rule, which would also bar the HB delay
# cells for good; those stay barred until the tree is built, since placement
# repair would take them as slow buffers, and hold repair gets them then.
# The platform overwrites DONT_USE_CELLS, so the flow gets this list on the
# command line.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* HB*_ASAP7*
SYNTH_DONT_USE = $(FLOW_DONT_USE)

# wire values
# the platform sets this later with a plain assignment, which override outlasts
override export SET_RC_TCL = $(COMMON_DIR)/set_rc.tcl

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# register file
REGFILE = fakeregfile_128x64
REGFILE_LEF = $(PLATFORM_DIR)/lef/$(REGFILE).lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/$(REGFILE).lib
export GDS_ALLOW_EMPTY = fake.*

# sources: the package first, then every module; each level names its top
RTL_FILES = $(PROJECT_DIR)/rtl/inr_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/inr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# floorplan plan, in um: slice outline from its cells at 63% of the rows once
# the scan flops are in (5,660 um2 of cells, 10% of it scan, and 2,200 um2
# of register files with halos, at 1.22:1), a whole number of sites and of
# 5.4 um strap pitches; the top's own sizes are in its config.mk
SLICE_WIDTH = 119.016
SLICE_HEIGHT = 97.2

# timing repair after the tree runs from POST_CTS_TCL, once the port
# budgets can count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
# the flow keeps SETUP_SLACK_MARGIN from the routing stage, whose repair
# hook takes the same margin under a name of its own
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_setup.tcl

# scan
# the flops become scan flops once the floorplan is built, and the chains
# are stitched by location after the first global placement; the top's
# POST_FLOORPLAN_TCL holds its track set-up, so the swap runs in the hook
# ahead of that placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_MAX_LENGTH = 2500

# placement
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
