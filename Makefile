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
include tools/flow.mk
-include $(wildcard tests/*.mk)
-include murphi/model.mk

BUILD_DIR ?= build
SLICE = $(BUILD_DIR)/inr_slice
TOP = $(BUILD_DIR)/inr_top
SLICE_VIEW_STAGE ?= 3_place

# the README's picture of the placed top, 0.5 um a pixel
.PHONY: picture
picture: $(TOP)/3_place.def
	mkdir -p doc/images
	PICTURE_RESOLUTION=0.5 $(call picture,$(TOP)/3_place.def,doc/images/inr_top_place.png,$(REGFILE_LEF) $(abspath $(SLICE)/views/inr_slice.lef))

.PHONY: synth-slice place-slice views-slice check-slice report-slice synth-top place-top check-top report-top ci FORCE

# the checks that run on every landing
.DEFAULT_GOAL := ci
ci:
	NUM_CORES=$(NUM_CORES) tests/run_ci.sh

synth-slice: $(SLICE)/synth/inr_slice.v
place-slice: $(SLICE)/3_place.def
views-slice: $(SLICE)/views/inr_slice.lef
report-slice: $(SLICE)/3_place.timing
check-slice: $(SLICE)/3_place.def
	python3 flow/check_floorplan.py inr_slice $(SLICE)/3_place.def

synth-top: $(TOP)/synth/inr_top.v
place-top: $(TOP)/3_place.def
report-top: $(TOP)/3_place.timing
check-top: $(TOP)/3_place.def
	python3 flow/check_floorplan.py inr_top $(TOP)/3_place.def
	python3 flow/check_vt.py --top $(TOP)/3_place.def --block inr_slice=$(SLICE)/3_place.def

# input stamps
# a stamp holds the sha256 of every input and the settings, and is rewritten
# only when that text changes, so the stage's date moves only with content
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FLOW_FILES = flow/common/settings.mk $(wildcard flow/common/*.tcl) $(TOOL_FILES)

# slice
$(SLICE)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) constraints/inr_slice.sdc $(FLOW_FILES),$(SYNTH_DONT_USE) $(ASAP7_USE_VT) $(TOOL_VERSIONS))

$(SLICE)/synth/inr_slice.v: $(SLICE)/synth.inputs
	$(call synthesize,inr_slice,$@,$(REGFILE_LIB),)

$(SLICE)/place.inputs: $(SLICE)/synth/inr_slice.v FORCE
	$(call stamp,$< constraints/inr_slice.sdc $(FLOW_FILES) $(wildcard flow/inr_slice/*),$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(SLICE)/3_place.def: $(SLICE)/place.inputs
	$(call run_flow,inr_slice,$(SLICE)/synth/inr_slice.v,place)
	$(call export_def,inr_slice,2_floorplan,$(SLICE)/2_floorplan.def)
	$(call export_def,inr_slice,3_place,$(SLICE)/3_place.def)
	$(call picture,$(SLICE)/3_place.def,$(SLICE)/3_place.png,$(REGFILE_LEF))

$(SLICE)/views/inr_slice.lef: $(SLICE)/3_place.def
	$(call write_views,inr_slice,$(SLICE_VIEW_STAGE),$(SLICE)/views)

# top
$(TOP)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) constraints/inr_top.sdc $(FLOW_FILES),$(SYNTH_DONT_USE) $(ASAP7_USE_VT) $(TOOL_VERSIONS))

$(TOP)/synth/inr_top.v: $(TOP)/synth.inputs
	$(call synthesize,inr_top,$@,$(REGFILE_LIB),inr_slice)

$(TOP)/place.inputs: $(TOP)/synth/inr_top.v $(SLICE)/views/inr_slice.lef FORCE
	$(call stamp,$< $(SLICE)/views/* constraints/inr_top.sdc $(FLOW_FILES) $(wildcard flow/inr_top/*),$(FLOW_DONT_USE) $(TOOL_VERSIONS))

$(TOP)/3_place.def: $(TOP)/place.inputs
	$(call run_flow,inr_top,$(TOP)/synth/inr_top.v,place)
	$(call export_def,inr_top,2_floorplan,$(TOP)/2_floorplan.def)
	$(call export_def,inr_top,3_place,$(TOP)/3_place.def)
	$(call picture,$(TOP)/3_place.def,$(TOP)/3_place.png,$(REGFILE_LEF) $(abspath $(SLICE)/views/inr_slice.lef))

# placed timing of each level
$(SLICE)/3_place.timing: $(SLICE)/3_place.def
	$(call report_stage,inr_slice,3_place,$@)
	python3 flow/check_slack.py inr_slice $@ signoff/pending

$(TOP)/3_place.timing: $(TOP)/3_place.def
	$(call report_stage,inr_top,3_place,$@)
	python3 flow/check_slack.py inr_top $@ signoff/pending
