# defaults outside the project Makefile
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT ?= LVT RVT SLVT
REGFILE ?= fakeregfile_128x64
REGFILE_LIB ?= $(PLATFORM_DIR)/lib/NLDM/$(REGFILE).lib
BUILD_DIR ?= build

REGFILE_TIMING_DIR ?= $(BUILD_DIR)/regfile_timing
REGFILE_TIMING_STA ?= sta
REGFILE_TIMING_THREADS ?= 1
REGFILE_TIMING_PAIRS ?= present derived
REGFILE_TIMING_LEVELS ?= inr_slice inr_top

# routed inputs: each level's netlist, the sign-off command's extraction and
# the slice's own views for the top
REGFILE_SLICE_NETLIST ?= $(BUILD_DIR)/inr_slice/6_final.v
REGFILE_TOP_NETLIST ?= $(BUILD_DIR)/inr_top/6_final.v
REGFILE_SLICE_PARASITICS ?= $(BUILD_DIR)/signoff/inr_slice/parasitics
REGFILE_TOP_PARASITICS ?= $(BUILD_DIR)/signoff/inr_top/parasitics
REGFILE_SLICE_VIEWS ?= $(BUILD_DIR)/inr_slice/views
REGFILE_SLICE_SDC ?= constraints/inr_slice.sdc
REGFILE_TOP_SDC ?= constraints/inr_top.sdc

# the pair of release 1.1, late then early; the derived pair is the constraints' own
REGFILE_PRESENT_DERATE = 1.10 0.90

# kit libraries of a corner for every threshold voltage in use, then the
# register file, whose view is typical only and serves both corners
REGFILE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
REGFILE_FAMILIES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
regfile_kit_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach family,$(REGFILE_FAMILIES),\
  $(REGFILE_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(family)))) $(REGFILE_LIB)
regfile_slice_view = $(REGFILE_SLICE_VIEWS)/inr_slice_$(if $(filter SS,$(1)),slow,fast).lib

# inputs of a level ($(1)) at a corner ($(2)); the FF extraction is used where
# the sign-off command wrote one, and SS.spef otherwise
regfile_netlist = $(if $(filter inr_top,$(1)),$(REGFILE_TOP_NETLIST),$(REGFILE_SLICE_NETLIST))
regfile_sdc = $(if $(filter inr_top,$(1)),$(REGFILE_TOP_SDC),$(REGFILE_SLICE_SDC))
regfile_parasitics = $(if $(filter inr_top,$(1)),$(REGFILE_TOP_PARASITICS),$(REGFILE_SLICE_PARASITICS))
regfile_spef = $(if $(filter FF,$(2)),$(firstword $(wildcard $(call regfile_parasitics,$(1))/FF.spef) \
  $(call regfile_parasitics,$(1))/SS.spef),$(call regfile_parasitics,$(1))/SS.spef)
regfile_libs = $(call regfile_kit_libs,$(2)) $(if $(filter inr_top,$(1)),$(call regfile_slice_view,$(2)))

REGFILE_DERIVED = $(REGFILE_TIMING_DIR)/derate.txt

$(REGFILE_DERIVED): flow/regfile_derate.py
	@mkdir -p $(@D)
	python3 flow/regfile_derate.py --lib-dir $(REGFILE_LIB_DIR) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# the pair of a session as "late early"; derived_checks also moves the file's
# setup check by the late factor
regfile_pair = $(if $(filter present,$(1)),echo $(REGFILE_PRESENT_DERATE),awk '/^regfile_derate / { print $$$$3, $$$$5 }' $(REGFILE_DERIVED))

# one session: $(1) level, $(2) pair, $(3) corner
define regfile_session
$(REGFILE_TIMING_DIR)/$(1)_$(2)_$(3).txt: flow/regfile_timing.tcl $(REGFILE_DERIVED) $(call regfile_netlist,$(1)) \
    $(call regfile_spef,$(1),$(3)) $(call regfile_sdc,$(1)) $(call regfile_libs,$(1),$(3))
	@rm -f $$@ $$@.paths
	@set -- $$$$($(call regfile_pair,$(2))); \
	test -n "$$$$2" || { echo "regfile-timing: no derate pair for $(2)"; exit 1; }; \
	REGFILE_LEVEL=$(1) REGFILE_CORNER=$(3) REGFILE_REPORT=$$(abspath $$@) \
	REGFILE_DERATE_LATE=$$$$1 REGFILE_DERATE_EARLY=$$$$2 REGFILE_DERATE_CHECKS=$(if $(filter derived_checks,$(2)),1,0) \
	REGFILE_NETLIST=$$(abspath $(call regfile_netlist,$(1))) REGFILE_SPEF=$$(abspath $(call regfile_spef,$(1),$(3))) \
	REGFILE_SDC=$$(abspath $(call regfile_sdc,$(1))) REGFILE_LIBS='$(call regfile_libs,$(1),$(3))' \
	REGFILE_THREADS=$(REGFILE_TIMING_THREADS) \
	$(REGFILE_TIMING_STA) -no_init -no_splash -exit flow/regfile_timing.tcl > $$@.log 2>&1 || \
	  { tail -5 $$@.log; rm -f $$@; exit 1; }
	@grep -E '^regfile (launch|capture) ' $$@ | sed 's|^|$(1) $(2) $(3): |'
endef

REGFILE_TIMING_REPORTS = $(foreach level,$(REGFILE_TIMING_LEVELS),$(foreach pair,$(REGFILE_TIMING_PAIRS),\
  $(foreach corner,SS FF,$(REGFILE_TIMING_DIR)/$(level)_$(pair)_$(corner).txt)))
$(foreach level,$(REGFILE_TIMING_LEVELS),$(foreach pair,present derived derived_checks,\
  $(foreach corner,SS FF,$(eval $(call regfile_session,$(level),$(pair),$(corner))))))

.PHONY: regfile-timing
regfile-timing: $(REGFILE_TIMING_REPORTS)
	@grep -E '^regfile_(derate|output_ps) ' $(REGFILE_DERIVED)
	@for report in $(REGFILE_TIMING_REPORTS); do \
	  grep -q '^complete 1' $$report || { echo "regfile-timing: $$report is incomplete"; exit 1; }; \
	  awk -v name=$$(basename $$report .txt) '/^regfile (launch|capture) (setup|hold)_(ss|ff)_ps / { \
	    state = ($$4 + 0 >= 0) ? "met" : "missed"; print name, $$2, $$3, $$4, state }' $$report; \
	done
