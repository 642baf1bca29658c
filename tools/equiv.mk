# equivalence of each level's last netlist against the RTL

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
BUILD_DIR ?= build
EQUIV_THREADS ?= 3
EQUIV_BUDGET_S ?= 1800

# the routed netlists that the route targets keep beside each level's DEF
NETLIST_SLICE ?= $(BUILD_DIR)/inr_slice/6_final.v
NETLIST_TOP ?= $(BUILD_DIR)/inr_top/6_final.v

# eqcheck refuses paths through the build link, so every path below is real
EQUIV_DIR = $(or $(realpath $(BUILD_DIR)),$(error $(BUILD_DIR) does not exist))/equiv
EQUIV_LIBS = $(STDCELL_SLOW_LIBS) $(REGFILE_LIB)

# register whose data gate the failing runs turn from AND to OR
EQUIV_BAD_REGISTER_inr_slice = u_queue.count[0]$$_SDFF_PP0_
EQUIV_BAD_REGISTER_inr_top = u_csr.core_ready_out$$_DFF_P_

# scan stitched in the layout: the chains leave on scan_out, and at the top
# they enter each slice through spine flops, so those pins are cut in both
# designs and the chains are left to the scan shift simulation
EQUIV_BOXES_inr_slice =
EQUIV_BOXES_inr_top = inr_slice
EQUIV_BOX_PINS_inr_slice =
EQUIV_BOX_PINS_inr_top = --box-pin inr_slice.scan_in

.PHONY: equiv-slice equiv-top equiv-slice-bad equiv-top-bad equiv-slice-inputs equiv-top-inputs

equiv-slice: equiv-slice-inputs
	$(call equiv_run,inr_slice,net.v,equiv,0)
equiv-top: equiv-top-inputs
	$(call equiv_run,inr_top,net.v,equiv,0)

# the same checks on a copy with one gate changed, which must fail
equiv-slice-bad: equiv-slice-inputs
	$(call equiv_bad,inr_slice)
equiv-top-bad: equiv-top-inputs
	$(call equiv_bad,inr_top)

equiv-slice-inputs:
	$(call equiv_netlist,inr_slice,$(NETLIST_SLICE))
	$(call equiv_reference,inr_slice)
equiv-top-inputs:
	$(call equiv_netlist,inr_top,$(NETLIST_TOP))
	$(call equiv_reference,inr_top)

# reference, and the flow's synthesis again with its stages: $(1) level.
# The stages do not change the netlist, which is compared with the flow's
# own to show that the hints belong to it.
define equiv_reference
	rm -rf $(EQUIV_DIR)/$(1)/in/stages $(EQUIV_DIR)/$(1)/synth
	@mkdir -p $(EQUIV_DIR)/$(1)/ref $(EQUIV_DIR)/$(1)/synth
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/ref/ref.findings -o $(EQUIV_DIR)/$(1)/ref/ref.v \
	  $(RTL_FILES) > $(EQUIV_DIR)/$(1)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref/ref.log; exit 1; }
	python3 tools/equiv/cut_scan.py $(EQUIV_DIR)/$(1)/ref/ref.v $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_BOX_PINS_$(1))
	cp $(EQUIV_DIR)/$(1)/ref/ref.v.boxes $(EQUIV_DIR)/$(1)/in/ref.v.boxes
	EQUIV_STAGES=$(EQUIV_DIR)/$(1)/in/stages \
	SYNTH_TOP=$(1) SYNTH_NETLIST=$(EQUIV_DIR)/$(1)/synth/$(1).v SYNTH_REPORTS=$(EQUIV_DIR)/$(1)/synth/reports \
	SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_LIBS='$(EQUIV_LIBS)' SYNTH_BLACKBOXES='$(EQUIV_BOXES_$(1))' \
	SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC=$(abspath constraints/$(1).sdc) \
	$(GATESYN) tools/equiv/synth_stages.tcl > $(EQUIV_DIR)/$(1)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/synth/synth.log; exit 1; }
	@if cmp -s $(EQUIV_DIR)/$(1)/synth/$(1).v $(BUILD_DIR)/$(1)/synth/$(1).v; then \
	  echo "$(1): stages are those of $(BUILD_DIR)/$(1)/synth/$(1).v"; \
	else \
	  echo "$(1): note: the synthesis differs from $(BUILD_DIR)/$(1)/synth/$(1).v, so the hints may not fit the netlist"; \
	fi
	$(if $(EQUIV_BOX_PINS_$(1)),for stage in $$(grep -l '^ *$(EQUIV_BOXES_$(1)) ' $(EQUIV_DIR)/$(1)/in/stages/*.v); do \
	  python3 tools/equiv/cut_scan.py $$stage $$stage.cut $(EQUIV_BOX_PINS_$(1)) > /dev/null && mv $$stage.cut $$stage || exit 1; \
	done)
endef

# candidate: $(1) level, $(2) netlist
define equiv_netlist
	@test -f $(2) || { echo "$(2): no netlist; give NETLIST_$(if $(filter inr_top,$(1)),TOP,SLICE)=FILE"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	python3 tools/equiv/cut_scan.py $(2) $(EQUIV_DIR)/$(1)/in/net.v --output scan_out $(EQUIV_BOX_PINS_$(1))
	@echo "$(1): candidate $(2) sha256 $$(sha256sum < $(2) | cut -c1-16)"
endef

# one run, in the real folder with every input one level below:
# $(1) level, $(2) candidate in in/, $(3) report stem, $(4) exit code wanted
define equiv_run
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e 's|@CANDIDATE@|$(2)|' -e 's|@STEM@|$(3)|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  tools/equiv/$(1).yaml > $(EQUIV_DIR)/$(1)/$(3).yaml
	cd $(EQUIV_DIR)/$(1) && start=$$(date +%s) && \
	{ $(EQCHECK) --config $(3).yaml > $(3).out 2>&1; code=$$?; } ; \
	echo "$(1) $(2): exit $$code in $$(( $$(date +%s) - start )) s" | tee $(3).result; \
	grep -h 'Verdict' $(3).out | sed 's/^.*\] //' | cut -c1-600; \
	test $$code -eq $(4)
endef

# a copy with one gate changed must end not equivalent (exit 1); a pass or
# no answer means the check can't see the fault: $(1) level
define equiv_bad
	python3 tools/equiv/swap_gate.py $(EQUIV_DIR)/$(1)/in/net.v $(EQUIV_DIR)/$(1)/in/net_bad.v '$(EQUIV_BAD_REGISTER_$(1))'
	$(call equiv_run,$(1),net_bad.v,equiv_bad,1)
endef
