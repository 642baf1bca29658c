# Dushanbe-INR

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Contributions
arrive on two 256-bit AXI4-Stream ports, are checked against a table of 256 aggregation trees,
hashed to one of 1,024 outstanding-operation slots and added into that slot's accumulator (FP32,
BF16 or INT32 sum, min or max). Every contribution and abort is answered on a 64-bit response
port, each completed operation's vector leaves on a 256-bit egress stream, and control is APB3 on
its own clock. The engine is built in ASAP7 for 1.2 GHz as one top level, `inr_top` (the spine),
with eight copies of the hardened partition `inr_slice`, and 45 SRAMs.

![inr_top routed](doc/images/inr_top_route.png)

The picture is the routed top level (`make route-top`, drawn by `make picture` from its DEF):
the head at the west with its five SRAMs, four slices north (R0) and four south (MX) of the
spine channel. `doc/images/inr_slice_route.png` is the routed slice.

The design is **not signed off**. Both levels are routed at full size from committed files, with
GDS; the slice has had a whole sign-off run, and the top's whole run is recorded with its misses.
The top's detailed routing leaves 778 router violations, so its layout is not clean and has no
extracted parasitics yet.

## RTL freeze

The RTL is frozen at commit e99b13a (the copy of the marks in an SRAM), with the testbench of
commit 3ab3e48. From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in `runs/`. The die outline is 584.064 by 257.58 um
(150,443 um2, 2.27:1). Each slice is 119.016 by 97.2 um; routed, its standard cells fill 66.4%
of its rows (5,992.5 um2 of 9,021.4 um2, `flow/check_utilization.py`). The spine's cells fill
16.4% of the head's rows and 32.7% of the spine channel's. `runs/rtl_freeze.rst` gives the
record.

## Targets and results

Layout figures come from the layout built at commit d779f0d (`make route-slice views-slice
route-top` at eight threads) and the sign-off runs named in each row; testbench figures from the
sign-off command's bench check. `runs/runs.rst` and the records beside it give the runs.

| target | requirement | measured | state |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 833 ps | slice alone: -2.6 ps at one clock-gate enable from its 333 ps input budget (whole run); top with the slices' views: +76.0 ps (whole run); flat across both levels: +10.0 ps (`make flat-timing`) | open in the slice |
| hold at FF | met | slice +14.7 ps, top +10.1 ps (whole runs); flat +6.4 ps | met |
| sustained rate | 2.0 contributions a cycle | 2.00 (`FIGURE contributions_per_cycle`, workload run) | met |
| response latency | at most 14 cycles | 12 at the farthest pair (latency run) | met |
| result latency | at most 17 cycles | 15 at the farthest pair (latency run) | met |
| rate per slice | one a cycle | 1.000 for distinct slots, 0.500 for a stream to one slot (rate run) | met, as the plan states |
| size | about 300,000 cells and 44 SRAMs as placed | synthesized: 8 x 35,476 + 47,378 = 331,186 cells; routed: 8 x 44,097 + 95,554 = 448,330 (fill and taps aside); 45 SRAMs | over, see `runs/first_synthesis.rst` and `runs/top_congestion.rst` |
| outline | about 2.2:1 | 584.064 x 257.58 um, 2.27:1 | met |
| slice utilization | starts at 63% | 62.9% placed, 66.4% routed | met |
| plain channels | at most 10 um | 5 um | met |
| SLVT share | at most 35% | 10.7% in a slice, 18.7% in the spine, 13.1% over the engine (`flow/check_vt.py`, routed) | met |
| scan | full scan, chains within one clock domain, at most 2,500 flops | slice 4 chains of 1,603 to 1,604; top 39 chains on `clk` of at most 1,871 and one on `pclk` (84); shift simulated through every chain of both routed netlists | met |
| reserved M7 tracks | no top-level shape within 0.048 um of a chip track | 0 of 259,866 M7 shapes of the routed top (`flow/check_tracks.py`) | met |
| four-state reset | no control output unknown after reset | none at either level, routed netlists (`make gate-sim`) | met |
| equivalence | last netlist equal to the RTL | both routed netlists proved, scan_en held at 0 (`make equiv-slice equiv-top`) | met |
| slice budgets in eight contexts | met | 50 of 112 groups miss on the routed top (global-route estimate) | open |
| flat timing | met | func setup +10.0 ps at SS, hold +6.4 ps at FF; shift +84.3 and +6.4 ps, every net annotated (sign-off command's extraction of both levels) | met |
| IR drop | 3% (1% slice, 2% top) | slice 0.97%; top 5.6% on VDD and 6.1% on VSS, worst over slices 1 and 5 (whole runs) | open at the top |
| coverage | 90% of lines and branches | top 99.8% and 99.2%; slice 100% and 100% (sign-off coverage check) | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 19 of 20; slice 28 of 30 and 18 of 20 | met, in CI |
| sign-off | SIGNOFF PASS at both levels | slice: whole run SIGNOFF FAIL (25 checks passed; slack -2.6 ps, and two pending rows left with nothing under them, since removed); top: first whole run misses routing and LVS (11 shorts), static drop, and the equivalence and RTL checks at the rewired slice scan inputs; mutants passed (whole run); drc, levels and record had not reported when this README was written (`runs/first_signoff.rst`) | open |

## Closed and open

Closed: the specification, the review table and the Murphi models; the RTL of every unit at
full size, now frozen; the testbench with eleven runs, coverage above 99% of lines and branches
at the top and mutant checks passing at both levels; constraints by mode with a reason on every
exception; both levels from synthesis to GDS on the designed floorplan with full scan, clock
trees with the register files on the register tree, the slice routed with no router violation;
the slice views written one corner a session from the routed slice; the project's own checks
(floorplan, scan chains, router violations, utilization, SLVT share, reserved M7 tracks, power
sources against the outline, slice budgets, flat timing, equivalence, scan shift and four-state
runs), each with a bad input that fails; the bus plan's first draft (`doc/bus_plan.rst`).

Open, each with its figure in `signoff/pending`:

- The top's detailed routing leaves 778 router violations, clustered around station E1 and at
  the pins of the copy of the marks, and the GDS has 11 shorts (VDD to VSS among them). The
  flow's own final report refuses to extract the layout, so the flow reads the top's timing from
  the global route's estimate (-69.1 ps); the sign-off command extracts it, and both its run and
  flat timing meet setup and hold.
- Static drop at the top is 5.6% on VDD and 6.1% on VSS against 2%, worst over slices 1 and 5.
- The slice misses setup by 2.6 ps at a clock-gate enable fed from `in0_bus` against its own
  333 ps input budget (in the top the path meets by 10 ps).
- The slice budgets miss in 50 of 112 groups on the routed top, and the check's hold readings of
  the slice outputs are not yet explained.
- The top's equivalence and RTL checks see the slices' scan inputs rewired by the stitch (32
  macro inputs) and leave 148 dispatch registers undecided beside them; `make equiv-top` proves
  the routed top equal to the RTL with those pins open.
- The constraints set no limit on clock-path slew, so no clock-slew script is written; the
  sign-off command's own clock-slew limit (60 ps at TT) passes at both levels.
- The spine, 47,378 synthesized cells, is 1.6 times its estimate, and the engine as routed is
  about 1.5 times the planned 300,000 cells; `LANES` below 8 is not built. The head at 90 um is
  now 16% full: it was widened while the flop copy of the marks filled it, and can shrink.
- The spine has 45 SRAMs in all, one more than the plan's 44, for the copy of the marks.

## Running CI and sign-off

CI (`.ci/run`, which calls `make ci`) runs two lanes side by side: the function checks (lock,
documents, unit benches, bench, coverage and mutants at both levels) on four threads, and the
layout flow on eight: both levels through routing and GDS with the routed checks, the early and
layout sign-off checks of each level, the equivalence check of each level's last netlist and of
a faulty copy, the scan shift and four-state runs with their faulty copies, and the layout
checks' bad inputs. Flat timing is not in CI while the top has no SPEF. `make signoff` rebuilds
every level and runs the whole sign-off command at both levels, slice first, with the project's
own checks.

A clean-clone run of `.ci/run` at commit 50e005f, with an empty HOME and eight threads,
passed all 21 steps in 87 minutes and rebuilt the top's routed netlist and timing report
byte for byte. Later commits change only documents and the texts of pending rows for checks
that CI does not run.

## Building

The project needs the installed tools of this machine: Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, rumur (for `make model`), Python 3 with docutils,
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
| `make signoff` | every level to GDS, the whole sign-off run of each, and the checks above |
| `make model` | the Murphi models of the slot protocol and the slice pipeline (outside CI) |
| `make -f tests/lane.mk test-lane` (likewise `slice`, `apb`, `top`) | unit benches |
| `signoff run signoff/inr_top.toml` | the sign-off command (slice first: `signoff/inr_slice.toml`) |

`NUM_CORES` is 4 or 8 and pins the thread count, so that runs repeat exactly. A stage is redone
when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, resets and model checking.
- `doc/interface.rst`: ports, registers, records and the outcome wherever requests meet.
- `doc/design_review.rst`: the review of the plan, its fixes and the tests that cover them.
- `doc/integration.rst`: hand-off views, clocks and resets, software rules, physical and scan.
- `runs/`: the table of runs and a record of each that decided something.
