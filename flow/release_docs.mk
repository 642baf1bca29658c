# generated tables of the bus plan, the slice budgets and the integration
# notes, all from one build
RELEASE_DEF ?= $(LAYOUT_TOP_ROUTED_DEF)
RELEASE_SLICE_LEF ?= $(LAYOUT_SLICE_LEF)
RELEASE_BUDGETS ?= $(LAYOUT_CHECKS)/budgets
RELEASE_TRACKS_LOG ?= $(LAYOUT_CHECKS)/tracks/inr_top_6_final.log

.PHONY: release-docs release-timing release-tables

release-docs: release-timing
	$(MAKE) --no-print-directory release-tables

# Flat timing must pass. The budget check is run for its figures, and a
# group that misses its budget is shown in the tables rather than stopping
# them; its reports are removed first so that a check that stops leaves none.
release-timing:
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory slice-group-timing
	rm -f $(RELEASE_BUDGETS)/inr_top_6_final.rpt $(RELEASE_BUDGETS)/inr_top_6_final_fast.rpt
	-$(MAKE) --no-print-directory -k check-budgets-routed check-budgets-routed-fast > /dev/null 2>&1
	mkdir -p $(dir $(RELEASE_TRACKS_LOG))
	python3 flow/check_tracks.py $(RELEASE_DEF) $(LAYOUT_TRACK_LEFS) > $(RELEASE_TRACKS_LOG) 2>&1; \
	  echo "exit $$?" >> $(RELEASE_TRACKS_LOG)

release-tables:
	$(MAKE) --no-print-directory bus-segments FLAT_SEGMENT_READING=extracted FLAT_SEGMENT_DEF=$(RELEASE_DEF) \
	  FLAT_SEGMENT_LEF=$(RELEASE_SLICE_LEF)
	python3 flow/bus_routes.py --def $(RELEASE_DEF) --lef $(RELEASE_SLICE_LEF) \
	  --segments $(FLAT_DIR)/extracted/func_slow.txt.segments --tracks-log $(RELEASE_TRACKS_LOG) \
	  --output doc/bus_routes.rst --pins-output doc/pins.rst
	python3 flow/budgets_doc.py --groups flow/common/slice_port_groups.tcl \
	  --top-slow $(RELEASE_BUDGETS)/inr_top_6_final.rpt --top-fast $(RELEASE_BUDGETS)/inr_top_6_final_fast.rpt \
	  --slice-slow $(SLICE_GROUP_DIR)/slow.txt --slice-fast $(SLICE_GROUP_DIR)/fast.txt \
	  --output doc/budget_tables.rst
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done
