# Dushanbe-INR

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Contributions
arrive on two 256-bit AXI4-Stream ports, are checked against a table of 256 aggregation trees,
hashed to one of 1,024 outstanding-operation slots and added into that slot's accumulator (FP32,
BF16 or INT32 sum, min or max). Every contribution and abort is answered on a 64-bit response
port, each completed operation's vector leaves on a 256-bit egress stream, and control is APB3 on
its own clock. The engine is built in ASAP7 for 1.2 GHz as one top level, `inr_top` (the spine),
with eight copies of the hardened partition `inr_slice`, and 45 SRAMs.

![inr_top placement](doc/images/inr_top_placement.png)

The picture is the placement of the routed top level of release 1.5, the build of commit 02cf5c7
from a clean checkout, slices included (drawn by `make picture` from the final DEF, wires and
grid hidden). The head at
the west holds the ingress, dispatch and both merges, with its five register files: the two
tree-table pairs against its east edge and the copy of the marks west of port 1's pair. Four
slices lie north (R0) and four south (MX) of the spine channel, whose standard cells thin out to
the east. Stations E1 and W1 sit in the channel between pairs 0 and 1, E2 and W2 between pairs 1
and 2. `doc/images/inr_top_grid.png` shows the same layout's M5 to M9 supply, and
`doc/images/inr_slice_placement.png` the slice's cells and its five register files.

This is **release 1.5**, a new layout of the RTL of commit 02cf5c7 from a clean checkout
(`runs/release_1_5.rst`). The slice ends **SIGNOFF PASS** in its whole sign-off run. The top's
whole run passed 25 checks, DRC, LVS, timing and the static drop among them, and ended
**SIGNOFF FAIL** because its SDC audit (the checks sdc, exceptions, clocks and constrained) had not
finished at its 60-minute time-out; the top's configuration now allows five times the default,
and those four checks were started again alone on the same build, a run that had not finished
when this was written (`runs/release_1_5.rst`). Every project check
passed: flat timing across both levels, scan shift and four-state runs, equivalence of both
levels and the spread drop. The release is therefore **not signed off**, and `signoff/pending`
also lists the placed-stage timing rows and one run of the long bench, whose generator held 19
operations open instead of the stated 64. `make signoff`'s own top run was stopped by the
machine's memory limit while a CI run shared the machine, and the top's whole run was made again
alone on the same build. It mends two causes of short windows
of the stated workload (interfaces, sustained rate):

- Held results: a held result's idle request made the head withhold dispatch to its slice until
  the queue drained, and both ports stalled on their next beat to that slice for about eleven
  cycles. The head now answers a request with gaps on bus 1's release fields, cycles in which the
  slice and the head's shadow of its queue pop nothing, and withholds dispatch only once a request
  has lasted 12 cycles, or at once for a slice withheld within the last 64 cycles.
- Full queue and response entries: a release claimed the last queue entry ahead of a beat to the
  same slice, and a slice's reservations reached its sixteen response entries. A release now
  takes the room that its cycle's contributions leave (it claims first after seven cycles or
  with three waiting), and each slice has twenty response entries for contributions.

Over seeds 1 to 96 of the three parts of the long run `rate_windows`, 1,152 windows of 8,000
cycles, release 1.4's RTL left six windows short and this RTL leaves one, the run in which the
generator fell to 19 open operations (`runs/gaps_and_rate.rst`). Under twice the egress's load,
`m_axis_tvalid` is high in 91.4% of the cycles in which a result waits (36,548 results in 40,000
cycles), against 91.6% for release 1.4. The first two layouts of the mends missed setup at the
routed top by 7.0 and 8.7 ps, which two timing changes of the head mended (the head answer's kind
behind registers, and the response merge's round robin as a mask). A review of the changed plan
found seven faults, all mended in the text (`doc/design_review.rst`, X1 to X7), and the pipeline
model now places gaps and lets releases yield (34 runs, `make model`). Every figure below comes
from release 1.5 unless it names another. The commits after 02cf5c7 add a bench case for a
surviving mutant, the top's sign-off patience, documents, records and pictures; none changes the
RTL, the constraints or the flow. No ECO or metal-change script was written for this release: the new layout is a whole run,
and the tree holds no ECO.

## RTL freeze and repairs

The RTL was frozen at commit e99b13a (the copy of the marks in an SRAM), with the testbench of
commit 3ab3e48, and every later RTL change has a reason from a report, a review or a failing
test, written in its commit and in `runs/`. Release 1.3 repaired five defects of the slot and
table logic (`runs/rtl_repairs.rst`), and release 1.4 mended the egress and the pop order
(`runs/egress_and_rate.rst`). Release 1.5's RTL changes are 6c82e56 (gaps for idle requests, the
release that yields its room), db66320 (twenty response entries), 08684bc (the withhold at once
after a recent one), 042ff42 and 5a50238 (the head answer behind registers, the record FIFOs'
second pointer and the response merge as a mask, which close the top's timing without changing
function). The new bench work is `rate_windows` over seeds 1 to 96 of its three parts, eight runs
side by side (`make -f tests/bench_long.mk test-bench-long`), gaps in the slice bench, and a
repairs case that counts a slice's twenty response entries with `rsp_ready` low (commit 4cb52e4,
after the release). The outline is unchanged: 584.064 by 268.38 um (156,751 um2, 2.18:1). Each
slice is 119.016 by 97.2 um; routed, its standard cells fill 66.2% of its rows
(`flow/check_utilization.py`). The spine's cells fill 12.8% of the head's rows and 28.0% of the
spine channel's. `runs/rtl_freeze.rst` gives the record of the freeze.

## Targets and results

Figures come from release 1.5, the clean-checkout build of commit 02cf5c7 at eight threads, whose
whole sign-off runs of both levels were made with `--record` (`runs/signoff.csv`): the slice's in
`make signoff`, the top's alone on the same build after `make signoff`'s top run was stopped by
the memory limit. Testbench figures come from the sign-off command's bench check in those runs,
and the long bench's from the clean-clone CI of commit 02cf5c7. `runs/runs.rst` and the records
beside it give the runs.

| target | requirement | measured | state |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 833 ps | slice alone: +19.4 ps (whole run); top with the slices' views: +21.3 ps (whole run); flat across both levels: +11.2 ps, in the spine (`make flat-timing` on the whole runs' extraction); groups inside the engine: slice +16.8, slice to spine +75.7, spine to slice +107.0 ps | met |
| hold at FF | met | slice +10.9 ps, top +10.1 ps (whole runs); flat +10.0 ps | met |
| sustained rate | 2.0 contributions a cycle | 16,000 beats in 8,000 cycles, 2.000000, no stalled port cycle (`FIGURE contributions_per_cycle`, workload run, scanner enabled); the long run `rate_windows`, seeds 1 to 96 of its three parts (scanner enabled, disabled, every tree in one half of the table): 1,151 of 1,152 windows at 16,000 and no stalled port cycle in any of them; the other, at 15,997 (half part, seed 37), came while the bench's generator held 19 operations open instead of 64 and is listed in `signoff/pending` (clean-clone CI of commit 02cf5c7) | met on the stated workload; one long-run window short while the generator missed it, listed |
| egress | one result a cycle (plan, Results) | under twice its load (`egress_overload`, clean-clone CI of commit 02cf5c7): 36,548 results in 40,000 cycles, `m_axis_tvalid` high in 91.4% of the cycles in which a result waits (at least 85% required; 91.6% for release 1.4), at most 84 results of a slice ahead of a result against the bound of 259 | met |
| response latency | at most 14 cycles | 12 at the farthest pair (latency run) | met |
| result latency | at most 17 cycles | 15 at the farthest pair (latency run) | met |
| rate per slice | one a cycle | 1.000 for distinct slots, 0.500 for a stream to one slot (rate run) | met, as the plan states |
| abort time | 16 T to 16 (T + 1) + 160 cycles idle; 16 (T + 1) + 18,500 on a busy slice, every T to 65,535 | T = 65,535: 1,048,682 cycles (bounds 1,048,560 to 1,048,736, `timeout_limit`, clean-clone CI of commit 02cf5c7); busy slices within the bound in the repairs run of the same CI | met |
| size | about 300,000 cells and 44 SRAMs as placed | standard cells synthesized: 8 x 36,431 + 65,703 = 357,151; routed: 8 x 41,707 + 83,194 = 416,850, against 426,235 in release 1.4 (fill, decap and taps aside); 45 SRAMs | over; growth by class and reasons in `doc/plan.rst` (Size) |
| hold repair | at most 22,300 hold buffers and delay cells (half of release 1.1) | 8 x 1,311 + 1,358 = 11,846 (10,157 in release 1.4) (`flow/hold_report.py`) | met |
| outline | about 2.2:1 | 584.064 x 268.38 um, 2.18:1 | met |
| slice utilization | starts at 63% | 66.2% routed (project limit 68%) | met |
| plain channels | at most 10 um | 5 um | met |
| SLVT share | at most 35% | 13.6% in a slice, 15.0% in the top's own cells, 14.0% over the engine (`flow/check_vt.py`, routed, fill and taps counted) | met |
| scan | full scan, chains within one clock domain, at most 2,500 flops | slice 4 chains of 1,657 to 1,658; top: the slices' 32 chains wired port to pin as in the RTL, 7 spine chains of 2,334 to 2,335 flops on `clk` and one of 84 on `pclk`; shift simulated through every chain of both routed netlists (`make gate-sim`) | met |
| reserved M7 tracks | no top-level shape within 0.048 um of a chip track | none of the routed top's M7 shapes (`flow/check_tracks.py`) | met |
| four-state reset | no control output unknown after reset | none at either level, routed netlists (`make gate-sim`) | met |
| equivalence | last netlist equal to the RTL | both routed netlists proved, scan_en held at 0 (`make equiv-slice equiv-top`); the sign-off equivalence and RTL checks pass at both levels (whole runs) | met |
| slice budgets in eight contexts | met | all 160 groups at SS and 80 at FF pass; least margin 25.6 ps (payload setup at SS, slice 3) and 17.2 ps (slot hold at FF, slice 2); the top's flow times the slices with views held to the budgets (`doc/budgets.rst`, tables from `make release-docs`) | met |
| bus plan | every spine bus: stations, layers, repeaters, feedthroughs, worst flat slack per segment | `doc/bus_plan.rst`, tables from `make release-docs` on the release build: no feedthrough and no top wire over a slice below M7; 29 top nets cross slices on M7 (25 scan output nets, 2 scan input nets, 2 response data nets), no bus net; least segment slack +75.7 ps setup, +25.1 ps hold | met |
| flat timing | met | func setup +11.2 ps at SS, hold +10.0 ps at FF; shift +128.5 and +10.0 ps, every net annotated (sign-off command's extraction of both levels) | met |
| IR drop | 3% (1% slice, 2% top), each SRAM at 1.2 mW | slice 0.73% VDD, 0.74% VSS; top 1.24% VDD, 1.51% VSS (whole runs, each slice's current at one node); at most 0.59% at the slices' pins with each slice's current at its own stubs and 1.33% with the slice's own drop (`make ir-spread`); estimates, resting on the SRAM estimate (`runs/top_grid.rst`) | met |
| power, typical corner, workload | reported | slice 17.36 mW, top 208.8 mW (17.81 and 210.9 mW in release 1.4); leakage 0.064 and 0.177 mW | reported |
| coverage | 90% of lines and branches | top 99.7% and 99.1%; slice 99.7% and 99.6% (sign-off coverage check) | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20, one more in each proved equivalent; slice 28 of 30 and 19 of 20; survivor 8 got a case after the release (commit 4cb52e4), survivors 2 and 108 are open, the rest equivalent (`runs/mutants.rst`) | met, in CI |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 checks); top: SIGNOFF FAIL, 25 checks passed and the four of the SDC audit ended at the 60-minute time-out (started again with patience 5 on the same build, not finished when this was written); both whole runs recorded in `runs/signoff.csv` (`runs/release_1_5.rst`); `--release` was not run | not met |

## Closed and open

Closed: the specification, the review tables and the Murphi models, the pipeline model with the
pop rule, the completions that pass held results, gaps in any cycle and releases that yield to
the ports (34 runs, `make model`); the RTL of every unit at full size, with release 1.3's
repairs and the mends of releases 1.4 and 1.5; the testbench with twelve sign-off runs and the
long runs `timeout_limit`, `egress_overload` and 288 runs of `rate_windows`, coverage above 99%
of lines and branches and mutant checks passing at both levels; constraints by mode with a
reason on every exception; both levels from synthesis to GDS on the designed floorplan with full
scan, the slices' chains wired port to pin as in the RTL and ordered again after the clock tree
by clock leaf, clock trees with the register files on the register tree and the slices balanced
by their mean arrival, both levels routed with no router violation; 11,846 hold cells; both
the slice SIGNOFF PASS and the top's whole run passing every check but its SDC audit, DRC, LVS and
the static drop included; flat
timing across both levels; the slice budgets in all eight placed contexts; GDS written without
dates; the slice views written one corner a session from the routed slice; the project's own
checks (floorplan, scan chains, router violations, utilization, SLVT share, reserved M7 tracks,
power sources against the outline, GDS dates, slice budgets, flat timing, equivalence, scan
shift and four-state runs, spread drop, hand-off manifest, release table generators, register
file power view, hold cell report, register file derate, the long bench's listed misses), each
with a bad input that fails; `make handoff` and the tables of the bus plan, the slice budgets and
the integration notes from release 1.5's build.

Open or noted:

- One window of the long run `rate_windows` (half part, seed 37, window 3) takes 15,997 beats.
  The bench's generator held 19 operations open there, 18 of them in one slice, so the traffic
  was not the stated workload (row `bench_rate_windows_windows_half_seed_37` in
  `signoff/pending`). The generator can fall below the stated 64 operations: in the 1,152
  windows, 146 fell to 60 to 63 and 33 below 60 at some time. A trial that served first the
  operation holding its tree's window full kept 64 open more often, but sent runs to one slot
  that filled a queue in five windows, and was not kept (`runs/gaps_and_rate.rst`).
- A run of contributions to one slot that arrives faster than one every two cycles for longer
  than the queue's six entries absorb still stalls a port: one slot leaves a queue at one entry
  every two cycles (the interlock of the two-stage lane), and a deeper queue does not fit the
  slice's outline (release 1.4's trial of ten entries: 16% more slice cells). No window of the
  stated workload's long runs stalled a port with 64 operations open.
- Survivors 2 and 108 of the top's mutant check (a bit of a slice's count of empty cycles stuck,
  so that a request counts four instead of eight) have no case yet, and the top's coverage misses
  the line where a period that ends during a held-result request turns it into a scanner request
  (design review W7), since such a request now lasts about 8 to 14 cycles (`runs/mutants.rst`).
- Placed-stage rows in `signoff/pending`, with ideal clocks: slice setup -6.0 ps (a lane's result
  register) and hold -9.5 ps, top setup -142.7 ps (the response merge into its output
  registers, the slices timed by views held to their budgets), all met after the tree
  (clean-clone CI of commit 02cf5c7).
- `--release` was not run on release 1.5's build, since rows stay in `signoff/pending`.
- The top's global routing ends 2,300 tracks over the adjusted capacity, all with free tracks
  (1,593 in release 1.4); the slice's ends with none.
- The abort bounds hold for a slot that is the only one of its slice due; each other slot of the
  slice due in the same pass can add about 5 cycles, and no bench case holds such a group to the
  tighter bound (`doc/design_review.rst`, V4). No bench case observes at the ports the order that
  the pipeline model's case Q11 guards (M5). The pipeline model checks no bound on a held
  result's wait; the bench checks it at the ports. The model's held runs leave out gaps and
  releases that yield.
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
- Size: the engine as routed is about 1.4 times the planned 300,000 cells. The spine is 65,703 synthesized cells against its 30,000 estimate. The engine has 45 SRAMs, one more than the requirements' 44, for the copy of
  the marks (`doc/plan.rst`, Size).
- The top's slow and fast timing views are written with the slices' budget-held copies, so paths
  through a slice read its budget. Its typical view reads the slice's own typical view and is
  not handed off, since sign-off judges timing at SS and FF only.
- The sign-off bench's resets run fails on some seeds other than the default one. On release
  1.3's RTL seeds 1, 4 and 6 failed ("an access that started during the sweep was served"); on
  the RTL of commit ad68274 seeds 1 and 3 to 6 passed and seed 2 failed with a model mismatch
  (NACK_TREE expected, NACK_EPOCH given). These were probe runs; the sign-off runs use the default
  seed, which passes, and the cause in the bench was not found.
- The top's SDC audit ran past its 60-minute time-out in the top's whole run of release 1.5
  (54 minutes at release 1.4, with 8% fewer register data pins). The top's configuration now sets
  patience 5, and those four checks, started again alone on the same build, had not finished when
  this was written. Until they pass in a whole run, the top is not signed off.
- `make signoff` of release 1.5 did not end with exit status 0: its top run was stopped by the
  machine's memory limit while a CI run shared the machine, and the spread drop check, which
  reads that run's power, failed for want of it. Both were made again alone on the same build:
  the drop check passed, and the top's run ended as the item above says (`runs/release_1_5.rst`).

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

A clean-clone run of `.ci/run` at commit 02cf5c7, with HOME set to a new empty folder, no
inherited environment beyond PATH and eight threads, passed all 23 steps in 58 minutes, beside
the release run on the same machine; its long bench reported the listed `rate_windows` run as
open. The commits after it add the response-entry case to the repairs run, documents, records,
the README and the pictures. Release 1.5 is the clean-clone build of commit 02cf5c7
(`runs/release_1_5.rst`): `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`, then the top's whole
run with `--record` and `make ir-spread` again on the same build.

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
| `make -f tests/bench_long.mk test-bench-long` | the bench's long runs, `LONG_JOBS` (8) side by side: `timeout_limit` (1.06 million cycles, TIMEOUT 65,535 and 65,530), `egress_overload` (the egress under twice its load, 40,000 cycles) and `rate_windows` (the workload over four windows, seeds 1 to 96 of each of its parts: scanner enabled, scanner disabled, every tree in one half of the table); a failing run that `signoff/pending` lists is reported open |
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
