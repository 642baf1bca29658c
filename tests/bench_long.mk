# runs of the top-level bench that are too long for the sign-off bench's time budget:
# each is one plusargs entry, fields separated by colons, and each must end with BENCH PASS
LONG_BUILD := build/bench-long
LONG_RTL := rtl/inr_pkg.sv $(filter-out rtl/inr_pkg.sv,$(wildcard rtl/*.sv))
LONG_BENCH := tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv model/inr_model_pkg.sv tb/inr_tb.sv
LONG_SEEDS := $(shell seq 1 96)
LONG_RUNS := timeout_limit egress_overload \
	$(foreach part,enabled disabled half,$(foreach seed,$(LONG_SEEDS),rate_windows:windows=$(part):seed=$(seed)))
LONG_JOBS ?= 8

.PHONY: test-bench-long

$(LONG_BUILD)/Vinr_tb: $(LONG_RTL) $(LONG_BENCH) $(wildcard tb/*.sv)
	mkdir -p $(LONG_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Itb -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 \
		--top-module inr_tb --Mdir $(LONG_BUILD)/obj -o ../Vinr_tb \
		$(LONG_BENCH) $(LONG_RTL)

# a run that fails while signoff/pending lists it (key bench_ and the run's name with its
# colons and equal signs as underscores) is reported open and does not fail the target
LONG_PENDING ?= signoff/pending

# the runs go side by side, each writing its exit code beside its log
test-bench-long: $(LONG_BUILD)/Vinr_tb
	rm -f $(LONG_BUILD)/*.log $(LONG_BUILD)/*.exit
	for run in $(LONG_RUNS); do echo $$run; done | xargs -P $(LONG_JOBS) -I RUN sh -c \
	  'log=$(LONG_BUILD)/$$(echo RUN | tr ":=" "._"); \
	   $(LONG_BUILD)/Vinr_tb +test=$$(echo RUN | sed "s/:/ +/g") +period_ns=0.833 > $$log.log 2>&1; echo $$? > $$log.exit'
	status=0; failed=""; open=""; \
	for run in $(LONG_RUNS); do \
	  log=$(LONG_BUILD)/$$(echo $$run | tr ':=' '._').log; \
	  key=bench_$$(echo $$run | tr ':=' '__'); \
	  code=$$(cat $${log%.log}.exit 2>/dev/null || echo missing); grep -v '^- ' $$log | tail -4; \
	  if [ "$$code" = 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$run"; \
	    if grep -q "^$$key " $(LONG_PENDING); then echo "note  $$run passes but $(LONG_PENDING) lists $$key: remove the row"; fi; \
	  elif grep -q "^$$key " $(LONG_PENDING); then \
	    echo "OPEN  $$run (exit $$code), listed in $(LONG_PENDING) as $$key"; open="$$open $$run"; \
	  else \
	    echo "FAIL  $$run (exit $$code)"; status=1; failed="$$failed $$run"; \
	  fi; \
	done; \
	[ -z "$$open" ] || echo "open:$$open"; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	exit $$status
