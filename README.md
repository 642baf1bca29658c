# Dushanbe-INR

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Contributions
arrive on two 256-bit AXI4-Stream ports, are checked against a table of 256 aggregation trees,
hashed to one of 1,024 outstanding-operation slots and added into that slot's accumulator (FP32,
BF16 or INT32 sum, min or max). Every contribution and abort is answered on a 64-bit response
port, each completed operation's vector leaves on a 256-bit egress stream, and control is APB3 on
its own clock. The engine is built in ASAP7 for 1.2 GHz as one top level, `inr_top` (the spine),
with eight copies of the hardened partition `inr_slice`, and 45 SRAMs.

![inr_top placement](doc/images/inr_top_placement.png)

The picture is the placement of the routed top level built from commit 8afbee2, slices included
(drawn by `make picture` from the final DEF, wires and grid hidden). The head at
the west holds the ingress, dispatch and both merges, with its five register files: the two
tree-table pairs against its east edge and the copy of the marks west of port 1's pair. Four
slices lie north (R0) and four south (MX) of the spine channel, whose standard cells thin out to
the east. Stations E1 and W1 sit in the channel between pairs 0 and 1, E2 and W2 between pairs 1
and 2. `doc/images/inr_top_grid.png` shows the same layout's M5 to M9 supply, and
`doc/images/inr_slice_placement.png` the slice's cells and its five register files.

The design is **not signed off**. Both levels are routed at full size from committed files, with
GDS, and neither has a router violation. The slice is signed off: its whole sign-off run on the
layout built from commit 8afbee2 ends SIGNOFF PASS. The top's whole run on that layout passes
every check but the static drop (SIGNOFF FAIL with 28 checks passed): with the slices drawing their own power, the
drop at the slices' pins is 4.01% on VDD and 4.30% on VSS against the top's 2%.

## RTL freeze

The RTL is frozen at commit e99b13a (the copy of the marks in an SRAM), with the testbench of
commit 3ab3e48. From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in `runs/`. The outline at the freeze was 584.064 by 257.58 um;
the spine channel has since grown from 61.02 to 71.82 um for routing (`runs/top_routing.rst`),
so the die outline is now 584.064 by 268.38 um (156,751 um2, 2.18:1). Each slice is 119.016 by
97.2 um; routed, its standard cells fill 65.9% of its rows (5,944.0 um2 of 9,021.4 um2,
`flow/check_utilization.py`). The spine's cells fill 12.4% of the head's rows and 21.3% of the
spine channel's. `runs/rtl_freeze.rst` gives the record of the freeze.

## Targets and results

Layout figures come from the layout built from commit 8afbee2 (`make route-slice views-slice
route-top` at eight threads) and from the whole sign-off runs of both levels on it (`--record`,
the slice at commit 8afbee2, the top at commit 81326bd, which changes only the sign-off
configuration's crossing list and the pending list); testbench figures from the sign-off
command's bench check. Later commits change documents, records, the hand-off target and the
picture script, not the layout. `runs/runs.rst` and the records beside it give the runs.

| target | requirement | measured | state |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 833 ps | slice alone: +8.6 ps (whole run); top with the slices' views: +17.8 ps (whole run); flat across both levels: +15.7 ps (`make flat-timing` on the whole runs' extraction) | met |
| hold at FF | met | slice +11.1 ps, top +12.6 ps (whole runs); flat +8.1 ps | met |
| sustained rate | 2.0 contributions a cycle | 2.00 (`FIGURE contributions_per_cycle`, workload run) | met |
| response latency | at most 14 cycles | 12 at the farthest pair (latency run) | met |
| result latency | at most 17 cycles | 15 at the farthest pair (latency run) | met |
| rate per slice | one a cycle | 1.000 for distinct slots, 0.500 for a stream to one slot (rate run) | met, as the plan states |
| size | about 300,000 cells and 44 SRAMs as placed | standard cells synthesized: 8 x 35,518 + 47,365 = 331,509; routed: 8 x 43,522 + 64,521 = 412,697 (fill, decap and taps aside); 45 SRAMs | over; growth by class and reasons in `doc/plan.rst` (Size) |
| outline | about 2.2:1 | 584.064 x 268.38 um, 2.18:1 | met |
| slice utilization | starts at 63% | 62.9% placed, 66.0% routed | met |
| plain channels | at most 10 um | 5 um | met |
| SLVT share | at most 35% | 10.7% in a slice, 10.9% in the top's own cells, 10.8% over the engine (`flow/check_vt.py`, routed, fill and taps counted) | met |
| scan | full scan, chains within one clock domain, at most 2,500 flops | slice 4 chains of 1,603 to 1,604; top: the slices' 32 chains wired port to pin as in the RTL, 7 spine chains on `clk` of 1,931 to 1,932 and one on `pclk` (84); shift simulated through every chain of both routed netlists (layout of commit 85e23c5, `runs/scan_slice_inputs.rst`) | met |
| reserved M7 tracks | no top-level shape within 0.048 um of a chip track | none of the routed top's M7 shapes (`flow/check_tracks.py`) | met |
| four-state reset | no control output unknown after reset | none at either level, routed netlists (`make gate-sim`) | met |
| equivalence | last netlist equal to the RTL | both routed netlists proved, scan_en held at 0 (`make equiv-slice equiv-top`); the sign-off equivalence and RTL checks pass at both levels (whole runs) | met |
| slice budgets in eight contexts | met | 9 of 160 groups at SS and 1 of 80 at FF miss on the rebuilt top, by up to 26.4 ps (payload setup) and 6.5 ps (status hold); reference, insertion and check fixed (`runs/slice_budgets.rst`, `runs/closure.rst`) | open |
| bus plan | every spine bus: stations, layers, repeaters, feedthroughs, worst flat slack per segment | `doc/bus_plan.rst`, tables from `make release-docs` on this layout: no feedthrough and no top wire over a slice below M7; 33 top nets cross slices on M7 (scan and response ports, one result-bus net); least segment slack +69.5 ps setup, +39.6 ps hold | met |
| flat timing | met | func setup +15.7 ps at SS, hold +8.1 ps at FF; shift +128.1 and +8.1 ps, every net annotated (sign-off command's extraction of both levels) | met |
| IR drop | 3% (1% slice, 2% top) | slice 0.97%; top 4.01% on VDD and 4.30% on VSS at the slices' pins with each slice at its own 49.9 mW (whole run); 1.88% and 1.50% with the slices at no current (`runs/top_grid.rst`) | open at the top |
| coverage | 90% of lines and branches | top 99.8% and 99.2%; slice 100% and 100% (sign-off coverage check) | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20; slice 29 of 30 and 19 of 20 (whole runs; the survivors are shown equivalent in `runs/mutants.rst`) | met, in CI |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 checks); top: SIGNOFF FAIL with 28 checks passed, the drop check alone failing; both recorded in `runs/signoff.csv` (`runs/closure.rst`) | open at the top |

## Closed and open

Closed: the specification, the review table and the Murphi models; the RTL of every unit at
full size, now frozen; the testbench with eleven runs, coverage above 99% of lines and branches
at the top and mutant checks passing at both levels, with a directed case for every survivor
that can be observed; constraints by mode with a reason on every exception; both levels from
synthesis to GDS on the designed floorplan with full scan, the slices' chains wired port to pin
as in the RTL, clock trees with the register files on the register tree, both levels routed with
no router violation; the slice signed off (SIGNOFF PASS); at the top every sign-off check but
the static drop, DRC and LVS included; GDS written without dates, so that a rebuilt layout has
the bytes that its run judged; the slice views written one corner a session from the routed
slice; the project's own checks (floorplan, scan chains, router violations, utilization, SLVT
share, reserved M7 tracks, power sources against the outline, GDS dates, slice budgets, flat
timing, equivalence, scan shift and four-state runs, hand-off manifest), each with a bad input
that fails; `make handoff` for the hand-off views; the bus plan, the slice budgets and the
integration notes against the final routes, their tables regenerated from one build by
`make release-docs`.

Open, each with its figure in `signoff/pending`:

- Static drop at the top: with each slice drawing its own sign-off power (49.9 mW, 4.3 W/mm2),
  the slices' pins read 4.01% on VDD and 4.30% on VSS against the top's 2%. The register files'
  grid and the head's straps brought the top's own drop to 1.88% and 1.50%; the slices' current
  needs more upper metal over them or a denser bump map (`runs/top_grid.rst`).
- Slice budgets: 9 of 160 groups at SS and 1 of 80 at FF miss on the rebuilt top, since the
  top's repair works to the slice's Liberty and not to the budgets; flat timing passes on those
  paths (`runs/closure.rst`).
- Placed-stage rows: slice hold -12.1 ps, top setup -16.8 ps, both met after the tree.
- The constraints set no limit on clock-path slew, so no clock-slew script is written; the
  sign-off command's own clock-slew limit (60 ps at TT) passes at both levels.
- Size: the engine as routed is about 1.4 times the planned 300,000 cells, hold buffers being
  48% of the growth, most of them on scan links between clock-tree leaves; ordering the chains by
  leaf after the tree would take out about 5%, and is not done. The spine is 47,365 synthesized
  cells against its 30,000 estimate, and the engine has 45 SRAMs, one more than the
  requirements' 44, for the copy of the marks. `doc/plan.rst` (Size) gives the reasons and the
  growth by class (`flow/size_report.py`). The head at 90 um is 12% full and can shrink.

## Running CI and sign-off

CI (`.ci/run`, which calls `make ci`) runs two lanes side by side: the function checks (lock,
documents, unit benches, bench, coverage and mutants at both levels) on four threads, and the
layout flow on eight: both levels through routing and GDS with the routed checks, the early and
layout sign-off checks of each level, the equivalence check of each level's last netlist and of
a faulty copy, the scan shift and four-state runs with their faulty copies, and the layout
checks' bad inputs, and flat timing on the layout checks' extraction. `make signoff` rebuilds
every level and runs the whole sign-off command at both levels, slice first, with the project's
own checks.

A clean-clone run of `.ci/run` at commit 93a2973, with an empty HOME, no inherited environment
beyond PATH and eight threads, passed all 21 steps in 63 minutes, and its slice and top GDS were
byte for byte those that the whole sign-off runs judged. No clean-clone run of `make signoff`
was made; the whole runs were made in the checkout that built the layout.

## Building

The project needs the installed tools of this machine: Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, ImageMagick (`make picture`), rumur (for `make model`), Python 3 with docutils,
the `signoff` command, and the team's synthesis, place-and-route, simulation and equivalence
tools, whose versions and roles are listed in `tools/README.rst`. Sign-off is the `signoff`
command alone: only its SIGNOFF PASS signs a level off.

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command), as above |
| `make place-slice`, `make place-top` | synthesis, floorplan, pins, macros, power grid and placement of each level under `build/` |
| `make route-slice views-slice`, `make route-top` | clock tree, routing, routed repair, fill and GDS; the slice's views for the top |
| `make report-slice`, `make report-top` | placed (and for the slice routed) setup at SS and hold at FF |
| `make check-slice`, `make check-top` | floorplan and scan targets on the placed DEF |
| `make check-routed-slice`, `make check-routed-top` | router violations, utilization, SLVT share, power sources, reserved M7 tracks, slice budgets |
| `make equiv-slice`, `make equiv-top` | equivalence of the last netlist and the RTL |
| `make gate-sim` | scan shift through every chain and the four-state reset run, both levels |
| `make flat-timing` | flat timing of the top with its eight slices, func and shift, SS and FF |
| `make test-layout-checks` | the bad inputs of the layout checks, each of which must fail |
| `make test-bus-routes` | a probe wire across a slice, which the bus plan's routes tables must list (needs the routed top and its flat timing) |
| `make signoff` | every level to GDS, the whole sign-off run of each, and the checks above |
| `make handoff` | the hand-off views of one build (GDS, LEF, Liberty, netlists, SPEF, SDC) and their manifest in `build/handoff/` |
| `make release-docs` | flat timing, the budget check, the slice's group timing and the reserved-track check on `build/`, then every generated table of the bus plan, the slice budgets and the integration notes |
| `make model` | the Murphi models of the slot protocol and the slice pipeline (outside CI) |
| `make -f tests/lane.mk test-lane` (likewise `slice`, `apb`, `top`) | unit benches |
| `signoff run signoff/inr_top.toml` | the sign-off command (slice first: `signoff/inr_slice.toml`) |

`NUM_CORES` is 4 or 8 and pins the thread count, so that runs repeat exactly. A stage is redone
when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, resets and model checking.
- `doc/interface.rst`: ports, registers, records and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan, its fixes and the tests that cover them.
- `doc/bus_plan.rst`: every spine bus with its stations, layers, repeaters, wire over the slices
  and worst flat slack per segment, against the final routes.
- `doc/budgets.rst`: the slice's port budgets, their reference, the worst placed context and the
  slack on both sides of the boundary.
- `doc/integration.rst`: hand-off views, pins, clocks and resets, software rules, reserved M7
  tracks, supply and drop, scan, and what the chip must provide.
- `runs/`: the table of runs and a record of each that decided something.
