LANE_BUILD := build/lane
LANE_SOURCES := rtl/inr_pkg.sv rtl/inr_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	rtl/inr_lane_lzc.sv rtl/inr_lane_float.sv rtl/inr_lane.sv tb/inr_lane_tb.sv
LANE_VECTORS := tests/cases/lane_vectors.hex

.PHONY: test-lane

$(LANE_BUILD)/Vinr_lane_tb: $(LANE_SOURCES)
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing -j 4 --top-module inr_lane_tb -Mdir $(LANE_BUILD)/obj \
		-o ../Vinr_lane_tb $(LANE_SOURCES)

test-lane: $(LANE_BUILD)/Vinr_lane_tb $(LANE_VECTORS)
	$(LANE_BUILD)/Vinr_lane_tb +vectors=$(LANE_VECTORS) > $(LANE_BUILD)/bench.log 2>&1; \
		status=$$?; cat $(LANE_BUILD)/bench.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(LANE_BUILD)/bench.log
