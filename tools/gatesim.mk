# Gate-level runs of the layout's netlists on poppy: scan shift through every
# chain, and the four-state reset run. Runs alone with
# make -f tools/gatesim.mk TARGET, or from the Makefile that includes it.
# The netlists default to the placed snapshot; give the routed ones with
# GATE_SLICE_NETLIST=build/inr_slice/6_final.v GATE_TOP_NETLIST=build/inr_top/6_final.v

POPPY ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
GATE_BUILD ?= build/gate
GATE_SLICE_NETLIST ?= build/snap/inr_slice_3_place.v
GATE_TOP_NETLIST ?= build/snap/inr_top_3_place.v
GATE_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_SEED ?= 1
GATE_THREADS ?= 3

# chain lengths from the stitch, compared when given
GATE_SLICE_STITCH_REPORT ?=
GATE_TOP_STITCH_REPORT ?=

# faults of the runs that must fail
GATE_SLICE_SCAN_FAULT ?= --invert-si 3000
GATE_TOP_SCAN_FAULT ?= --swap-si 100,10000
GATE_SLICE_RESET_FAULT ?= --hold-output rsp_valid
GATE_TOP_RESET_FAULT ?= --hold-output pready

GATE_CELLS = $(GATE_BUILD)/cells/asap7_cells.v
GATE_SRAM = tb/models/fakeregfile_128x64.sv
GATE_MODELS = --models $(GATE_CELLS) --macro $(GATE_SRAM)
GATE_OPTIONS = -nospecify --timescale 1ps/1ps

.PHONY: gate-sim gate-sim-bad scan-shift-slice scan-shift-top reset-x-slice reset-x-top \
	scan-shift-slice-bad scan-shift-top-bad reset-x-slice-bad reset-x-top-bad

gate-sim: scan-shift-slice scan-shift-top reset-x-slice reset-x-top
gate-sim-bad: scan-shift-slice-bad scan-shift-top-bad reset-x-slice-bad reset-x-top-bad

# kit models for every Vt in use
$(GATE_CELLS): tests/gate/cell_models.py
	$(PYTHON) -B tests/gate/cell_models.py $(GATE_CELL_DIR) $@

# file list: $(1) list, $(2) slice netlist, $(3) top netlist or nothing, $(4) bench files
define gate_list
	@mkdir -p $(dir $(1))
	printf '%s\n' $(GATE_OPTIONS) $(GATE_CELLS) $(GATE_SRAM) rtl/inr_pkg.sv $(2) $(3) $(4) > $(1)
endef

# run: $(1) list, $(2) bench, $(3) log, $(4) plusargs, $(5) verdict prefix.
# A pass needs exit 0 and the bench's pass line, so that a crash never passes.
define gate_pass
	@start=$$(date +%s); $(POPPY) sim -f $(1) --top $(2) --seed $(GATE_SEED) --threads $(GATE_THREADS) $(4) > $(3) 2>&1; \
	status=$$?; echo "$(2): exit $$status, $$(( $$(date +%s) - start )) s, log $(3)"; \
	grep -E '$(5) (PASS|FAIL)' $(3) | tail -n 1; \
	test $$status -eq 0 && grep -q '^$(5) PASS' $(3)
endef

# a run that must fail: exit 1 with the bench's own failure line
define gate_fail
	@start=$$(date +%s); $(POPPY) sim -f $(1) --top $(2) --seed $(GATE_SEED) --threads $(GATE_THREADS) $(4) > $(3) 2>&1; \
	status=$$?; echo "$(2) on a faulty netlist: exit $$status, $$(( $$(date +%s) - start )) s, log $(3)"; \
	grep -E '$(5) (PASS|FAIL)' $(3) | tail -n 1; \
	if test $$status -eq 1 && grep -q '$(5) FAIL' $(3); then echo "$(2): failed as it must"; \
	else echo "$(2): the faulty netlist was not caught"; exit 1; fi
endef

# chains: $(1) folder, $(2) netlist, $(3) module, $(4) more options
define gate_chains
	@mkdir -p $(1)
	$(PYTHON) -B tests/gate/scan_chains.py $(2) --top $(3) $(GATE_MODELS) $(4) \
	  --memory $(1)/chains.mem --json $(1)/chains.json --report $(1)/chains.rpt
endef

GATE_TOP_CHAIN_OPTIONS = --clocks clk,pclk \
	--block inr_slice=$(GATE_SLICE_NETLIST)=$(GATE_BUILD)/slice/chains.json \
	$(if $(GATE_TOP_STITCH_REPORT),--stitch-report $(GATE_TOP_STITCH_REPORT))
GATE_SLICE_CHAIN_OPTIONS = $(if $(GATE_SLICE_STITCH_REPORT),--stitch-report $(GATE_SLICE_STITCH_REPORT))

# scan shift
scan-shift-slice: $(GATE_CELLS)
	$(call gate_chains,$(GATE_BUILD)/slice,$(GATE_SLICE_NETLIST),inr_slice,$(GATE_SLICE_CHAIN_OPTIONS))
	$(call gate_list,$(GATE_BUILD)/slice/scan.f,$(GATE_SLICE_NETLIST),,tests/gate/scan_shift_check.sv tests/gate/scan_shift_slice_tb.sv)
	$(call gate_pass,$(GATE_BUILD)/slice/scan.f,scan_shift_slice_tb,$(GATE_BUILD)/slice/scan.log,+chains=$(GATE_BUILD)/slice/chains.mem,SCAN SHIFT)

scan-shift-top: $(GATE_CELLS)
	$(call gate_chains,$(GATE_BUILD)/slice,$(GATE_SLICE_NETLIST),inr_slice,$(GATE_SLICE_CHAIN_OPTIONS))
	$(call gate_chains,$(GATE_BUILD)/top,$(GATE_TOP_NETLIST),inr_top,$(GATE_TOP_CHAIN_OPTIONS))
	$(call gate_list,$(GATE_BUILD)/top/scan.f,$(GATE_SLICE_NETLIST),$(GATE_TOP_NETLIST),tests/gate/scan_shift_check.sv tests/gate/scan_shift_top_tb.sv)
	$(call gate_pass,$(GATE_BUILD)/top/scan.f,scan_shift_top_tb,$(GATE_BUILD)/top/scan.log,+chains=$(GATE_BUILD)/top/chains.mem,SCAN SHIFT)

# the faulty copy runs against the chains traced on the netlist as laid out
scan-shift-slice-bad: $(GATE_CELLS)
	$(call gate_chains,$(GATE_BUILD)/slice,$(GATE_SLICE_NETLIST),inr_slice,$(GATE_SLICE_CHAIN_OPTIONS))
	@mkdir -p $(GATE_BUILD)/slice-bad
	$(PYTHON) -B tests/gate/netlist_mutate.py $(GATE_SLICE_NETLIST) $(GATE_BUILD)/slice-bad/scan_fault.v --top inr_slice $(GATE_MODELS) $(GATE_SLICE_SCAN_FAULT)
	$(call gate_list,$(GATE_BUILD)/slice-bad/scan.f,$(GATE_BUILD)/slice-bad/scan_fault.v,,tests/gate/scan_shift_check.sv tests/gate/scan_shift_slice_tb.sv)
	$(call gate_fail,$(GATE_BUILD)/slice-bad/scan.f,scan_shift_slice_tb,$(GATE_BUILD)/slice-bad/scan.log,+chains=$(GATE_BUILD)/slice/chains.mem,SCAN SHIFT)

scan-shift-top-bad: $(GATE_CELLS)
	$(call gate_chains,$(GATE_BUILD)/slice,$(GATE_SLICE_NETLIST),inr_slice,$(GATE_SLICE_CHAIN_OPTIONS))
	$(call gate_chains,$(GATE_BUILD)/top,$(GATE_TOP_NETLIST),inr_top,$(GATE_TOP_CHAIN_OPTIONS))
	@mkdir -p $(GATE_BUILD)/top-bad
	$(PYTHON) -B tests/gate/netlist_mutate.py $(GATE_TOP_NETLIST) $(GATE_BUILD)/top-bad/scan_fault.v --top inr_top $(GATE_MODELS) $(GATE_TOP_SCAN_FAULT)
	$(call gate_list,$(GATE_BUILD)/top-bad/scan.f,$(GATE_SLICE_NETLIST),$(GATE_BUILD)/top-bad/scan_fault.v,tests/gate/scan_shift_check.sv tests/gate/scan_shift_top_tb.sv)
	$(call gate_fail,$(GATE_BUILD)/top-bad/scan.f,scan_shift_top_tb,$(GATE_BUILD)/top-bad/scan.log,+chains=$(GATE_BUILD)/top/chains.mem,SCAN SHIFT)

# four-state reset
reset-x-slice: $(GATE_CELLS)
	$(call gate_list,$(GATE_BUILD)/slice/reset.f,$(GATE_SLICE_NETLIST),,tests/gate/reset_x_slice_tb.sv)
	$(call gate_pass,$(GATE_BUILD)/slice/reset.f,reset_x_slice_tb,$(GATE_BUILD)/slice/reset.log,,RESET X)

reset-x-top: $(GATE_CELLS)
	$(call gate_list,$(GATE_BUILD)/top/reset.f,$(GATE_SLICE_NETLIST),$(GATE_TOP_NETLIST),tests/gate/reset_x_top_tb.sv)
	$(call gate_pass,$(GATE_BUILD)/top/reset.f,reset_x_top_tb,$(GATE_BUILD)/top/reset.log,,RESET X)

reset-x-slice-bad: $(GATE_CELLS)
	@mkdir -p $(GATE_BUILD)/slice-bad
	$(PYTHON) -B tests/gate/netlist_mutate.py $(GATE_SLICE_NETLIST) $(GATE_BUILD)/slice-bad/reset_fault.v --top inr_slice $(GATE_MODELS) $(GATE_SLICE_RESET_FAULT)
	$(call gate_list,$(GATE_BUILD)/slice-bad/reset.f,$(GATE_BUILD)/slice-bad/reset_fault.v,,tests/gate/reset_x_slice_tb.sv)
	$(call gate_fail,$(GATE_BUILD)/slice-bad/reset.f,reset_x_slice_tb,$(GATE_BUILD)/slice-bad/reset.log,,RESET X)

reset-x-top-bad: $(GATE_CELLS)
	@mkdir -p $(GATE_BUILD)/top-bad
	$(PYTHON) -B tests/gate/netlist_mutate.py $(GATE_TOP_NETLIST) $(GATE_BUILD)/top-bad/reset_fault.v --top inr_top $(GATE_MODELS) $(GATE_TOP_RESET_FAULT)
	$(call gate_list,$(GATE_BUILD)/top-bad/reset.f,$(GATE_SLICE_NETLIST),$(GATE_BUILD)/top-bad/reset_fault.v,tests/gate/reset_x_top_tb.sv)
	$(call gate_fail,$(GATE_BUILD)/top-bad/reset.f,reset_x_top_tb,$(GATE_BUILD)/top-bad/reset.log,,RESET X)
