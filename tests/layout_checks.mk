LAYOUT_CHECKS := build/layout_checks
LAYOUT_SNAP ?= build/snap
LAYOUT_SLICE_DEF ?= $(LAYOUT_SNAP)/inr_slice_3_place.def
LAYOUT_TOP_DEF ?= $(LAYOUT_SNAP)/inr_top_3_place.def
LAYOUT_TOP_ROUTED_DEF ?= $(LAYOUT_SNAP)/routed/inr_top_6_final.def
LAYOUT_SLICE_LEF ?= $(LAYOUT_SNAP)/slice_views_3place/inr_slice.lef
LAYOUT_TRACKS_DEF ?= $(LAYOUT_TOP_DEF)
LAYOUT_TRACK_LEFS = --lef $(LAYOUT_SLICE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# the targets that run the router's own tool are in the tools folder
include tools/layout_checks.mk

.PHONY: check-tracks check-tracks-routed check-utilization test-layout-checks test-tracks test-utilization

check-tracks:
	python3 flow/check_tracks.py $(LAYOUT_TRACKS_DEF) $(LAYOUT_TRACK_LEFS)

check-tracks-routed:
	python3 flow/check_tracks.py $(LAYOUT_TOP_ROUTED_DEF) $(LAYOUT_TRACK_LEFS)

check-utilization:
	python3 flow/check_utilization.py inr_slice $(LAYOUT_SLICE_DEF)
	python3 flow/check_utilization.py inr_top $(LAYOUT_TOP_DEF) --lef $(LAYOUT_SLICE_LEF)

test-layout-checks: test-tracks test-utilization test-budgets

# each check passes its good case and fails its bad ones for the reason shown
# in its log
test-tracks:
	mkdir -p $(LAYOUT_CHECKS)/tracks
	python3 flow/check_tracks.py tests/cases/m7_routing.def > $(LAYOUT_CHECKS)/tracks/routing.log
	! python3 flow/check_tracks.py tests/cases/m7_reserved.def > $(LAYOUT_CHECKS)/tracks/reserved.log
	grep -q 'wire of link at x 4.224-4.256 um' $(LAYOUT_CHECKS)/tracks/reserved.log
	! python3 flow/check_tracks.py tests/cases/m7_style.def > $(LAYOUT_CHECKS)/tracks/style.log
	grep -q 'cannot read the layout: .*STYLE' $(LAYOUT_CHECKS)/tracks/style.log
	awk '{ print } /^NETS [0-9]+ ;/ { print "    - m7_probe ( PIN clk ) + ROUTED M7 ( 1552 20000 ) ( 1552 40000 ) ;" }' \
	  $(LAYOUT_TOP_DEF) > $(LAYOUT_CHECKS)/tracks/inr_top_m7_wire.def
	! python3 flow/check_tracks.py $(LAYOUT_CHECKS)/tracks/inr_top_m7_wire.def $(LAYOUT_TRACK_LEFS) \
	  > $(LAYOUT_CHECKS)/tracks/inr_top_m7_wire.log
	grep -q 'wire of m7_probe' $(LAYOUT_CHECKS)/tracks/inr_top_m7_wire.log
	@echo "test-tracks: PASS"

# a slice with every third row taken out, and a top with one cell moved into
# the plain channel between pairs 0 and 1, 2.5 um west of slice 1
test-utilization:
	mkdir -p $(LAYOUT_CHECKS)/utilization
	awk '!/^ROW / || ++rows % 3' $(LAYOUT_SLICE_DEF) > $(LAYOUT_CHECKS)/utilization/inr_slice_rows.def
	! python3 flow/check_utilization.py inr_slice $(LAYOUT_CHECKS)/utilization/inr_slice_rows.def \
	  > $(LAYOUT_CHECKS)/utilization/inr_slice_rows.log
	grep -q '^FAIL  slice utilization' $(LAYOUT_CHECKS)/utilization/inr_slice_rows.log
	x=$$(awk '/^ *- g_slice\\\[1\\\]\.u_slice inr_slice / { for (i = 1; i <= NF; i++) if ($$i == "(") { print $$(i + 1) - 2500; exit } }' $(LAYOUT_TOP_DEF)); \
	awk -v x=$$x '!moved && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ && !/TAPCELL/ && $$3 !~ /^(inr_slice|fakeregfile)/ \
	  { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " 200000 )"); moved = 1 } { print }' \
	  $(LAYOUT_TOP_DEF) > $(LAYOUT_CHECKS)/utilization/inr_top_channel_cell.def
	! python3 flow/check_utilization.py inr_top $(LAYOUT_CHECKS)/utilization/inr_top_channel_cell.def \
	  --lef $(LAYOUT_SLICE_LEF) > $(LAYOUT_CHECKS)/utilization/inr_top_channel_cell.log
	grep -q '^FAIL  north channel 0-1 has no rows and holds no cells (1 found)' \
	  $(LAYOUT_CHECKS)/utilization/inr_top_channel_cell.log
	@echo "test-utilization: PASS"

# a violation report with a marker, and a log whose last count is not zero
.PHONY: test-route
test-layout-checks: test-route
test-route:
	mkdir -p $(LAYOUT_CHECKS)/route
	: > $(LAYOUT_CHECKS)/route/empty.rpt
	! python3 flow/check_route.py bad tests/cases/router_drc_count.log $(LAYOUT_CHECKS)/route/empty.rpt \
	  > $(LAYOUT_CHECKS)/route/count.log
	grep -q '^FAIL  bad: 3 router violations' $(LAYOUT_CHECKS)/route/count.log
	printf '[INFO DRT-0199]   Number of violations = 0.\n' > $(LAYOUT_CHECKS)/route/clean.log
	! python3 flow/check_route.py bad $(LAYOUT_CHECKS)/route/clean.log tests/cases/router_drc_marker.rpt \
	  > $(LAYOUT_CHECKS)/route/marker.log
	grep -q '1 markers' $(LAYOUT_CHECKS)/route/marker.log
	@echo "test-route: PASS"

# power sources of a die 50 um wider than the one the list was written for
.PHONY: test-power-sources
test-layout-checks: test-power-sources
test-power-sources:
	mkdir -p $(LAYOUT_CHECKS)/power
	awk '/^DIEAREA/ { $$8 = $$8 + 50000 } { print }' $(LAYOUT_TOP_DEF) > $(LAYOUT_CHECKS)/power/wide.def
	! python3 flow/power_sources.py --check signoff/inr_top.toml $(LAYOUT_CHECKS)/power/wide.def \
	  > $(LAYOUT_CHECKS)/power/wide.log
	grep -q '^FAIL' $(LAYOUT_CHECKS)/power/wide.log
	@echo "test-power-sources: PASS"

# the register file's power view keeps every timing group and no power; a
# view that has no power left, and one cut short, must stop the generator
.PHONY: test-macro-power-view
test-layout-checks: test-macro-power-view
test-macro-power-view:
	mkdir -p $(LAYOUT_CHECKS)/macro_view
	python3 flow/macro_power_view.py $(REGFILE_LIB) $(LAYOUT_CHECKS)/macro_view/view.lib
	! grep -q 'internal_power\|^ *cell_leakage_power' $(LAYOUT_CHECKS)/macro_view/view.lib
	test "$$(grep -c 'timing()' $(LAYOUT_CHECKS)/macro_view/view.lib)" = "$$(grep -c 'timing()' $(REGFILE_LIB))"
	! python3 flow/macro_power_view.py $(LAYOUT_CHECKS)/macro_view/view.lib $(LAYOUT_CHECKS)/macro_view/again.lib \
	  > $(LAYOUT_CHECKS)/macro_view/again.log
	grep -q '^FAIL  .*no internal_power group' $(LAYOUT_CHECKS)/macro_view/again.log
	head -c 4000 $(REGFILE_LIB) > $(LAYOUT_CHECKS)/macro_view/short.lib
	! python3 flow/macro_power_view.py $(LAYOUT_CHECKS)/macro_view/short.lib $(LAYOUT_CHECKS)/macro_view/short_view.lib \
	  > $(LAYOUT_CHECKS)/macro_view/short.log
	grep -q '^FAIL' $(LAYOUT_CHECKS)/macro_view/short.log
	@echo "test-macro-power-view: PASS"

# the slice's GDS with its dates cleared twice gives the same bytes, and a
# GDS cut short fails
.PHONY: test-gds-dates
test-layout-checks: test-gds-dates
test-gds-dates:
	mkdir -p $(LAYOUT_CHECKS)/gds
	cp build/inr_slice/6_final.gds $(LAYOUT_CHECKS)/gds/slice.gds
	python3 flow/gds_dates.py $(LAYOUT_CHECKS)/gds/slice.gds
	cmp build/inr_slice/6_final.gds $(LAYOUT_CHECKS)/gds/slice.gds
	head -c 100000 build/inr_slice/6_final.gds > $(LAYOUT_CHECKS)/gds/short.gds
	! python3 flow/gds_dates.py $(LAYOUT_CHECKS)/gds/short.gds > $(LAYOUT_CHECKS)/gds/short.log 2>&1
	grep -q '^FAIL .*short.gds: ' $(LAYOUT_CHECKS)/gds/short.log
	@echo "test-gds-dates: PASS"

# slice 0 with its first two scan inputs swapped, so that chain 0 runs
# through the slice's chain 1
.PHONY: test-scan-feed
test-layout-checks: test-scan-feed
test-scan-feed:
	mkdir -p $(LAYOUT_CHECKS)/scan/inr_top
	ln -sfn $(abspath $(dir $(LAYOUT_SLICE_DEF))) $(LAYOUT_CHECKS)/scan/inr_slice
	sed -e 's/( g_slice\\\[0\\\]\.u_slice scan_in\[0\] )/( swapped )/' \
	  -e 's/( g_slice\\\[0\\\]\.u_slice scan_in\[1\] )/( g_slice\\[0\\].u_slice scan_in[0] )/' \
	  -e 's/( swapped )/( g_slice\\[0\\].u_slice scan_in[1] )/' \
	  $(LAYOUT_TOP_DEF) > $(LAYOUT_CHECKS)/scan/inr_top/3_place.def
	! python3 flow/check_floorplan.py inr_top $(LAYOUT_CHECKS)/scan/inr_top/3_place.def \
	  > $(LAYOUT_CHECKS)/scan/swapped.log
	grep -q '^FAIL  every slice chain straight from its own scan_in port (0 (0 top flops, g_slice\\\[0\\\].u_slice:1)' \
	  $(LAYOUT_CHECKS)/scan/swapped.log
	@echo "test-scan-feed: PASS"

# a manifest of two files, then one that lists a file the folder lacks, one
# whose sign-off run judged another GDS, and one whose sign-off report cannot
# be read
.PHONY: test-handoff-manifest
test-layout-checks: test-handoff-manifest
test-handoff-manifest:
	rm -rf $(LAYOUT_CHECKS)/handoff
	mkdir -p $(LAYOUT_CHECKS)/handoff/files/gds $(LAYOUT_CHECKS)/handoff/signoff/inr_top
	printf 'slice\n' > $(LAYOUT_CHECKS)/handoff/files/gds/inr_slice.gds
	printf 'top\n' > $(LAYOUT_CHECKS)/handoff/files/gds/inr_top.gds
	python3 flow/handoff_manifest.py --root $(LAYOUT_CHECKS)/handoff/files --signoff $(LAYOUT_CHECKS)/handoff/signoff \
	  --level inr_top gds/inr_slice.gds gds/inr_top.gds > $(LAYOUT_CHECKS)/handoff/good.log
	grep -q "^gds/inr_top.gds,4,$$(sha256sum < $(LAYOUT_CHECKS)/handoff/files/gds/inr_top.gds | cut -d' ' -f1)$$" \
	  $(LAYOUT_CHECKS)/handoff/files/MANIFEST
	grep -q '^signoff inr_top: none$$' $(LAYOUT_CHECKS)/handoff/files/MANIFEST
	! python3 flow/handoff_manifest.py --root $(LAYOUT_CHECKS)/handoff/files --signoff $(LAYOUT_CHECKS)/handoff/signoff \
	  --level inr_top gds/inr_slice.gds gds/inr_top.gds spef/inr_top_SS.spef > $(LAYOUT_CHECKS)/handoff/missing.log
	grep -q '^FAIL  spef/inr_top_SS.spef is missing' $(LAYOUT_CHECKS)/handoff/missing.log
	grep -q '^INCOMPLETE: 1 faults' $(LAYOUT_CHECKS)/handoff/files/MANIFEST
	printf '{"verdict": "PASS", "inputs": {"%s": "%064d"}}\n' $(LAYOUT_CHECKS)/handoff/files/gds/inr_top.gds 0 \
	  > $(LAYOUT_CHECKS)/handoff/signoff/inr_top/report.json
	python3 flow/handoff_manifest.py --root $(LAYOUT_CHECKS)/handoff/files --signoff $(LAYOUT_CHECKS)/handoff/signoff \
	  --level inr_top gds/inr_top.gds > $(LAYOUT_CHECKS)/handoff/judged.log
	grep -q '^signoff inr_top: .*verdict PASS, .*date none, commit none, .*judged inputs 0 of 1 equal to this build, differ: ' \
	  $(LAYOUT_CHECKS)/handoff/files/MANIFEST
	printf '{"verdict": "PASS",\n' > $(LAYOUT_CHECKS)/handoff/signoff/inr_top/report.json
	! python3 flow/handoff_manifest.py --root $(LAYOUT_CHECKS)/handoff/files --signoff $(LAYOUT_CHECKS)/handoff/signoff \
	  --level inr_top gds/inr_top.gds > $(LAYOUT_CHECKS)/handoff/report.log
	grep -q '^FAIL  .*report.json: ' $(LAYOUT_CHECKS)/handoff/report.log
	@echo "test-handoff-manifest: PASS"

# a wire on M4 across slice 2 must be listed as wire over a slice; not in
# test-layout-checks, since it needs the routed top and its flat timing
.PHONY: test-bus-routes
test-bus-routes:
	mkdir -p $(LAYOUT_CHECKS)/routes
	awk '{ print } /^NETS [0-9]+ ;/ { print "    - over_probe ( PIN clk ) + ROUTED M4 ( 350000 200000 ) ( 400000 200000 ) ;" }' \
	  $(LAYOUT_TOP_ROUTED_DEF) > $(LAYOUT_CHECKS)/routes/inr_top_over_probe.def
	python3 flow/bus_routes.py --def $(LAYOUT_CHECKS)/routes/inr_top_over_probe.def --lef $(LAYOUT_SLICE_LEF) \
	  --segments $(FLAT_DIR)/extracted/func_slow.txt.segments --output $(LAYOUT_CHECKS)/routes/bus_routes.rst \
	  --pins-output $(LAYOUT_CHECKS)/routes/pins.rst
	grep -A3 '^   \* - port ``clk``' $(LAYOUT_CHECKS)/routes/bus_routes.rst | grep -q '50.0'
	@echo "test-bus-routes: PASS"

# the three release table generators on small inputs that the test writes,
# once complete and then with one part missing or unreadable, which must stop
# the generator with its reason
.PHONY: test-release-generators
test-layout-checks: test-release-generators
test-release-generators:
	python3 tests/test_release_generators.py $(LAYOUT_CHECKS)/release_generators
	@echo "test-release-generators: PASS"

# the hold cell report adds up on both routed levels, and a netlist cut
# short or with a hold cell that drives nothing fails
.PHONY: test-hold-report
test-layout-checks: test-hold-report
test-hold-report:
	mkdir -p $(LAYOUT_CHECKS)/hold
	python3 flow/hold_report.py --csv > $(LAYOUT_CHECKS)/hold/counts.csv
	grep -q '^inr_top,total,' $(LAYOUT_CHECKS)/hold/counts.csv
	head -c 2000000 build/inr_slice/6_final.v > $(LAYOUT_CHECKS)/hold/short.v
	! python3 flow/hold_report.py --csv --slice $(LAYOUT_CHECKS)/hold/short.v \
	  > $(LAYOUT_CHECKS)/hold/short.log 2>&1
	grep -q 'netlist ends' $(LAYOUT_CHECKS)/hold/short.log
	awk '/^ *[A-Za-z0-9_]+ +hold[0-9]+ *\(/ { found = 1 } found && /\.Y\(/ { sub(/\.Y\([^)]*\)/, ".Y()"); found = 0; done = 1 } { print }' \
	  build/inr_slice/6_final.v > $(LAYOUT_CHECKS)/hold/noload.v
	! python3 flow/hold_report.py --csv --slice $(LAYOUT_CHECKS)/hold/noload.v \
	  > $(LAYOUT_CHECKS)/hold/noload.log 2>&1
	grep -q 'drives no load\|undriven\|no load' $(LAYOUT_CHECKS)/hold/noload.log
	@echo "test-hold-report: PASS"

# the register file's derate comes from the kit's libraries, and a library
# folder without the cells it reads fails
.PHONY: test-regfile-derate
test-layout-checks: test-regfile-derate
test-regfile-derate:
	mkdir -p $(LAYOUT_CHECKS)/derate/empty
	python3 flow/regfile_derate.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM > $(LAYOUT_CHECKS)/derate/derate.txt
	grep -q '^regfile_derate ' $(LAYOUT_CHECKS)/derate/derate.txt
	! python3 flow/regfile_derate.py --lib-dir $(LAYOUT_CHECKS)/derate/empty > $(LAYOUT_CHECKS)/derate/empty.log 2>&1
	grep -q 'FAIL' $(LAYOUT_CHECKS)/derate/empty.log
	@echo "test-regfile-derate: PASS"
