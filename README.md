# Dushanbe-INR

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Contributions
arrive on two 256-bit AXI4-Stream ports, are checked against a table of 256 aggregation trees,
hashed to one of 1,024 outstanding-operation slots and added into that slot's accumulator (FP32,
BF16 or INT32 sum, min or max). Every contribution and abort is answered on a 64-bit response
port, each completed operation's vector leaves on a 256-bit egress stream, and control is APB3 on
its own clock. The engine is built in ASAP7 for 1.2 GHz as one top level, `inr_top` (the spine),
with eight copies of the hardened partition `inr_slice`, and 45 SRAMs.

![inr_top placement](doc/images/inr_top_placement.png)

The picture is the placement of the routed top level of release 1.3, the build of commit 3e7fd70
from a clean checkout, slices included (drawn by `make picture` from the final DEF, wires and
grid hidden). The head at
the west holds the ingress, dispatch and both merges, with its five register files: the two
tree-table pairs against its east edge and the copy of the marks west of port 1's pair. Four
slices lie north (R0) and four south (MX) of the spine channel, whose standard cells thin out to
the east. Stations E1 and W1 sit in the channel between pairs 0 and 1, E2 and W2 between pairs 1
and 2. `doc/images/inr_top_grid.png` shows the same layout's M5 to M9 supply, and
`doc/images/inr_slice_placement.png` the slice's cells and its five register files.

This is **release 1.3**. Both levels end **SIGNOFF PASS** in its whole sign-off runs, but the
design is **not signed off** in the project's terms: flat timing across both levels misses by
27.0 ps of setup at SS on the response and egress outputs and by 13.6 ps of hold at FF on the
stream inputs, rows that `signoff/pending` lists with their cause. Release 1.3 is one run of
`make signoff` from a clean checkout of commit 3e7fd70 (`runs/release_1_3.rst`, 86 minutes at
eight threads): both levels from synthesis to GDS, the whole sign-off run of each and the
project's own checks. It is a new layout of repaired RTL: five defects of the slot and table
logic, each seen at the ports on legal input, are mended (`runs/rtl_repairs.rst`). A commit that
kept a tree's epoch could move its mark back, so a late retry was acknowledged and its result
sent twice; a timeout of 65,535 never aborted; a due slot on a slice fed one beat a cycle could
wait unaborted for as long as the load lasted; a held result in a high slot of a busy slice never left while `m_axis` was
throttled; and the stated workload fell below two contributions a cycle. Every figure below comes
from the release 1.3 run unless it names another. The commits after 3e7fd70 add testbench cases
(the scanner's pace in the abort run, the repairs run in the slice's sign-off bench), the flat
timing rows of `signoff/pending` and its placed-stage rows at this layout's figures, documents,
records and the pictures. No ECO or metal-change
script was written for this release: the new layout is a whole run, and the tree holds no ECO.

## RTL freeze and repairs

The RTL was frozen at commit e99b13a (the copy of the marks in an SRAM), with the testbench of
commit 3ab3e48, and every later RTL change has a reason from a report, a review or a failing
test, written in its commit and in `runs/`. Release 1.3's RTL changes are the repairs of commits
7880bfe, 8e924d8 and 0d9c996 (the five defects, then the findings of a review of the changed
plan, `doc/design_review.rst`, section Review of the slot and table repairs) and three that close
timing without changing function: ca32d64 (response credits), 9988103 (the result bus's valid
bit) and the registered due bounds of 0d9c996. The testbench and the reference model are no longer
under the lock; the new cases are the bench run repairs and the long runs `timeout_limit` and
`rate_windows` (`make -f tests/bench_long.mk test-bench-long`), each seen to fail on the RTL of
release 1.2. The outline is unchanged: 584.064 by 268.38 um (156,751 um2, 2.18:1). Each slice is
119.016 by 97.2 um; routed, its standard cells fill 65.8% of its rows
(`flow/check_utilization.py`). The spine's cells fill 11.9% of the head's rows and 26.6% of the
spine channel's. `runs/rtl_freeze.rst` gives the record of the freeze.

## Targets and results

Figures come from release 1.3, the clean-checkout `make signoff` of commit 3e7fd70 at eight
threads, whose whole sign-off runs of both levels were made with `--record` (`runs/signoff.csv`);
testbench figures from the sign-off command's bench check in those runs. `runs/runs.rst` and the
records beside it give the runs.

| target | requirement | measured | state |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 833 ps | slice alone: +21.8 ps (whole run); top with the slices' views: +3.3 ps (whole run); flat across both levels: -27.0 ps, from the head's `rsp_data` output registers (`make flat-timing` on the whole runs' extraction), where every group inside the engine passes (slice +22.1, slice to spine +53.5, spine to slice +82.4 ps) | met at each level; flat missed, listed in `signoff/pending` |
| hold at FF | met | slice +11.8 ps, top +7.1 ps (whole runs); flat -13.6 ps, stream inputs into the ingress registers | met at each level; flat missed, listed |
| sustained rate | 2.0 contributions a cycle | 16,000 beats in 8,000 cycles, 2.000000 exactly, no stalled port cycle (`FIGURE contributions_per_cycle`, workload run, scanner enabled); the long run `rate_windows`: 16,000 in each of its eight windows on its default seed, 46 of 48 windows over seeds 1 to 6 with the others at 15,998 (`doc/plan.rst`, Responses) | met on the stated run |
| response latency | at most 14 cycles | 12 at the farthest pair (latency run) | met |
| result latency | at most 17 cycles | 15 at the farthest pair (latency run) | met |
| rate per slice | one a cycle | 1.000 for distinct slots, 0.500 for a stream to one slot (rate run) | met, as the plan states |
| abort time | 16 T to 16 (T + 1) + 160 cycles idle; 16 (T + 1) + 18,500 on a busy slice, every T to 65,535 | T = 65,535: 1,048,682 cycles (bounds 1,048,560 to 1,048,736, `timeout_limit`); busy slice: 72 to 9,857 cycles after the ACK over seeds 1 to 12 (repairs run, bench of commit 22aaacd) | met |
| size | about 300,000 cells and 44 SRAMs as placed | standard cells synthesized: 8 x 36,279 + 60,891 = 351,123; routed: 8 x 41,500 + 80,834 = 412,834, against 388,786 in release 1.2 (fill, decap and taps aside); 45 SRAMs | over; growth by class and reasons in `doc/plan.rst` (Size) |
| hold repair | at most 22,300 hold buffers and delay cells (half of release 1.1) | 8 x 1,081 + 3,229 = 11,877 (`flow/hold_report.py`) | met |
| outline | about 2.2:1 | 584.064 x 268.38 um, 2.18:1 | met |
| slice utilization | starts at 63% | 63.9% placed, 65.8% routed | met |
| plain channels | at most 10 um | 5 um | met |
| SLVT share | at most 35% | 12.8% in a slice, 13.9% in the top's own cells, 13.1% over the engine (`flow/check_vt.py`, routed, fill and taps counted) | met |
| scan | full scan, chains within one clock domain, at most 2,500 flops | slice 4 chains of 1,649 to 1,650; top: the slices' 32 chains wired port to pin as in the RTL, 7 spine chains on `clk` and one on `pclk` (84), at most 2,155 flops; shift simulated through every chain of both routed netlists (`make gate-sim`) | met |
| reserved M7 tracks | no top-level shape within 0.048 um of a chip track | none of the routed top's M7 shapes (`flow/check_tracks.py`); 4,921 of the 6,084 M7 tracks that the top may use carry a top wire, none of the chip's | met |
| four-state reset | no control output unknown after reset | none at either level, routed netlists (`make gate-sim`) | met |
| equivalence | last netlist equal to the RTL | both routed netlists proved, scan_en held at 0 (`make equiv-slice equiv-top`); the sign-off equivalence and RTL checks pass at both levels (whole runs) | met |
| slice budgets in eight contexts | met | all 160 groups at SS and 80 at FF pass, least margin 7.8 ps (result setup, slice 4) and 23.2 ps (result hold at FF, slice 0); the top's flow times the slices with views held to the budgets (`doc/budgets.rst`) | met |
| bus plan | every spine bus: stations, layers, repeaters, feedthroughs, worst flat slack per segment | `doc/bus_plan.rst`, tables from `make release-docs` on the release build: no feedthrough and no top wire over a slice below M7; 30 top nets cross slices on M7 (26 scan output nets, 2 scan input nets, 2 response data nets), no bus net; least segment slack +53.5 ps setup, +23.8 ps hold | met; the flat misses are at the head's ports, not on a bus segment |
| flat timing | met | func setup -27.0 ps at SS (`rsp_data` and `m_axis_tdata` outputs), hold -13.6 ps at FF (stream inputs); shift +142.8 and -13.6 ps, every net annotated (sign-off command's extraction of both levels). The port budgets count from the mean clock arrival over the engine's registers, which the head's registers now follow by 70 to 130 ps | not met, listed in `signoff/pending` |
| IR drop | 3% (1% slice, 2% top), each SRAM at 1.2 mW | slice 0.91% VDD, 0.89% VSS; top 1.22% VDD, 1.47% VSS (whole runs, each slice's current at one node); the top's own cells 0.90% and 0.90%, at most 0.57% at the slices' pins with each slice's current at its own stubs and 1.46% with the slice's own drop (`make ir-spread`); estimates, resting on the SRAM estimate (`runs/top_grid.rst`) | met |
| power, typical corner, workload | reported | slice 17.08 mW, top 202.9 mW (16.92 and 195.2 mW in release 1.2); leakage 0.065 and 0.139 mW | reported |
| coverage | 90% of lines and branches | top 99.8% and 99.3%; slice 100% and 100% (sign-off coverage check) | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | release run: top 29 of 30 and 20 of 20, slice 27 of 30 and 18 of 20; with the cases of commit e6cbfbb (commit d4184d2, `--only` runs): slice 29 of 30 and 19 of 20, the survivors shown equivalent (`runs/mutants.rst`) | met, in CI |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 checks); top: SIGNOFF PASS (29 checks); both whole runs recorded in `runs/signoff.csv` (`runs/release_1_3.rst`); `--release` was not run on this build | met |

## Closed and open

Closed: the specification, the review tables and the Murphi models, the pipeline model now with
the repaired hold rule (26 runs, `make model`); the RTL of every unit at full size, with the five
repairs of release 1.3 and the review's three fixes to them; the testbench with twelve sign-off
runs and two long runs, coverage above 99% of lines and branches at the top and mutant checks
passing at both levels, with a case for every survivor that can be observed; the exact sustained
rate; constraints by mode with a reason on every exception; both levels from synthesis to GDS on
the designed floorplan with full scan, the slices' chains wired port to pin as in the RTL and
ordered again after the clock tree by clock leaf, clock trees with the register files on the
register tree, both levels routed with no router violation; hold repair at 11,877 cells; both
levels SIGNOFF PASS in release 1.3's whole runs, DRC, LVS and the static drop included; the slice
budgets in all eight placed contexts; GDS written without dates; the slice views written one
corner a session from the routed slice; the project's own checks (floorplan, scan chains, router
violations, utilization, SLVT share, reserved M7 tracks, power sources against the outline, GDS
dates, slice budgets, flat timing, equivalence, scan shift and four-state runs, spread drop,
hand-off manifest, release table generators, register file power view, hold cell report,
register file derate), each with a bad input that fails; `make handoff` and the tables of the bus
plan, the slice budgets and the integration notes from release 1.3's build.

Open or noted:

- Flat timing across both levels misses: func setup -27.0 ps at SS on the `rsp_data` and
  `m_axis_tdata` outputs, func and shift hold -13.6 ps at FF on the stream inputs into the
  ingress registers (rows in `signoff/pending`). Every group inside the engine passes. The port
  budgets count from the mean clock arrival over the engine's registers, and in this layout the
  head's registers take the clock 70 to 130 ps after the slices' (the top alone, whose reference
  is a register of the head, passes sign-off by +3.3 and +7.1 ps). In release 1.2 the engine's
  mean came 88 ps after the head's input registers. The cause of the shift in the top's clock
  tree was not found; the design is therefore not signed off in the project's terms.
- The top's setup margin is thin: +3.3 ps at sign-off, +4.2 ps in the flow, on the dispatch's
  head answers and launch valids, which start at the tree-table SRAMs.
- `--release` was not run on release 1.3's build.
- The top's global routing ends 2,556 tracks over the adjusted capacity on 2,457 gcell edges, all
  with free tracks (386 in release 1.2), and the head's standard cells spread further east along
  the channel (picture above), after the response merge grew.
- The sustained rate is 2.0 exactly on the stated workload run; over other seeds of the long run,
  2 of 48 windows lose two beats when a run of contributions to one operation fills a slice's
  queue behind the slot interlock (`doc/plan.rst`, Responses).
- The abort bounds hold for a slot that is the only one of its slice due; each other slot of the
  slice due in the same pass can add about 5 cycles, and no bench case holds such a group to the
  tighter bound (`doc/design_review.rst`, V4). No bench case observes at the ports the order that
  the pipeline model's case Q11 guards (M5).
- The register files' timing is an estimate that rests on the kit's typical view, scaled by the
  kit's own spread between corners (1.60 at SS, 0.67 at FF) (`doc/integration.rst`, Register
  files).
- The drop figures are estimates. Each SRAM is taken at the specification's 1.2 mW, since the
  kit's register file view carries only placeholder power tables (`make macro-views`,
  `runs/top_grid.rst`). The bump rows (VDD at 7.33 + 50k, 9.19 + 50j um; VSS at 19.83 + 50k,
  34.19 + 50j um) are the block's assumption until the chip's bump map is known.
- Placed-stage rows in `signoff/pending`: slice setup -25.6 ps and hold -10.3 ps, top setup
  -76.6 ps (the slices timed with views held to their budgets), all met after the tree.
- The top's hold repair leaves misses of up to 30 ps before routing to the routed repair; the
  slice keeps 5 ps at every stage.
- The constraints set no limit on clock-path slew, so no clock-slew script is written; the
  sign-off command's own clock-slew limit (60 ps at TT) passes at both levels.
- Size: the engine as routed is about 1.4 times the planned 300,000 cells. The spine is 60,891
  synthesized cells against its 30,000 estimate, about 13,000 of them added in release 1.3 by the
  response FIFOs' sixteen contribution entries, two abort entries and second read port, and the
  engine has 45 SRAMs, one more than the requirements' 44, for the copy of the marks
  (`doc/plan.rst`, Size). Power at the typical corner rose from 195.2 to 202.9 mW.
- The top's slow and fast timing views are written with the slices' budget-held copies, so paths
  through a slice read its budget. Its typical view reads the slice's own typical view and is
  not handed off, since sign-off judges timing at SS and FF only.

## Running CI and sign-off

CI (`.ci/run`, which calls `make ci`) runs two lanes side by side: the function checks (lock,
documents, unit benches, the long bench runs, bench, coverage and mutants at both levels) on four
threads, and the layout flow on eight: both levels through routing and GDS with the routed
checks, the early and layout sign-off checks of each level, the equivalence check of each level's
last netlist and of a faulty copy, the scan shift and four-state runs with their faulty copies,
and the layout checks' bad inputs, and flat timing on the layout checks' extraction. It checks
for 10 GB of free disk before the first step and fails at once with less (`CI_DISK_NEED_GB` sets
the figure). `make signoff` rebuilds every level and runs the whole sign-off command at both
levels, slice first, with the project's own checks; it runs every step even after a failing one
and fails at the end. `make macro-views` writes the register file's power view that both
sign-off configurations read; `make signoff` and CI run it first.

A clean-clone run of `.ci/run` at commit 58a6694, with HOME set to a new empty folder, no
inherited environment beyond PATH and eight threads, passed all 23 steps in 51 minutes, beside the
post-release steps of release 1.3 on the same machine; the commits after it change documents,
records, the pictures and the README. Flat timing passed there as listed misses, with the
figures of the release build. Release 1.3 is a clean-clone run of `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` at commit 3e7fd70 (`runs/release_1_3.rst`): 86 minutes, both levels
SIGNOFF PASS, every project check passing but flat timing, whose misses the commit after it lists
in `signoff/pending`.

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
| `make ir-spread`, `make test-ir-spread` | the top's static drop with each slice's current at its own stubs, from the whole runs' power, and the same with the slices at sixteen times their power, which must fail |
| `make test-release-generators` | the release table generators on small complete and incomplete inputs, each incomplete one of which must fail |
| `make test-bus-routes` | a probe wire across a slice, which the bus plan's routes tables must list (needs the routed top and its flat timing) |
| `make regfile-timing` | worst setup at SS and hold at FF of the paths launched from and captured at the register files, with release 1.1's derate and the derived one |
| `python3 flow/hold_report.py --run NAME` | hold buffers and delay cells of both routed levels by where their chains start and end |
| `make macro-views` | the register file's view without its placeholder power tables, for sign-off's power at the typical corner |
| `make signoff` | every level to GDS, the whole sign-off run of each, and the checks above |
| `make handoff` | the hand-off views of one build (GDS, LEF, Liberty, netlists, SPEF, SDC) and their manifest in `build/handoff/` |
| `make release-docs` | flat timing, the budget check, the slice's group timing and the reserved-track check on `build/`, then every generated table of the bus plan, the slice budgets and the integration notes |
| `make model` | the Murphi models of the slot protocol and the slice pipeline (outside CI) |
| `make -f tests/lane.mk test-lane` (likewise `slice`, `apb`, `top`) | unit benches |
| `make -f tests/bench_long.mk test-bench-long` | the bench's long runs: `timeout_limit` (1.06 million cycles, TIMEOUT 65,535 and 65,530) and `rate_windows` (the workload over four windows with the scanner enabled and four with it disabled) |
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
