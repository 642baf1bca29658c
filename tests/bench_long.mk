# runs of the top-level bench that are too long for the sign-off bench's time budget:
# each is one plusargs entry, and each must end with BENCH PASS
LONG_BUILD := build/bench-long
LONG_RTL := rtl/inr_pkg.sv $(filter-out rtl/inr_pkg.sv,$(wildcard rtl/*.sv))
LONG_BENCH := tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv model/inr_model_pkg.sv tb/inr_tb.sv
LONG_RUNS := timeout_limit rate_windows egress_overload

.PHONY: test-bench-long

$(LONG_BUILD)/Vinr_tb: $(LONG_RTL) $(LONG_BENCH) $(wildcard tb/*.sv)
	mkdir -p $(LONG_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Itb -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 \
		--top-module inr_tb --Mdir $(LONG_BUILD)/obj -o ../Vinr_tb \
		$(LONG_BENCH) $(LONG_RTL)

test-bench-long: $(LONG_BUILD)/Vinr_tb
	status=0; \
	for run in $(LONG_RUNS); do \
	  $(LONG_BUILD)/Vinr_tb +test=$$run +period_ns=0.833 > $(LONG_BUILD)/$$run.log 2>&1; \
	  code=$$?; tail -5 $(LONG_BUILD)/$$run.log; \
	  if [ $$code -eq 0 ] && [ "$$(grep -v "^- " $(LONG_BUILD)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(LONG_BUILD)/$$run.log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status
