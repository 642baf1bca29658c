TOP_BUILD := build/top-smoke
TOP_RTL := rtl/inr_pkg.sv $(filter-out rtl/inr_pkg.sv,$(wildcard rtl/*.sv))
TOP_MODELS := $(wildcard tb/models/*.sv)
TOP_BENCH := tests/top/inr_top_smoke_tb.sv

.PHONY: test-top

$(TOP_BUILD)/Vinr_top_smoke_tb: $(TOP_RTL) $(TOP_MODELS) $(TOP_BENCH)
	mkdir -p $(TOP_BUILD)
	verilator --binary --timing --assert --timescale 1ps/1ps -j 4 \
		--top-module inr_top_smoke_tb --Mdir $(TOP_BUILD)/obj -o ../Vinr_top_smoke_tb \
		$(TOP_MODELS) $(TOP_RTL) $(TOP_BENCH)

test-top: $(TOP_BUILD)/Vinr_top_smoke_tb
	$(TOP_BUILD)/Vinr_top_smoke_tb $(TOP_ARGS) > $(TOP_BUILD)/smoke.log 2>&1; \
		status=$$?; cat $(TOP_BUILD)/smoke.log; \
		test $$status -eq 0 && grep -q '^SMOKE PASS' $(TOP_BUILD)/smoke.log
