# Dushanbe-INR

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Contributions
arrive on two 256-bit AXI4-Stream ports, are checked against a table of 256 aggregation trees,
hashed to one of 1,024 outstanding-operation slots and added into that slot's accumulator (FP32,
BF16 or INT32 sum, min or max). Every contribution and abort is answered on a 64-bit response
port, each completed operation's vector leaves on a 256-bit egress stream, and control is APB3 on
its own clock. The engine is built in ASAP7 for 1.2 GHz as one top level, `inr_top` (the spine),
with eight copies of the hardened partition `inr_slice`, and 45 SRAMs.

![inr_top placement](doc/images/inr_top_placement.png)

The picture is the placement of the routed top level of release 1.4, the build of commit c6a8285
from a clean checkout, slices included (drawn by `make picture` from the final DEF, wires and
grid hidden). The head at
the west holds the ingress, dispatch and both merges, with its five register files: the two
tree-table pairs against its east edge and the copy of the marks west of port 1's pair. Four
slices lie north (R0) and four south (MX) of the spine channel, whose standard cells thin out to
the east. Stations E1 and W1 sit in the channel between pairs 0 and 1, E2 and W2 between pairs 1
and 2. `doc/images/inr_top_grid.png` shows the same layout's M5 to M9 supply, and
`doc/images/inr_slice_placement.png` the slice's cells and its five register files.

This is **release 1.4**. Both levels end **SIGNOFF PASS** in its whole sign-off runs and every
project check passes, flat timing across both levels included, in one run of `make signoff` from
a clean checkout of commit c6a8285 (`runs/release_1_4.rst`, 109 minutes at eight threads). In the
project's terms it is **not yet signed off**, since `signoff/pending` still lists one window of
the long bench run `rate_windows` that takes 15,999 beats instead of 16,000, and the placed-stage
timing rows. It is a new layout of release 1.3's RTL with three mends:

- Flat timing: the top's clock tree builder balanced each slice by the slowest internal clock path
  of its view (303 ps) where its registers take the clock 226 ps after the pin on the mean, so the
  head's registers came 40 to 80 ps late against the engine's mean. The top's flow now balances the
  slices by their mean arrival and closes its input setup budgets 25 ps tighter
  (`runs/flat_timing_tree.rst`).
- Egress: since the held-result repair, every completion behind a held result was held too and
  left only through a re-read. Completions now pass held results one between two re-reads, and a
  held result with room asks for empty cycles after four cycles instead of 32. Under twice the
  egress's load, `m_axis_tvalid` is high in 91.6% of the cycles in which a result waits (long run
  `egress_overload`, clean-clone CI of commit 11d41bd), against 57.8% with the same bench on
  release 1.3's RTL (`runs/egress_and_rate.rst`).
- Rate: a slice pops the oldest queued entry of another slot than the one popped in the previous
  cycle, so a run to one slot no longer stalls the queue while other slots wait, and the head's
  shadow counts the queue after the pop of its cycle. Of the stated workload's 192 windows in the
  long bench, 191 take 16,000 beats (the same CI); with the same bench release 1.3's RTL left 13
  short.

A review of the changed plan found eight faults (`doc/design_review.rst`, W1 to W8); one changed
the RTL (a held-result request no longer restarts the scanner's period). Every figure below comes
from the release 1.4 run unless it names another. The commits after c6a8285 add bench cases for
three of the review's findings and for two surviving mutants, documents, records and the
pictures; none changes the RTL, the constraints or the flow. No ECO or metal-change script was
written for this release: the new layout is a whole run, and the tree holds no ECO.

## RTL freeze and repairs

The RTL was frozen at commit e99b13a (the copy of the marks in an SRAM), with the testbench of
commit 3ab3e48, and every later RTL change has a reason from a report, a review or a failing
test, written in its commit and in `runs/`. Release 1.3 repaired five defects of the slot and
table logic (`runs/rtl_repairs.rst`). Release 1.4's RTL changes are eb0de0c and 2cfde91
(completions beside held results, the request after four cycles), e2def40 and ad68274 (the pop
around the interlock, the shadow's room after the pop), 741bf1b (the pick from registers, which
closes the slice's timing without changing function) and 919093f (the scanner's period through a
held-result request). The new bench cases are the long runs `egress_overload` and
`rate_windows` over 48 runs (`make -f tests/bench_long.mk test-bench-long`) and five cases in the
repairs run, each seen to fail on the RTL or the mutant that it is written against. The outline
is unchanged: 584.064 by 268.38 um (156,751 um2, 2.18:1). Each slice is 119.016 by 97.2 um;
routed, its standard cells fill 67.7% of its rows (`flow/check_utilization.py`). The spine's
cells fill 13.3% of the head's rows and 25.8% of the spine channel's. `runs/rtl_freeze.rst` gives
the record of the freeze.

## Targets and results

Figures come from release 1.4, the clean-checkout `make signoff` of commit c6a8285 at eight
threads, whose whole sign-off runs of both levels were made with `--record` (`runs/signoff.csv`);
testbench figures from the sign-off command's bench check in those runs. `runs/runs.rst` and the
records beside it give the runs.

| target | requirement | measured | state |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 833 ps | slice alone: +29.1 ps (whole run); top with the slices' views: +14.4 ps (whole run); flat across both levels: +9.0 ps, on the stream inputs (`make flat-timing` on the whole runs' extraction); groups inside the engine: slice +28.6, slice to spine +82.3, spine to slice +101.4 ps | met |
| hold at FF | met | slice +9.3 ps, top +11.4 ps (whole runs); flat +9.3 ps | met |
| sustained rate | 2.0 contributions a cycle | 16,000 beats in 8,000 cycles, 2.000000, no stalled port cycle (`FIGURE contributions_per_cycle`, workload run, scanner enabled); the long run `rate_windows`, seeds 1 to 16 of its three parts (scanner enabled, disabled, every tree in one half of the table): 191 of 192 windows at 16,000, the other at 15,999 (enabled part, seed 6), listed in `signoff/pending` (clean-clone CI of commit 11d41bd) | met on the stated run; one long-run window short, listed |
| egress | one result a cycle (plan, Results) | under twice its load (`egress_overload`, clean-clone CI of commit 11d41bd): 36,616 results in 40,000 cycles, `m_axis_tvalid` high in 91.6% of the cycles in which a result waits (at least 85% required; 57.8% on release 1.3's RTL), at most 83 results of a slice ahead of a result against the bound of 259 | met |
| response latency | at most 14 cycles | 12 at the farthest pair (latency run) | met |
| result latency | at most 17 cycles | 15 at the farthest pair (latency run) | met |
| rate per slice | one a cycle | 1.000 for distinct slots, 0.500 for a stream to one slot (rate run) | met, as the plan states |
| abort time | 16 T to 16 (T + 1) + 160 cycles idle; 16 (T + 1) + 18,500 on a busy slice, every T to 65,535 | T = 65,535: 1,048,682 cycles (bounds 1,048,560 to 1,048,736, `timeout_limit`, clean-clone CI of commit 11d41bd); busy slices within 18,548 cycles, also with held results raising requests every 1,000 cycles (repairs run of the same CI) | met |
| size | about 300,000 cells and 44 SRAMs as placed | standard cells synthesized: 8 x 38,023 + 62,384 = 366,568; routed: 8 x 43,321 + 79,667 = 426,235, against 412,834 in release 1.3 (fill, decap and taps aside); 45 SRAMs | over; growth by class and reasons in `doc/plan.rst` (Size) |
| hold repair | at most 22,300 hold buffers and delay cells (half of release 1.1) | 8 x 1,066 + 1,629 = 10,157 (`flow/hold_report.py`) | met |
| outline | about 2.2:1 | 584.064 x 268.38 um, 2.18:1 | met |
| slice utilization | starts at 63% | 64% placed, 67.7% routed (project limit 68%) | met |
| plain channels | at most 10 um | 5 um | met |
| SLVT share | at most 35% | 13.0% in a slice, 15.5% in the top's own cells, 13.8% over the engine (`flow/check_vt.py`, routed, fill and taps counted) | met |
| scan | full scan, chains within one clock domain, at most 2,500 flops | slice 4 chains of 1,657 to 1,658; top: the slices' 32 chains wired port to pin as in the RTL, 7 spine chains of 2,151 flops on `clk` and one of 84 on `pclk`; shift simulated through every chain of both routed netlists (`make gate-sim`) | met |
| reserved M7 tracks | no top-level shape within 0.048 um of a chip track | none of the routed top's M7 shapes (`flow/check_tracks.py`) | met |
| four-state reset | no control output unknown after reset | none at either level, routed netlists (`make gate-sim`) | met |
| equivalence | last netlist equal to the RTL | both routed netlists proved, scan_en held at 0 (`make equiv-slice equiv-top`); the sign-off equivalence and RTL checks pass at both levels (whole runs) | met |
| slice budgets in eight contexts | met | all 160 groups at SS and 80 at FF pass, least margin 26.1 ps (result setup, slice 4) and 26.1 ps (payload hold at FF, slice 5); the top's flow times the slices with views held to the budgets (`doc/budgets.rst`, tables from `make release-docs`) | met |
| bus plan | every spine bus: stations, layers, repeaters, feedthroughs, worst flat slack per segment | `doc/bus_plan.rst`, tables from `make release-docs` on the release build: no feedthrough and no top wire over a slice below M7; 31 top nets cross slices on M7 (29 scan output nets, 1 scan input net, 1 response data net), no bus net; least segment slack +82.3 ps setup, +30.1 ps hold | met |
| flat timing | met | func setup +9.0 ps at SS, hold +9.3 ps at FF; shift +138.3 and +9.3 ps, every net annotated (sign-off command's extraction of both levels) | met |
| IR drop | 3% (1% slice, 2% top), each SRAM at 1.2 mW | slice 0.93% VDD, 0.89% VSS; top 1.27% VDD, 1.55% VSS (whole runs, each slice's current at one node); at most 0.59% at the slices' pins with each slice's current at its own stubs and 1.48% with the slice's own drop (`make ir-spread`); estimates, resting on the SRAM estimate (`runs/top_grid.rst`) | met |
| power, typical corner, workload | reported | slice 17.81 mW, top 210.9 mW (17.08 and 202.9 mW in release 1.3); leakage 0.067 and 0.185 mW | reported |
| coverage | 90% of lines and branches | top 99.6% and 99.1%; slice 99.7% and 99.6% (sign-off coverage check) | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | release run: top 29 of 30 and 19 of 20, slice 29 of 30 and 18 of 20; the two new survivors have cases since (commits 54004e6, and 11d41bd with e31a27e), caught by the CI of 11d41bd (slice 29 of 30 and 19 of 20) and by the top's mutant check on e31a27e (29 of 30 and 20 of 20); the others are shown equivalent (`runs/mutants.rst`) | met, in CI |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 checks); top: SIGNOFF PASS (29 checks); both whole runs recorded in `runs/signoff.csv` (`runs/release_1_4.rst`); `--release` was not run, since rows stay in `signoff/pending` | met |

## Closed and open

Closed: the specification, the review tables and the Murphi models, the pipeline model with the
pop rule and the completions that pass held results (33 runs, `make model`); the RTL of every
unit at full size, with release 1.3's repairs and release 1.4's mends; the testbench with twelve
sign-off runs and the long runs `timeout_limit`, `egress_overload` and 48 runs of `rate_windows`,
coverage above 99% of lines and branches and mutant checks passing at both levels, with a case
for every survivor that can be observed; constraints by mode with a reason on every exception;
both levels from synthesis to GDS on the designed floorplan with full scan, the slices' chains
wired port to pin as in the RTL and ordered again after the clock tree by clock leaf, clock trees
with the register files on the register tree and the slices balanced by their mean arrival, both
levels routed with no router violation; hold repair at 10,157 cells; both levels SIGNOFF PASS in
release 1.4's whole runs, DRC, LVS and the static drop included; flat timing across both levels;
the slice budgets in all eight placed contexts; GDS written without dates; the slice views written
one corner a session from the routed slice; the project's own checks (floorplan, scan chains,
router violations, utilization, SLVT share, reserved M7 tracks, power sources against the outline,
GDS dates, slice budgets, flat timing, equivalence, scan shift and four-state runs, spread drop,
hand-off manifest, release table generators, register file power view, hold cell report,
register file derate, the long bench's listed misses), each with a bad input that fails;
`make handoff` and the tables of the bus plan, the slice budgets and the integration notes from
release 1.4's build.

Open or noted:

- One window of the long run `rate_windows` (scanner enabled, seed 6, window 2) takes 15,999
  beats: a burst of contributions to one slot filled its slice's queue, which a slot leaves at one
  entry every two cycles (row `bench_rate_windows_windows_enabled_seed_6` in `signoff/pending`).
  A queue of ten, the third mend tried, left 4 of 384 windows short for 16% more slice cells
  than the slice's outline holds, and was not kept (`runs/egress_and_rate.rst`).
- Placed-stage rows in `signoff/pending`, with ideal clocks: slice setup -8.7 ps (the queue's
  pick of the next pop) and hold -6.1 ps, top setup -106.4 ps (the response merge into its
  output registers, the slices timed by views held to their budgets), all met after the tree
  (clean-clone CI of commit 11d41bd).
- `--release` was not run on release 1.4's build, since rows stay in `signoff/pending`.
- The top's global routing ends 1,593 tracks over the adjusted capacity, all with free tracks
  (2,556 in release 1.3).
- The slice's routed cells fill 67.7% of its rows, close to the project's limit of 68%.
- The abort bounds hold for a slot that is the only one of its slice due; each other slot of the
  slice due in the same pass can add about 5 cycles, and no bench case holds such a group to the
  tighter bound (`doc/design_review.rst`, V4). No bench case observes at the ports the order that
  the pipeline model's case Q11 guards (M5). The pipeline model checks no bound on a held
  result's wait; the bench checks it at the ports.
- The register files' timing is an estimate that rests on the kit's typical view, scaled by the
  kit's own spread between corners (1.60 at SS, 0.67 at FF) (`doc/integration.rst`, Register
  files).
- The drop figures are estimates. Each SRAM is taken at the specification's 1.2 mW, since the
  kit's register file view carries only placeholder power tables (`make macro-views`,
  `runs/top_grid.rst`). The bump rows (VDD at 7.33 + 50k, 9.19 + 50j um; VSS at 19.83 + 50k,
  34.19 + 50j um) are the block's assumption until the chip's bump map is known.
- The top's hold repair leaves misses of up to 30 ps before routing to the routed repair; the
  slice keeps 5 ps at every stage.
- The constraints set no limit on clock-path slew, so no clock-slew script is written; the
  sign-off command's own clock-slew limit (60 ps at TT) passes at both levels.
- Size: the engine as routed is about 1.4 times the planned 300,000 cells. The spine is 62,384
  synthesized cells against its 30,000 estimate, and the engine has 45 SRAMs, one more than the
  requirements' 44, for the copy of the marks (`doc/plan.rst`, Size). Power at the typical corner
  rose from 202.9 to 210.9 mW.
- The top's slow and fast timing views are written with the slices' budget-held copies, so paths
  through a slice read its budget. Its typical view reads the slice's own typical view and is
  not handed off, since sign-off judges timing at SS and FF only.
- The bench's workload generator can fall below the stated 64 open operations for a while (13
  were open in one probe run), which the rate runs do not flag.
- The sign-off bench's resets run fails on some seeds other than the default one. On release
  1.3's RTL seeds 1, 4 and 6 failed ("an access that started during the sweep was served"); on
  the RTL of commit ad68274 seeds 1 and 3 to 6 passed and seed 2 failed with a model mismatch
  (NACK_TREE expected, NACK_EPOCH given). These were probe runs; the sign-off runs use the default
  seed, which passes, and the cause in the bench was not found.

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

A clean-clone run of `.ci/run` at commit 11d41bd, with HOME set to a new empty folder, no
inherited environment beyond PATH and eight threads, passed all 23 steps in 54 minutes, beside the
post-release steps of release 1.4 on the same machine; its long bench reported the listed
`rate_windows` run as open. The commits after it change documents, records, the README and one
bench case, which runs on every slice since commit e31a27e; the sign-off bench, coverage and
mutant checks of both levels passed on that commit (`--only` runs). Release 1.4 is a clean-clone
run of `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` at commit c6a8285
(`runs/release_1_4.rst`): 109 minutes, both levels SIGNOFF PASS and every project check passing,
flat timing included.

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
| `make -f tests/bench_long.mk test-bench-long` | the bench's long runs: `timeout_limit` (1.06 million cycles, TIMEOUT 65,535 and 65,530), `egress_overload` (the egress under twice its load, 40,000 cycles) and `rate_windows` (the workload over four windows, seeds 1 to 16 of each of its parts: scanner enabled, scanner disabled, every tree in one half of the table); a failing run that `signoff/pending` lists is reported open |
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
