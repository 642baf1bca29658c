# Dushanbe-INR build. Each level builds under build/LEVEL/; a stage runs
# again only when the content of its inputs changes.

NUM_CORES ?= 4
ifeq ($(filter 4 8,$(NUM_CORES)),)
$(error NUM_CORES is '$(NUM_CORES)': a run takes 4 or 8)
endif
export TMPDIR = /tmp

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include flow/common/settings.mk

# the project's own checks read each level's final results
TOP_RESULTS = build/inr_top/flow/results/asap7/inr_top/base
LAYOUT_SNAP = build
LAYOUT_SLICE_DEF = build/inr_slice/3_place.def
LAYOUT_TOP_DEF = build/inr_top/3_place.def
LAYOUT_TOP_ROUTED_DEF = build/inr_top/6_final.def
LAYOUT_SLICE_LEF = build/inr_slice/views/inr_slice.lef
LAYOUT_SLICE_SLOW_LIB = build/inr_slice/views/inr_slice_slow.lib
LAYOUT_SLICE_FAST_LIB = build/inr_slice/views/inr_slice_fast.lib
LAYOUT_TOP_DB = $(TOP_RESULTS)/3_place.odb
LAYOUT_TOP_ROUTED_DB = $(TOP_RESULTS)/6_final.odb
LAYOUT_TOP_ROUTED_SPEF = build/inr_top/6_final.spef
FLAT_TOP_NETLIST = build/inr_top/6_final.v
FLAT_SLICE_NETLIST = build/inr_slice/6_final.v
# flat timing reads the sign-off command's own extraction of each level
FLAT_TOP_SPEF = build/signoff/inr_top/parasitics/SS.spef
FLAT_SLICE_SPEF = build/signoff/inr_slice/parasitics/SS.spef
FLAT_SEGMENT_DEF = build/inr_top/6_final.def
FLAT_SEGMENT_LEF = build/inr_slice/views/inr_slice.lef
GATE_SLICE_NETLIST = build/inr_slice/6_final.v
GATE_TOP_NETLIST = build/inr_top/6_final.v
include tools/flow.mk
include tools/gatesim.mk
include tools/flat_timing.mk
include tools/equiv.mk
-include $(wildcard tests/*.mk)
-include murphi/model.mk

BUILD_DIR ?= build
SLICE = $(BUILD_DIR)/inr_slice
TOP = $(BUILD_DIR)/inr_top
SLICE_VIEW_STAGE ?= 6_final

# the README's pictures. The placement pictures hide the wires and the grid
# and show the standard cells, the register files and the slices (their
# obstructions on M4); 0.25 um a pixel is the coarsest scale at which each
# standard cell is still drawn, and 16 colours keep the files small. The
# grid picture shows M5 to M9 without signal wires.
PICTURE_PLACEMENT = {Layers/* false} {Layers/M4 true} {Nets/* false} {Instances/Physical/* false} {{Misc/Scale bar} true}
PICTURE_GRID = {Layers/* false} {Layers/M5 true} {Layers/M6 true} {Layers/M7 true} {Layers/M8 true} {Layers/M9 true} \
  {Nets/Signal false} {Nets/Clock false} {{Misc/Scale bar} true}
TOP_PICTURE_LEFS = $(REGFILE_LEF) $(abspath $(SLICE)/views/inr_slice.lef)

.PHONY: picture
picture: $(TOP)/6_final.def $(SLICE)/6_final.def
	mkdir -p doc/images $(TOP)/pictures $(SLICE)/pictures
	PICTURE_RESOLUTION=0.25 PICTURE_VIEW='$(PICTURE_PLACEMENT)' \
	  $(call picture,$(TOP)/6_final.def,$(TOP)/pictures/placement.png,$(TOP_PICTURE_LEFS))
	PICTURE_RESOLUTION=0.5 PICTURE_VIEW='$(PICTURE_GRID)' \
	  $(call picture,$(TOP)/6_final.def,$(TOP)/pictures/grid.png,$(TOP_PICTURE_LEFS))
	PICTURE_RESOLUTION=0.1 PICTURE_VIEW='$(PICTURE_PLACEMENT)' \
	  $(call picture,$(SLICE)/6_final.def,$(SLICE)/pictures/placement.png,$(REGFILE_LEF))
	convert $(TOP)/pictures/placement.png -colors 16 PNG8:doc/images/inr_top_placement.png
	convert $(TOP)/pictures/grid.png -colors 32 PNG8:doc/images/inr_top_grid.png
	convert $(SLICE)/pictures/placement.png -colors 16 PNG8:doc/images/inr_slice_placement.png

.PHONY: synth-slice place-slice route-slice views-slice check-slice report-slice synth-top place-top route-top check-top report-top ci FORCE

# the checks that run on every landing
.DEFAULT_GOAL := ci
ci:
	NUM_CORES=$(NUM_CORES) tests/run_ci.sh

synth-slice: $(SLICE)/synth/inr_slice.v
place-slice: $(SLICE)/3_place.def
route-slice: $(SLICE)/6_final.def
views-slice: $(SLICE)/views/inr_slice.lef
report-slice: $(SLICE)/3_place.timing $(SLICE)/6_final.timing
check-slice: $(SLICE)/3_place.def
	python3 flow/check_floorplan.py inr_slice $(SLICE)/3_place.def

synth-top: $(TOP)/synth/inr_top.v
place-top: $(TOP)/3_place.def
report-top: $(TOP)/3_place.timing
route-top: $(TOP)/6_final.def
check-top: $(TOP)/3_place.def
	python3 flow/check_floorplan.py inr_top $(TOP)/3_place.def
	python3 flow/check_vt.py --top $(TOP)/3_place.def --block inr_slice=$(SLICE)/3_place.def

# GDS dates are cleared before the results are kept, so that a rebuilt
# layout gives the same bytes as the one its sign-off run judged

# final results of a level's flow, copied only where their content changed,
# and renamed into place so that a run reading the old file keeps it:
# $(1) level, $(2) files, $(3) folder
define keep_results
	@for file in $(2); do \
	  cmp -s $(call flow_results,$(1))/$$file $(3)/$$file || \
	    { cp $(call flow_results,$(1))/$$file $(3)/.$$file.new && mv -f $(3)/.$$file.new $(3)/$$file; }; \
	done
	@touch $@
endef

# input stamps
# a stamp holds the sha256 of every input and the settings, and is rewritten
# only when that text changes, so the stage's date moves only with content
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# each stage's own scripts; settings.mk and the tool files reach every stage
SYNTH_FILES = flow/common/settings.mk $(TOOL_FILES)
PLACE_FILES = $(SYNTH_FILES) $(addprefix flow/common/,floorplan_setup.tcl scan_swap.tcl scan_stitch.tcl set_rc.tcl)
ROUTE_FILES = $(SYNTH_FILES) $(addprefix flow/common/,set_rc.tcl pre_cts.tcl post_cts.tcl regfile_clocks.tcl scan_reorder.tcl route_cleanup.tcl)
VIEW_FILES = $(SYNTH_FILES) flow/common/views.tcl

# slice
$(SLICE)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) constraints/inr_slice.sdc $(SYNTH_FILES),$(SYNTH_DONT_USE) $(ASAP7_USE_VT) $(TOOL_VERSIONS))

$(SLICE)/synth/inr_slice.v: $(SLICE)/synth.inputs
	$(call synthesize,inr_slice,$@,$(REGFILE_LIB),)

$(SLICE)/place.inputs: $(SLICE)/synth/inr_slice.v FORCE
	$(call stamp,$< constraints/inr_slice.sdc $(PLACE_FILES) $(wildcard flow/inr_slice/*),$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(SLICE)/3_place.def: $(SLICE)/place.inputs
	$(call run_flow,inr_slice,$(SLICE)/synth/inr_slice.v,place)
	$(call export_def,inr_slice,2_floorplan,$(SLICE)/2_floorplan.def)
	$(call export_def,inr_slice,3_place,$(SLICE)/3_place.def)
	$(call picture,$(SLICE)/3_place.def,$(SLICE)/3_place.png,$(REGFILE_LEF))

$(SLICE)/route.inputs: $(SLICE)/3_place.def FORCE
	$(call stamp,$< constraints/inr_slice.sdc $(ROUTE_FILES) flow/inr_slice/config.mk,$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(SLICE)/6_final.def: $(SLICE)/route.inputs
	$(call route_flow,inr_slice)
	python3 flow/gds_dates.py $(call flow_results,inr_slice)/6_final.gds
	$(call keep_results,inr_slice,6_final.def 6_final.gds 6_final.v 6_final.spef,$(SLICE))
	$(call picture,$(SLICE)/6_final.def,$(SLICE)/6_final.png,$(REGFILE_LEF))

$(SLICE)/views.inputs: $(SLICE)/$(SLICE_VIEW_STAGE).def FORCE
	$(call stamp,$< constraints/inr_slice.sdc $(VIEW_FILES),$(SLICE_VIEW_STAGE) $(TOOL_VERSIONS))

$(SLICE)/views/inr_slice.lef: $(SLICE)/views.inputs
	$(call write_views,inr_slice,$(SLICE_VIEW_STAGE),$(SLICE)/views)

# top
# The top's flow times the slices with copies of their views whose port arcs
# are held to the slice's budgets; sign-off and the budget check read the
# views themselves.
SLICE_FLOW_VIEWS = $(TOP)/slice_flow_views
SLICE_FLOW_LIBS = $(SLICE_FLOW_VIEWS)/inr_slice_slow.lib $(SLICE_FLOW_VIEWS)/inr_slice_fast.lib
SLICE_FLOW_VIEW_FILES = flow/slice_flow_view.tcl flow/slice_budgets.tcl constraints/inr_slice.sdc constraints/inr_top.sdc

$(SLICE_FLOW_VIEWS)/inr_slice_slow.lib: $(SLICE)/views/inr_slice.lef $(SLICE_FLOW_VIEW_FILES)
	@mkdir -p $(@D)
	tclsh flow/slice_flow_view.tcl constraints/inr_slice.sdc constraints/inr_top.sdc \
	  $(SLICE)/views/inr_slice_slow.lib $(SLICE)/views/inr_slice_slow.clock "setup hold" $@

$(SLICE_FLOW_VIEWS)/inr_slice_fast.lib: $(SLICE)/views/inr_slice.lef $(SLICE_FLOW_VIEW_FILES)
	@mkdir -p $(@D)
	tclsh flow/slice_flow_view.tcl constraints/inr_slice.sdc constraints/inr_top.sdc \
	  $(SLICE)/views/inr_slice_fast.lib $(SLICE)/views/inr_slice_fast.clock hold $@

$(TOP)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) constraints/inr_top.sdc $(SYNTH_FILES),$(SYNTH_DONT_USE) $(ASAP7_USE_VT) $(TOOL_VERSIONS))

$(TOP)/synth/inr_top.v: $(TOP)/synth.inputs
	$(call synthesize,inr_top,$@,$(REGFILE_LIB),inr_slice)

$(TOP)/place.inputs: $(TOP)/synth/inr_top.v $(SLICE)/views/inr_slice.lef $(SLICE_FLOW_LIBS) FORCE
	$(call stamp,$< $(SLICE)/views/* $(SLICE_FLOW_LIBS) constraints/inr_top.sdc $(PLACE_FILES) $(wildcard flow/inr_top/*),$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(TOP)/3_place.def: $(TOP)/place.inputs
	$(call run_flow,inr_top,$(TOP)/synth/inr_top.v,place)
	$(call export_def,inr_top,2_floorplan,$(TOP)/2_floorplan.def)
	$(call export_def,inr_top,3_place,$(TOP)/3_place.def)
	$(call picture,$(TOP)/3_place.def,$(TOP)/3_place.png,$(REGFILE_LEF) $(abspath $(SLICE)/views/inr_slice.lef))

$(TOP)/route.inputs: $(TOP)/3_place.def $(SLICE_FLOW_LIBS) FORCE
	$(call stamp,$< $(SLICE)/views/* $(SLICE_FLOW_LIBS) constraints/inr_top.sdc $(ROUTE_FILES) flow/inr_top/config.mk,$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(TOP)/6_final.def: $(TOP)/route.inputs
	$(call route_flow,inr_top) || { python3 flow/check_final.py inr_top $(call flow_logs,inr_top)/6_report.log signoff/pending && $(call gds_flow,inr_top); }
	python3 flow/gds_dates.py $(call flow_results,inr_top)/6_final.gds
	$(call keep_results,inr_top,6_final.def 6_final.gds 6_final.v,$(TOP))
	@if [ -f $(call flow_results,inr_top)/6_final.spef ]; then \
	  cmp -s $(call flow_results,inr_top)/6_final.spef $(TOP)/6_final.spef || cp $(call flow_results,inr_top)/6_final.spef $(TOP)/; \
	else rm -f $(TOP)/6_final.spef; fi
	$(call picture,$(TOP)/6_final.def,$(TOP)/6_final.png,$(REGFILE_LEF) $(abspath $(SLICE)/views/inr_slice.lef))

# placed timing of each level
$(SLICE)/3_place.timing: $(SLICE)/3_place.def
	$(call report_stage,inr_slice,3_place,$@)
	python3 flow/check_slack.py inr_slice $@ signoff/pending

$(SLICE)/6_final.timing: $(SLICE)/6_final.def flow/common/report_stage.tcl
	$(call report_stage,inr_slice,6_final,$@)
	python3 flow/check_slack.py inr_slice $@ signoff/pending

$(TOP)/6_final.timing: $(TOP)/6_final.def flow/common/report_stage.tcl
	$(call report_stage,inr_top,6_final,$@)
	python3 flow/check_slack.py inr_top $@ signoff/pending

$(TOP)/3_place.timing: $(TOP)/3_place.def
	$(call report_stage,inr_top,3_place,$@)
	python3 flow/check_slack.py inr_top $@ signoff/pending

# routed checks of each level: router violations, utilization, Vt share,
# and at the top the reserved M7 tracks and the slice budgets in all eight
# placed contexts
flow_logs = $(call flow_work,$(1))/logs/asap7/$(1)/base
flow_reports = $(call flow_work,$(1))/reports/asap7/$(1)/base

.PHONY: check-routed-slice check-routed-top signoff
check-routed-slice: $(SLICE)/6_final.timing
	python3 flow/check_route.py inr_slice $(call flow_logs,inr_slice)/5_2_route.log $(call flow_reports,inr_slice)/5_route_drc.rpt signoff/pending
	python3 flow/check_utilization.py inr_slice $(SLICE)/6_final.def
	python3 flow/check_vt.py --top $(SLICE)/6_final.def

check-routed-top: $(TOP)/6_final.timing
	python3 flow/check_route.py inr_top $(call flow_logs,inr_top)/5_2_route.log $(call flow_reports,inr_top)/5_route_drc.rpt signoff/pending
	python3 flow/check_utilization.py inr_top $(TOP)/6_final.def --lef $(SLICE)/views/inr_slice.lef
	python3 flow/check_vt.py --top $(TOP)/6_final.def --block inr_slice=$(SLICE)/6_final.def
	python3 flow/power_sources.py --check signoff/inr_top.toml $(TOP)/6_final.def
	$(MAKE) check-tracks-routed
	$(MAKE) -k check-budgets-routed check-budgets-routed-fast || \
	  { grep -q '^slice budgets: FAIL' $(LAYOUT_CHECKS)/budgets/inr_top_6_final.log $(LAYOUT_CHECKS)/budgets/inr_top_6_final_fast.log && \
	  grep -q '^inr_top_budgets ' signoff/pending && echo "open  slice budgets missed, listed as inr_top_budgets"; }

# power view of the register file for sign-off's power and drop checks
REGFILE_POWER_VIEW = $(BUILD_DIR)/macros/$(REGFILE).lib

$(BUILD_DIR)/macros/view.inputs: FORCE
	$(call stamp,flow/macro_power_view.py $(REGFILE_LIB),)

$(REGFILE_POWER_VIEW): $(BUILD_DIR)/macros/view.inputs
	python3 flow/macro_power_view.py $(REGFILE_LIB) $@

.PHONY: macro-views
macro-views: $(REGFILE_POWER_VIEW)

# every level from its sources to GDS, each whole sign-off run, slice first,
# and the project's own checks beside them; a failing run does not stop the
# rest, and the target fails at the end
SIGNOFF_FLAGS ?=
signoff: route-slice views-slice route-top macro-views
	$(MAKE) check-routed-slice check-routed-top
	status=0; \
	signoff run signoff/inr_slice.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/inr_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k flat-timing gate-sim equiv-slice equiv-top ir-spread || status=1; \
	exit $$status

include flow/handoff.mk
include flow/release_docs.mk
include flow/regfile_timing.mk
