# Dushanbe-INR

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Contributions
arrive on two 256-bit AXI4-Stream ports, are checked against a table of 256 aggregation trees,
hashed to one of 1,024 outstanding-operation slots and added into that slot's accumulator (FP32,
BF16 or INT32 sum, min or max). Every contribution and abort is answered on a 64-bit response
port, each completed operation's vector leaves on a 256-bit egress stream, and control is APB3 on
its own clock. The engine is built in ASAP7 for 1.2 GHz as one top level, `inr_top` (the spine),
with eight copies of the hardened partition `inr_slice`, and 45 SRAMs.

![inr_top placement](doc/images/inr_top_placement.png)

The picture is the placement of the routed top level of release 1.2, the build of commit 678d21d
from a clean checkout, slices included (drawn by `make picture` from the final DEF, wires and
grid hidden). The head at
the west holds the ingress, dispatch and both merges, with its five register files: the two
tree-table pairs against its east edge and the copy of the marks west of port 1's pair. Four
slices lie north (R0) and four south (MX) of the spine channel, whose standard cells thin out to
the east. Stations E1 and W1 sit in the channel between pairs 0 and 1, E2 and W2 between pairs 1
and 2. `doc/images/inr_top_grid.png` shows the same layout's M5 to M9 supply, and
`doc/images/inr_slice_placement.png` the slice's cells and its five register files.

This is **release 1.2**, and it is **signed off** at both levels with every project check
passing. Release 1.2 is one run of `make signoff` from a clean checkout of commit 678d21d
(`runs/release_1_2.rst`, 75 minutes at eight threads): both levels from synthesis to GDS, the
whole sign-off run of each and the project's own checks. Both whole runs end SIGNOFF PASS, and so
do the runs of both levels with the release bars (`--release`) on the same build. Release 1.2
takes out hold repair that the design did not need: the scan chains are ordered again after the
clock tree, the slice's hold budgets follow the routed layouts, both levels repair hold to 5 ps
on the routed wires, and the routed repair counts the port budgets from the register that
sign-off uses. Hold cells fell from 44,630 to 10,861 over the engine and routed standard cells
from 417,896 to 388,786. It also times the register files at a derate derived from the kit's
corners and gives the top's channel a VSS landing on M8. Every figure below comes from the
release 1.2 run unless it names another; later commits change only documents, records and the
pictures.

## RTL freeze

The RTL is frozen at commit e99b13a (the copy of the marks in an SRAM), with the testbench of
commit 3ab3e48. From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit and in `runs/`. The outline at the freeze was 584.064 by 257.58 um;
the spine channel has since grown from 61.02 to 71.82 um for routing (`runs/top_routing.rst`),
so the die outline is now 584.064 by 268.38 um (156,751 um2, 2.18:1). Each slice is 119.016 by
97.2 um; routed, its standard cells fill 64.5% of its rows (`flow/check_utilization.py`). The
spine's cells fill 12.2% of the head's rows and 20.5% of the spine channel's. `runs/rtl_freeze.rst` gives the record of the freeze.

## Targets and results

Figures come from release 1.2, the clean-checkout `make signoff` of commit 678d21d at eight
threads, whose whole sign-off runs of both levels were made with `--record` (`runs/signoff.csv`);
testbench figures from the sign-off command's bench check in those runs. `runs/runs.rst` and the
records beside it give the runs.

| target | requirement | measured | state |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 833 ps | slice alone: +31.3 ps (whole run); top with the slices' views: +13.2 ps (whole run); flat across both levels: +10.6 ps, from `s1_axis_tuser[3]` (`make flat-timing` on the whole runs' extraction) | met |
| hold at FF | met | slice +9.3 ps, top +8.3 ps (whole runs); flat +8.3 ps | met |
| sustained rate | 2.0 contributions a cycle | 2.00 (`FIGURE contributions_per_cycle`, workload run) | met |
| response latency | at most 14 cycles | 12 at the farthest pair (latency run) | met |
| result latency | at most 17 cycles | 15 at the farthest pair (latency run) | met |
| rate per slice | one a cycle | 1.000 for distinct slots, 0.500 for a stream to one slot (rate run) | met, as the plan states |
| size | about 300,000 cells and 44 SRAMs as placed | standard cells synthesized: 8 x 35,444 + 47,783 = 331,335; routed: 8 x 40,626 + 63,778 = 388,786, against 8 x 43,522 + 69,720 = 417,896 in release 1.1 (fill, decap and taps aside); 45 SRAMs | over; growth by class and reasons in `doc/plan.rst` (Size) |
| hold repair | at most 22,300 hold buffers and delay cells (half of release 1.1) | 8 x 1,072 + 2,285 = 10,861, against 8 x 4,366 + 9,702 = 44,630 in release 1.1 (`flow/hold_report.py`, classes in `runs/hold_margin.rst` and `runs/port_reference.rst`) | met |
| outline | about 2.2:1 | 584.064 x 268.38 um, 2.18:1 | met |
| slice utilization | starts at 63% | 62.2% placed, 64.5% routed (62.7% and 66.0% in release 1.1) | met |
| plain channels | at most 10 um | 5 um | met |
| SLVT share | at most 35% | 14.1% in a slice, 14.4% in the top's own cells, 14.2% over the engine (`flow/check_vt.py`, routed, fill and taps counted) | met |
| scan | full scan, chains within one clock domain, at most 2,500 flops | slice 4 chains of 1,603 to 1,604; top: the slices' 32 chains wired port to pin as in the RTL, 7 spine chains on `clk` of 1,931 to 1,932 and one on `pclk` (84); shift simulated through every chain of both routed netlists (`make gate-sim`) | met |
| reserved M7 tracks | no top-level shape within 0.048 um of a chip track | none of the routed top's M7 shapes (`flow/check_tracks.py`) | met |
| four-state reset | no control output unknown after reset | none at either level, routed netlists (`make gate-sim`) | met |
| equivalence | last netlist equal to the RTL | both routed netlists proved, scan_en held at 0 (`make equiv-slice equiv-top`); the sign-off equivalence and RTL checks pass at both levels (whole runs) | met |
| slice budgets in eight contexts | met | all 160 groups at SS and 80 at FF pass, least margin 14.6 ps (select setup, slice 5) and 15.8 ps (payload hold at FF, slice 4); hold budgets from the routed layouts of release 1.1; the top's flow times the slices with views held to the budgets (`doc/budgets.rst`, `runs/hold_budgets.rst`) | met |
| bus plan | every spine bus: stations, layers, repeaters, feedthroughs, worst flat slack per segment | `doc/bus_plan.rst`, tables from `make release-docs` on the release build: no feedthrough and no top wire over a slice below M7; 30 top nets cross slices on M7 (23 scan outputs, 5 scan input nets, 2 response data nets), no bus net; 4,035 of the 6,084 M7 tracks that the top may use, none of the chip's; least segment slack +99.0 ps setup, +25.9 ps hold | met |
| flat timing | met | func setup +10.6 ps at SS (`s1_axis_tuser[3]` into ingress 1's skid registers), hold +8.3 ps at FF; shift +132.0 and +8.3 ps, every net annotated (sign-off command's extraction of both levels) | met |
| IR drop | 3% (1% slice, 2% top), each SRAM at 1.2 mW | slice 0.79% VDD, 0.73% VSS; top 1.21% VDD at slice 1 and 1.46% VSS at slice 4, each slice at its own 16.9 mW (whole runs, each slice's current at one node), the top's own cells 0.92% and 0.92% (1.86% VSS in release 1.1); 0.49% and 0.59% at the slices' pins with each slice's current at its own stubs, 1.32% at most with the slice's own drop (`make ir-spread`); estimates, resting on the SRAM estimate (`runs/top_grid.rst`) | met |
| power, typical corner, workload | reported | slice 16.92 mW, top 195.2 mW (16.92 and 196.7 mW in release 1.1); leakage 0.065 and 0.119 mW (0.052 and 0.107) | reported |
| coverage | 90% of lines and branches | top 99.8% and 99.2%; slice 100% and 100% (sign-off coverage check) | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20; slice 29 of 30 and 19 of 20 (whole runs; the survivors are shown equivalent in `runs/mutants.rst`) | met, in CI |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 checks); top: SIGNOFF PASS (29 checks); both whole runs recorded in `runs/signoff.csv` (`runs/release_1_2.rst`); with `--release` on the same build both pass (slice 29 checks, top 30) | met |

## Closed and open

Closed: the specification, the review table and the Murphi models; the RTL of every unit at
full size, now frozen; the testbench with eleven runs, coverage above 99% of lines and branches
at the top and mutant checks passing at both levels, with a directed case for every survivor
that can be observed; constraints by mode with a reason on every exception; both levels from
synthesis to GDS on the designed floorplan with full scan, the slices' chains wired port to pin
as in the RTL and ordered again after the clock tree by clock leaf, clock trees with the register
files on the register tree, both levels routed with no router violation; hold repair cut to
10,861 cells by the scan order, hold budgets from the routed layouts, a 5 ps repair margin on the
routed wires and the routed repair's reference register;
the register files timed at a derate derived from the kit's corners; the top's channel with its
VSS landing on M8; both levels signed off from one clean checkout (SIGNOFF PASS, also with
the release bars), DRC, LVS and the static drop included; the slice budgets in all eight placed
contexts; GDS written without dates, so that a rebuilt layout has the bytes that its run judged;
the slice views written one corner a session from the routed slice; the project's own checks
(floorplan, scan chains, router violations, utilization, SLVT share, reserved M7 tracks, power
sources against the outline, GDS dates, slice budgets, flat timing, equivalence, scan shift and
four-state runs, spread drop, hand-off manifest, release table generators, register file power
view, hold cell report, register file derate), each with a bad input that fails; `make handoff`, whose 18 views and manifest were written
from the release build; the bus plan, the slice budgets and the integration notes against the
release build's routes, their tables regenerated by `make release-docs`; release 1.2 from a
clean checkout.

Open or noted:

- The register files' timing is an estimate that rests on the kit's typical view, scaled by the
  kit's own spread between corners (1.60 at SS, 0.67 at FF). The block closes with a memory of at
  most 348.8 ps from clock to data at SS, at least 146.1 ps at FF, and 50 ps of setup and hold
  (`doc/integration.rst`, Register files).
- The drop figures are estimates. Each SRAM is taken at the specification's 1.2 mW, since the
  kit's register file view carries only placeholder power tables (`make macro-views`,
  `runs/top_grid.rst`). The bump rows (VDD at 7.33 + 50k, 9.19 + 50j um; VSS at 19.83 + 50k,
  34.19 + 50j um) are the block's assumption until the chip's bump map is known.
- Placed-stage rows in `signoff/pending`: slice hold -9.3 ps, top setup -63.7 ps (the slices
  timed with views held to their budgets), both met after the tree.
- The top's thinnest setup margins are the stream and response inputs: +13.2 ps at sign-off,
  +10.6 ps flat, where the flow reads +11.2 ps. The flow's extraction and sign-off's differ by up
  to 6 ps on those inputs, and flat timing counts the budgets from a mean clock arrival that takes
  in the slices' registers (`runs/port_reference.rst`).
- The top's hold repair leaves misses of up to 30 ps before routing to the routed repair; the
  slice keeps 5 ps at every stage, since its routed reading already had room (+10.0 ps hold).
- Hold cells left (`runs/hold_margin.rst`, `runs/port_reference.rst`): 539 a slice at the
  register files' pins, whose typical view asks 50 ps of hold; 687 behind the top's stream and
  response inputs, whose hold budget is 0 ps; 627 at the top on the slices' inputs and 128 a
  slice at its outputs, where a layout is faster than the worst context of release 1.1; 779
  register to register in the spine and 167 in each slice.
- The constraints set no limit on clock-path slew, so no clock-slew script is written; the
  sign-off command's own clock-slew limit (60 ps at TT) passes at both levels.
- Size: the engine as routed is about 1.3 times the planned 300,000 cells. The spine is 47,783
  synthesized cells against its 30,000 estimate, and the engine has 45 SRAMs, one more than the
  requirements' 44, for the copy of the marks. `doc/plan.rst` (Size) gives the reasons and the
  growth by class (`flow/size_report.py`). The head at 90 um is 13% full and can shrink.
- The top's slow and fast timing views are written with the slices' budget-held copies, so paths
  through a slice read its budget. Its typical view reads the slice's own typical view and is
  not handed off, since sign-off judges timing at SS and FF only.

## Running CI and sign-off

CI (`.ci/run`, which calls `make ci`) runs two lanes side by side: the function checks (lock,
documents, unit benches, bench, coverage and mutants at both levels) on four threads, and the
layout flow on eight: both levels through routing and GDS with the routed checks, the early and
layout sign-off checks of each level, the equivalence check of each level's last netlist and of
a faulty copy, the scan shift and four-state runs with their faulty copies, and the layout
checks' bad inputs, and flat timing on the layout checks' extraction. `make signoff` rebuilds
every level and runs the whole sign-off command at both levels, slice first, with the project's
own checks.

A clean-clone run of `.ci/run` at commit 678d21d, with HOME set to a new empty folder, no
inherited environment beyond PATH and eight threads, passed all 22 steps in 36 minutes, beside the
release run; the commits after it change documents, records and the pictures. A second one, at
commit 3105f08, passed all 22 steps in 31 minutes, with at most 7.4 GB under the checkout (sampled
every 30 s). CI now checks for 10 GB of free disk before the first step and fails at once with
less (`CI_DISK_NEED_GB` sets the figure; with 100000 it failed, as it should): a run on a host
with too little free disk had stopped in the top's flow with no space left on the device. Release 1.2 is a
clean-clone run of `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` at commit 678d21d
(`runs/release_1_2.rst`): 75 minutes, both levels SIGNOFF PASS and every project check passing. `make
signoff` runs every step even after a failing one and fails at the end. `make macro-views`
writes the register file's power view that both sign-off configurations read; `make signoff` and
CI run it first.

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
