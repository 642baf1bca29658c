# Flat timing of inr_top with its eight slices, run in laypnr, one corner and
# mode a session: setup at the slow corner, hold at the fast one. Needs the
# settings of flow/common/settings.mk.

LAYPNR ?= /usr/local/bin/laypnr
BUILD_DIR ?= build
FLAT_DIR ?= $(BUILD_DIR)/flat_timing
FLAT_THREADS ?= 3
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC ?= constraints/inr_top.sdc
FLAT_PENDING ?= signoff/pending

# routed inputs, the sign-off reading
FLAT_ROUTED ?= $(BUILD_DIR)/snap/routed
FLAT_TOP_NETLIST ?= $(FLAT_ROUTED)/inr_top_6_final.v
FLAT_SLICE_NETLIST ?= $(FLAT_ROUTED)/inr_slice_6_final.v
FLAT_TOP_SPEF ?= $(FLAT_ROUTED)/inr_top_6_final.spef
FLAT_SLICE_SPEF ?= $(FLAT_ROUTED)/inr_slice_6_final.spef

# placed inputs, for development readings only
FLAT_PLACED ?= $(BUILD_DIR)/snap
FLAT_PLACED_TOP ?= $(FLAT_PLACED)/inr_top_3_place
FLAT_PLACED_SLICE ?= $(FLAT_PLACED)/inr_slice_3_place
FLAT_SLICE_VIEWS ?= $(FLAT_PLACED)/slice_views_3place

# kit libraries of a corner (SS or FF), as the platform lists them, for
# every threshold voltage in use, and the register file
FLAT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
FLAT_FAMILIES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
flat_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach family,$(FLAT_FAMILIES),\
  $(FLAT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(family)))) $(REGFILE_LIB)
flat_corner = $(if $(filter slow,$(1)),SS,FF)

# one session: $(1) parasitics, $(2) mode, $(3) corner, $(4) report,
# $(5) top netlist, $(6) slice netlist, $(7) top SPEF, $(8) slice SPEF,
# $(9) SDC; a stale report is removed first, so that a session that stops
# leaves none
define flat_session
rm -f $(4) $(4).paths $(4).segments; \
SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) FLAT_PARASITICS=$(1) FLAT_REPORT=$(abspath $(4)) \
FLAT_LIBS='$(call flat_libs,$(call flat_corner,$(3)))' FLAT_SDC=$(abspath $(9)) \
FLAT_TOP_NETLIST=$(abspath $(5)) FLAT_SLICE_NETLIST=$(abspath $(6)) \
FLAT_TOP_SPEF=$(abspath $(7)) FLAT_SLICE_SPEF=$(abspath $(8)) FLAT_THREADS=$(FLAT_THREADS) \
$(LAYPNR) -exit flow/flat_timing.tcl > $(4).log 2>&1 || tail -5 $(4).log
endef

# Log lines that the check expects: the flat link reads no LEF, the
# physical-only cells have no timing view, and the parasitic warnings are
# judged by the annotation figures of the report instead.
FLAT_EXPECTED = 'LPN-0068' 'STA-0198\].*:\s(TAPCELL|FILLER|DECAP)\w*\sis\sneither\sa\smodule' \
  'STA-3366' 'STA-3192'

# every session of a reading and its check, in a subshell that fails when
# one fails; $(1) parasitics, $(2) folder, $(3)-$(7) as $(5)-$(9) above,
# $(8) pending list
define flat_sessions
( mkdir -p $(2); status=0; \
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(call flat_session,$(1),$(mode),$(corner),$(2)/$(mode)_$(corner).txt,$(3),$(4),$(5),$(6),$(7)); \
  python3 flow/check_flat_timing.py $(2)/$(mode)_$(corner).txt $(2)/$(mode)_$(corner).txt.log $(8) \
    $(foreach rule,$(FLAT_EXPECTED),--expected $(rule)) || status=1; \
)) \
exit $$status )
endef

.PHONY: flat-timing flat-timing-dev flat-timing-estimate flat-timing-fail-once bus-segments

# sign-off reading: routed netlists and extracted SPEF, propagated clocks
flat-timing:
	@$(call flat_sessions,extracted,$(FLAT_DIR)/extracted,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_SDC),$(FLAT_PENDING))

# Development readings of the placed netlists, which the check never passes:
# none has no wire at all, estimated takes each level's placement estimate
# as its SPEF. Both keep ideal clocks, since no tree is built yet. The
# target fails only when a session stops.
flat-timing-dev:
	-@$(call flat_sessions,none,$(FLAT_DIR)/none,$(FLAT_PLACED_TOP).v,$(FLAT_PLACED_SLICE).v,,,$(FLAT_SDC),$(FLAT_PENDING))
	@for report in $(FLAT_DIR)/none/*_*.txt; do grep -q '^complete 1' $$report || exit 1; done

$(FLAT_DIR)/estimate/inr_top.spef: $(FLAT_PLACED_TOP).odb
	@mkdir -p $(@D)
	ESTIMATE_LIBS='$(call flat_libs,SS) $(FLAT_SLICE_VIEWS)/inr_slice_slow.lib' ESTIMATE_DB=$(abspath $<) \
	ESTIMATE_SPEF=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit flow/estimate_spef.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(FLAT_DIR)/estimate/inr_slice.spef: $(FLAT_PLACED_SLICE).odb
	@mkdir -p $(@D)
	ESTIMATE_LIBS='$(call flat_libs,SS)' ESTIMATE_DB=$(abspath $<) \
	ESTIMATE_SPEF=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit flow/estimate_spef.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

flat-timing-estimate: $(FLAT_DIR)/estimate/inr_top.spef $(FLAT_DIR)/estimate/inr_slice.spef
	-@$(call flat_sessions,estimated,$(FLAT_DIR)/estimated,$(FLAT_PLACED_TOP).v,$(FLAT_PLACED_SLICE).v,$(FLAT_DIR)/estimate/inr_top.spef,$(FLAT_DIR)/estimate/inr_slice.spef,$(FLAT_SDC),$(FLAT_PENDING))
	@for report in $(FLAT_DIR)/estimated/*_*.txt; do grep -q '^complete 1' $$report || exit 1; done

# The check must fail on a missing SPEF, on a SPEF that lacks one net and on
# a clock that the design can't meet. The last two run the estimated reading,
# which fails in any case, so each prints its own failure line beside the
# reading's; the clock case takes an empty pending list, so that its slack is
# not excused.
FLAT_FAIL_DIR = $(FLAT_DIR)/fail_once
flat-timing-fail-once: FLAT_MODES = func
flat-timing-fail-once: FLAT_CORNERS = slow
flat-timing-fail-once: $(FLAT_DIR)/estimate/inr_top.spef $(FLAT_DIR)/estimate/inr_slice.spef
	@mkdir -p $(FLAT_FAIL_DIR)
	@: > $(FLAT_FAIL_DIR)/pending
	@if $(call flat_sessions,extracted,$(FLAT_FAIL_DIR)/missing_spef,$(FLAT_PLACED_TOP).v,$(FLAT_PLACED_SLICE).v,\
	  $(FLAT_FAIL_DIR)/absent.spef,$(FLAT_DIR)/estimate/inr_slice.spef,$(FLAT_SDC),$(FLAT_PENDING)); then \
	  echo "flat-timing-fail-once: the check passed with a missing SPEF"; exit 1; \
	else echo "flat-timing-fail-once: a missing SPEF fails, as it must"; fi
	@awk '/^\*D_NET/ { nets++ } nets == 1 && /^\*D_NET/ { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_DIR)/estimate/inr_slice.spef > $(FLAT_FAIL_DIR)/inr_slice_less_one_net.spef
	@$(call flat_sessions,estimated,$(FLAT_FAIL_DIR)/missing_net,$(FLAT_PLACED_TOP).v,$(FLAT_PLACED_SLICE).v,\
	  $(FLAT_DIR)/estimate/inr_top.spef,$(FLAT_FAIL_DIR)/inr_slice_less_one_net.spef,$(FLAT_SDC),$(FLAT_PENDING)) \
	  > $(FLAT_FAIL_DIR)/missing_net.out; cat $(FLAT_FAIL_DIR)/missing_net.out
	@if grep 'FAIL.*unannotated_drivers [1-9]' $(FLAT_FAIL_DIR)/missing_net.out > /dev/null; then \
	  echo "flat-timing-fail-once: a SPEF without one net fails, as it must"; \
	else echo "flat-timing-fail-once: the check passed a SPEF without one net"; exit 1; fi
	@if $(call flat_sessions,estimated,$(FLAT_FAIL_DIR)/tight_clock,$(FLAT_PLACED_TOP).v,$(FLAT_PLACED_SLICE).v,\
	  $(FLAT_DIR)/estimate/inr_top.spef,$(FLAT_DIR)/estimate/inr_slice.spef,tests/cases/flat_timing_tight_clock.sdc,\
	  $(FLAT_FAIL_DIR)/pending); then \
	  echo "flat-timing-fail-once: the check passed a clock that is not met"; exit 1; \
	else echo "flat-timing-fail-once: a clock that is not met fails, as it must"; fi

# tables of the bus plan, from the sessions of one reading; the routed
# DEF and slice abstract are taken where they exist, the placed ones before
FLAT_SEGMENT_READING ?= extracted
FLAT_SEGMENT_DEF ?= $(firstword $(wildcard $(FLAT_ROUTED)/inr_top_6_final.def) $(FLAT_PLACED_TOP).def)
FLAT_SEGMENT_LEF ?= $(firstword $(wildcard $(FLAT_ROUTED)/slice_views/inr_slice.lef) $(FLAT_SLICE_VIEWS)/inr_slice.lef)
FLAT_SEGMENT_NETLIST ?= $(FLAT_TOP_NETLIST)
bus-segments:
	python3 flow/bus_segments.py --slow $(FLAT_DIR)/$(FLAT_SEGMENT_READING)/func_slow.txt.segments \
	  --fast $(FLAT_DIR)/$(FLAT_SEGMENT_READING)/func_fast.txt.segments \
	  --shift-slow $(FLAT_DIR)/$(FLAT_SEGMENT_READING)/shift_slow.txt.segments \
	  --shift-fast $(FLAT_DIR)/$(FLAT_SEGMENT_READING)/shift_fast.txt.segments \
	  --def $(FLAT_SEGMENT_DEF) --lef $(FLAT_SEGMENT_LEF) --netlist $(FLAT_SEGMENT_NETLIST) \
	  --output doc/bus_segments.rst

# the slice's own slack from each input group and to each output group, at
# its budgets: the routed slice with the sign-off command's extraction,
# setup and hold at the slow corner and hold at the fast one
SLICE_GROUP_DIR ?= $(BUILD_DIR)/slice_groups
SLICE_GROUP_NETLIST ?= $(FLAT_SLICE_NETLIST)
SLICE_GROUP_SPEF_DIR ?= $(BUILD_DIR)/signoff/inr_slice/parasitics
SLICE_GROUP_SDC ?= constraints/inr_slice.sdc

# one corner a session: $(1) slow or fast
define slice_group_session
GROUP_CORNER=$(1) GROUP_LIBS='$(call flat_libs,$(call flat_corner,$(1)))' \
GROUP_NETLIST=$(abspath $(SLICE_GROUP_NETLIST)) GROUP_SDC=$(abspath $(SLICE_GROUP_SDC)) \
GROUP_SPEF=$(abspath $(SLICE_GROUP_SPEF_DIR)/$(call flat_corner,$(1)).spef) GROUP_THREADS=$(FLAT_THREADS) \
GROUP_REPORT=$(abspath $(SLICE_GROUP_DIR)/$(1).txt) \
$(LAYPNR) -exit flow/slice_group_timing.tcl > $(SLICE_GROUP_DIR)/$(1).log 2>&1 || \
  { tail -5 $(SLICE_GROUP_DIR)/$(1).log; exit 1; }
grep '^group ' $(SLICE_GROUP_DIR)/$(1).txt
endef

.PHONY: slice-group-timing
slice-group-timing:
	@mkdir -p $(SLICE_GROUP_DIR)
	@$(call slice_group_session,slow)
	@$(call slice_group_session,fast)
