# slice port budgets on the top, timed by laypnr on its own database
LAYOUT_TOP_DB ?= $(LAYOUT_SNAP)/inr_top_3_place.odb
LAYOUT_TOP_ROUTED_DB ?= $(LAYOUT_SNAP)/routed/inr_top_6_final.odb
LAYOUT_TOP_ROUTED_SPEF ?= $(LAYOUT_SNAP)/routed/inr_top_6_final.spef
LAYOUT_SLICE_SLOW_LIB ?= $(LAYOUT_SNAP)/slice_views_3place/inr_slice_slow.lib
LAYOUT_SLICE_FAST_LIB ?= $(LAYOUT_SNAP)/slice_views_3place/inr_slice_fast.lib
LAYOUT_SLICE_SDC ?= constraints/inr_slice.sdc
LAYOUT_TOP_SDC ?= constraints/inr_top.sdc

# a top given as DEF is read with these
LAYOUT_BUDGET_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(REGFILE_LEF) $(LAYOUT_SLICE_LEF)

# the slice's view of a corner, with the clock arrival table beside it
budget_slice_lib = $(if $(filter fast,$(1)),$(LAYOUT_SLICE_FAST_LIB),$(LAYOUT_SLICE_SLOW_LIB))
budget_libs = $(if $(filter fast,$(1)),$(STDCELL_FAST_LIBS),$(STDCELL_SLOW_LIBS)) $(REGFILE_LIB) $(call budget_slice_lib,$(1))

# $(1) database or DEF, $(2) SPEF or empty, $(3) 1 once the clock tree is built,
# $(4) top SDC, $(5) report stem, $(6) corner, slow or fast (hold alone)
define layout_check_budgets
	mkdir -p $(dir $(5))
	BUDGET_LIBS='$(call budget_libs,$(6))' BUDGET_CHECKS='$(if $(filter fast,$(6)),hold,setup hold)' \
	$(if $(filter %.def,$(1)),BUDGET_DEF=$(1) BUDGET_LEFS='$(LAYOUT_BUDGET_LEFS)',BUDGET_DB=$(1)) \
	BUDGET_SPEF=$(2) BUDGET_CLOCK_TREE=$(3) BUDGET_SDC=$(4) \
	BUDGET_RC=flow/common/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	BUDGET_SLICE_SDC=$(LAYOUT_SLICE_SDC) BUDGET_SLICE_CLOCK=$(basename $(call budget_slice_lib,$(6))).clock \
	BUDGET_REPORT=$(5).rpt BUDGET_PATHS=$(5).paths \
	$(LAYPNR) -exit flow/check_budgets.tcl > $(5).log 2>&1; \
	status=$$?; grep -v '^read ' $(5).log | grep -v '^\[\(INFO\|WARNING\)' ; exit $$status
endef

.PHONY: check-budgets check-budgets-routed check-budgets-routed-fast test-budgets

check-budgets:
	$(call layout_check_budgets,$(LAYOUT_TOP_DB),,0,$(LAYOUT_TOP_SDC),$(LAYOUT_CHECKS)/budgets/inr_top_3_place,slow)

check-budgets-routed:
	$(call layout_check_budgets,$(LAYOUT_TOP_ROUTED_DB),$(LAYOUT_TOP_ROUTED_SPEF),1,$(LAYOUT_TOP_SDC),$(LAYOUT_CHECKS)/budgets/inr_top_6_final,slow)

# the top's one extraction serves the fast corner too
check-budgets-routed-fast:
	$(call layout_check_budgets,$(LAYOUT_TOP_ROUTED_DB),$(LAYOUT_TOP_ROUTED_SPEF),1,$(LAYOUT_TOP_SDC),$(LAYOUT_CHECKS)/budgets/inr_top_6_final_fast,fast)

# a long wire on one input of slice 2 must fail that group's setup at that
# pin, a clock 500 ps late at slice 5 must fail the hold of its inputs, a
# header and data budget of 100 ps must fail with its worst context named,
# a budget on one data bit must split its group, and a slice view without
# its clock arrival table must stop the check
test-budgets:
	! $(MAKE) --no-print-directory check-budgets LAYOUT_TOP_SDC=tests/cases/budget_heavy_load.sdc \
	  LAYOUT_CHECKS=$(LAYOUT_CHECKS)/heavy_load > /dev/null 2>&1
	grep -q 'release .* setup .*FAIL at g_slice\[2\].u_slice/in0_bus\[0\]' \
	  $(LAYOUT_CHECKS)/heavy_load/budgets/inr_top_3_place.rpt
	! $(MAKE) --no-print-directory check-budgets LAYOUT_TOP_SDC=tests/cases/budget_late_slice_clock.sdc \
	  LAYOUT_CHECKS=$(LAYOUT_CHECKS)/late_clock > /dev/null 2>&1
	grep -q '^g_slice\[5\].u_slice .* payload .* hold .*FAIL' $(LAYOUT_CHECKS)/late_clock/budgets/inr_top_3_place.rpt
	! $(MAKE) --no-print-directory check-budgets LAYOUT_SLICE_SDC=tests/cases/budget_tight_payload.sdc \
	  LAYOUT_CHECKS=$(LAYOUT_CHECKS)/tight_payload > /dev/null 2>&1
	grep -q '^payload  *in  *setup .* -[0-9.]*  g_slice\[[0-7]\].u_slice ' \
	  $(LAYOUT_CHECKS)/tight_payload/budgets/inr_top_3_place.rpt
	! $(MAKE) --no-print-directory check-budgets LAYOUT_SLICE_SDC=tests/cases/budget_split_payload.sdc \
	  LAYOUT_CHECKS=$(LAYOUT_CHECKS)/split_payload > /dev/null 2>&1
	grep -q "^FAIL  the slice's SDC gives group payload the max budgets {333 495}" \
	  $(LAYOUT_CHECKS)/split_payload/budgets/inr_top_3_place.log
	mkdir -p $(LAYOUT_CHECKS)/no_clock
	cp $(LAYOUT_SLICE_SLOW_LIB) $(LAYOUT_CHECKS)/no_clock/inr_slice_slow.lib
	rm -f $(LAYOUT_CHECKS)/no_clock/inr_slice_slow.clock
	! $(MAKE) --no-print-directory check-budgets LAYOUT_SLICE_SLOW_LIB=$(LAYOUT_CHECKS)/no_clock/inr_slice_slow.lib \
	  LAYOUT_CHECKS=$(LAYOUT_CHECKS)/no_clock > /dev/null 2>&1
	grep -q "^FAIL  no clock arrival table of the slice's view" $(LAYOUT_CHECKS)/no_clock/budgets/inr_top_3_place.log
	@echo "test-budgets: PASS"

# static drop of the top with each slice's current drawn at the stubs over
# its own cells, from the whole sign-off runs' power of both levels; openroad
# reads the routed top as DEF, laypnr dumps the slice's cells from its database
IR_DIR ?= $(LAYOUT_CHECKS)/ir_spread
IR_MODE ?= spread
IR_TOP_DEF ?= $(LAYOUT_TOP_ROUTED_DEF)
IR_SLICE_DB ?= build/inr_slice/flow/results/asap7/inr_slice/base/6_final.odb
IR_TOP_POWER ?= build/signoff/inr_top/power/instances.tsv
IR_SLICE_POWER ?= build/signoff/inr_slice/power/instances.tsv
IR_TOOL ?= openroad
IR_VOLTS = 0.7
IR_TOP_PCT = 2
IR_TOTAL_PCT = 3
IR_SLICE_REPORT ?= build/signoff/inr_slice/report.json

.PHONY: ir-spread test-ir-spread

$(IR_DIR)/slice_cells.tsv: $(IR_SLICE_DB)
	mkdir -p $(@D)
	IR_SLICE_DB=$< IR_SLICE_CELLS=$@ $(LAYPNR) -exit flow/ir_slice_cells.tcl > $(@D)/slice_cells.log 2>&1 || \
	  { tail -5 $(@D)/slice_cells.log; exit 1; }

# $(1) net
define ir_spread
	IR_LEFS='$(LAYOUT_BUDGET_LEFS)' IR_DEF=$(IR_TOP_DEF) IR_NET=$(1) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR_DIR) \
	IR_TOP_POWER=$(IR_TOP_POWER) IR_SLICE_POWER=$(IR_SLICE_POWER) IR_SLICE_CELLS=$(IR_DIR)/slice_cells.tsv \
	IR_LIMITS=signoff/inr_top.limits.toml IR_CONFIG=signoff/inr_top.toml IR_MODE=$(IR_MODE) \
	IR_TOP_PCT=$(IR_TOP_PCT) IR_TOTAL_PCT=$(IR_TOTAL_PCT) IR_SLICE_REPORT=$(IR_SLICE_REPORT) \
	IR_REPORT=$(IR_DIR)/$(1).rpt $(IR_TOOL) -threads 1 -exit flow/ir_spread.tcl > $(IR_DIR)/$(1).log 2>&1; \
	status=$$?; grep -v '^\(\[\|read \|Notice\)' $(IR_DIR)/$(1).log | grep -v '^$$'; exit $$status
endef

ir-spread: $(IR_DIR)/slice_cells.tsv
	rm -f $(IR_DIR)/VDD.rpt $(IR_DIR)/VSS.rpt
	status=0; for net in VDD VSS; do ( $(call ir_spread,$$net) ) || status=1; done; exit $$status

# with every slice cell at sixteen times its sign-off power, the drop at the
# slices' pins must fail
test-ir-spread: $(IR_DIR)/slice_cells.tsv
	mkdir -p $(IR_DIR)/heavy
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$6 = $$6 * 16 } { print }' $(IR_SLICE_POWER) > $(IR_DIR)/heavy/slice_power.tsv
	cp $(IR_DIR)/slice_cells.tsv $(IR_DIR)/heavy/slice_cells.tsv
	! $(MAKE) --no-print-directory ir-spread IR_DIR=$(IR_DIR)/heavy IR_SLICE_POWER=$(IR_DIR)/heavy/slice_power.tsv > /dev/null 2>&1
	grep -q 'spread drop: FAIL' $(IR_DIR)/heavy/VSS.rpt
	@echo "test-ir-spread: PASS"
