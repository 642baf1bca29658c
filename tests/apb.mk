# keep the including makefile's default goal
APB_GOAL := $(.DEFAULT_GOAL)

APB_BUILD ?= build/apb
# a run is a seed and its options. the fifth holds core-ready low for the shortest allowed time,
# and the last runs the core clock slower than the bus clock. flops start from random values.
APB_RUNS ?= seed=1 seed=2 seed=3 seed=4 seed=5,sweep=48 seed=6,clk_period=12500
APB_THREADS ?= 4
APB_RTL := rtl/inr_pkg.sv rtl/inr_sync.sv rtl/inr_reset_sync.sv rtl/inr_apb.sv rtl/inr_csr.sv
APB_BENCH := tests/apb/inr_apb_csr_tb.sv

.PHONY: test-apb lint-apb

$(APB_BUILD)/Vinr_apb_csr_tb: $(APB_RTL) $(APB_BENCH)
	mkdir -p $(APB_BUILD)
	verilator --binary --timing --sched-zero-delay -Wno-INITIALDLY --timescale 1ps/100fs \
	  --x-assign unique --x-initial unique -j $(APB_THREADS) \
	  --top-module inr_apb_csr_tb --Mdir $(APB_BUILD)/obj -o ../Vinr_apb_csr_tb \
	  $(APB_RTL) $(APB_BENCH)

# every run must print BENCH PASS
test-apb: lint-apb $(APB_BUILD)/Vinr_apb_csr_tb
	@set -e; for run in $(APB_RUNS); do \
	  log=$(APB_BUILD)/$$(echo $$run | tr ',=' '_-').log; \
	  seed=$$(echo $$run | sed 's/^seed=\([0-9]*\).*/\1/'); \
	  $(APB_BUILD)/Vinr_apb_csr_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
	    $$(echo +$$run | sed 's/,/ +/g') > $$log 2>&1 || true; \
	  grep -h '^seed \|^BENCH ' $$log; \
	  grep -q '^BENCH PASS' $$log || { echo "run $$run failed, see $$log"; exit 1; }; \
	done

# the package's parameters are used by other units, so its own unused-parameter warnings are
# waived for this partial lint
lint-apb:
	mkdir -p $(APB_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/inr_pkg.sv"\n' > $(APB_BUILD)/package.vlt
	verilator --lint-only -Wall --top-module inr_apb rtl/inr_sync.sv rtl/inr_apb.sv
	verilator --lint-only -Wall --top-module inr_csr $(APB_BUILD)/package.vlt rtl/inr_pkg.sv \
	  rtl/inr_sync.sv rtl/inr_csr.sv

.DEFAULT_GOAL := $(APB_GOAL)
