SLICE_BUILD := build/slice
SLICE_RTL := rtl/inr_pkg.sv rtl/inr_clock_gate.sv rtl/inr_sram_1r1w.sv \
	rtl/inr_lane_lzc.sv rtl/inr_lane_float.sv rtl/inr_lane.sv \
	rtl/inr_slice_queue.sv rtl/inr_optable.sv rtl/inr_slice_out.sv rtl/inr_slice.sv
SLICE_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv
SLICE_BENCH := tests/slice/inr_slice_smoke_tb.sv

.PHONY: test-slice lint-slice

$(SLICE_BUILD)/Vinr_slice_smoke_tb: $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_BENCH)
	mkdir -p $(SLICE_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
		--top-module inr_slice_smoke_tb --Mdir $(SLICE_BUILD)/obj -o ../Vinr_slice_smoke_tb \
		$(SLICE_MODELS) $(SLICE_RTL) $(SLICE_BENCH)

test-slice: lint-slice $(SLICE_BUILD)/Vinr_slice_smoke_tb
	$(SLICE_BUILD)/Vinr_slice_smoke_tb > $(SLICE_BUILD)/bench.log 2>&1; \
		status=$$?; cat $(SLICE_BUILD)/bench.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(SLICE_BUILD)/bench.log

# the package's parameters are used by other units, so its own unused-parameter warnings are
# waived for this partial lint
lint-slice:
	mkdir -p $(SLICE_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/inr_pkg.sv"\n' > $(SLICE_BUILD)/package.vlt
	verilator --lint-only -Wall --top-module inr_slice $(SLICE_BUILD)/package.vlt \
		$(SLICE_MODELS) $(SLICE_RTL)
