# slice port budgets on the top, timed by laypnr on its own database
LAYOUT_TOP_DB ?= $(LAYOUT_SNAP)/inr_top_3_place.odb
LAYOUT_TOP_ROUTED_DB ?= $(LAYOUT_SNAP)/routed/inr_top_6_final.odb
LAYOUT_TOP_ROUTED_SPEF ?= $(LAYOUT_SNAP)/routed/inr_top_6_final.spef
LAYOUT_SLICE_SLOW_LIB ?= $(LAYOUT_SNAP)/slice_views_3place/inr_slice_slow.lib
LAYOUT_SLICE_INSERTION ?= 0
LAYOUT_TOP_SDC ?= constraints/inr_top.sdc

# $(1) database, $(2) SPEF or empty, $(3) 1 once the clock tree is built,
# $(4) top SDC, $(5) report stem
define layout_check_budgets
	mkdir -p $(dir $(5))
	BUDGET_LIBS='$(STDCELL_SLOW_LIBS) $(REGFILE_LIB) $(LAYOUT_SLICE_SLOW_LIB)' \
	BUDGET_DB=$(1) BUDGET_SPEF=$(2) BUDGET_CLOCK_TREE=$(3) BUDGET_SDC=$(4) \
	BUDGET_RC=flow/common/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	SLICE_CLOCK_INSERTION=$(LAYOUT_SLICE_INSERTION) \
	BUDGET_REPORT=$(5).rpt BUDGET_PATHS=$(5).paths \
	$(LAYPNR) -exit flow/check_budgets.tcl > $(5).log 2>&1; \
	status=$$?; grep -v '^read ' $(5).log | grep -v '^\[\(INFO\|WARNING\)' ; exit $$status
endef

.PHONY: check-budgets check-budgets-routed test-budgets

check-budgets:
	$(call layout_check_budgets,$(LAYOUT_TOP_DB),,0,$(LAYOUT_TOP_SDC),$(LAYOUT_CHECKS)/budgets/inr_top_3_place)

check-budgets-routed:
	$(call layout_check_budgets,$(LAYOUT_TOP_ROUTED_DB),$(LAYOUT_TOP_ROUTED_SPEF),1,$(LAYOUT_TOP_SDC),$(LAYOUT_CHECKS)/budgets/inr_top_6_final)

# a long wire on one input of slice 2 must fail that group's setup at that
# pin, and a clock 500 ps late at slice 5 must fail the hold of its inputs
test-budgets:
	! $(MAKE) --no-print-directory check-budgets LAYOUT_TOP_SDC=tests/cases/budget_heavy_load.sdc \
	  LAYOUT_CHECKS=$(LAYOUT_CHECKS)/heavy_load > /dev/null 2>&1
	grep -q 'in0_bus .* setup .*FAIL at g_slice\[2\].u_slice/in0_bus\[0\]' \
	  $(LAYOUT_CHECKS)/heavy_load/budgets/inr_top_3_place.rpt
	! $(MAKE) --no-print-directory check-budgets LAYOUT_TOP_SDC=tests/cases/budget_late_slice_clock.sdc \
	  LAYOUT_CHECKS=$(LAYOUT_CHECKS)/late_clock > /dev/null 2>&1
	grep -q '^g_slice\[5\].u_slice .* in0_bus .* hold .*FAIL' $(LAYOUT_CHECKS)/late_clock/budgets/inr_top_3_place.rpt
	@echo "test-budgets: PASS"
