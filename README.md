# Dushanbe-INR

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Contributions
arrive on two 256-bit AXI4-Stream ports, are checked against a table of 256 aggregation trees,
hashed to one of 1,024 outstanding-operation slots and added into that slot's accumulator (FP32,
BF16 or INT32 sum, min or max). Every contribution and abort is answered on a 64-bit response
port, each completed operation's vector leaves on a 256-bit egress stream, and control is APB3 on
its own clock. The engine is built in ASAP7 for 1.2 GHz as one top level, `inr_top` (the spine),
with eight copies of the hardened partition `inr_slice`, and 44 SRAMs.

![inr_top placed](doc/images/inr_top_place.png)

The picture is the placed top level (`make place-top`, drawn by `tools/picture.tcl`): the head
with its four tree-table SRAMs at the west, four slices north (R0) and four south (MX) of the
spine channel.

The design is **not signed off**. The RTL, the testbench, full scan and both levels up to
placement are built at full size; clock trees, routing, GDS and the whole sign-off run are not
done yet, and the top level misses its clock by 88 ps after placement.

## Targets and results

Layout figures come from commit ebd1a54 (`make place-slice report-slice place-top report-top`
at eight threads) and testbench figures from the sign-off command's bench check at that commit's
RTL; `runs/runs.rst` and the records beside it give the runs.

| target | requirement | measured | state |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C | 833 ps | slice placed: setup -6.9 ps; top placed: setup -88.4 ps (TNS -3.4 ns) | open |
| hold at FF | met | slice placed: -10.1 ps before hold repair; top placed: +7.0 ps | open (no clock tree yet) |
| sustained rate | 2.0 contributions a cycle | 2.00 (`FIGURE contributions_per_cycle`, workload run) | met |
| response latency | at most 14 cycles | 12 at the farthest pair (latency run) | met |
| result latency | at most 17 cycles | 15 at the farthest pair (latency run) | met |
| rate per slice | one a cycle | 1.000 for distinct slots, 0.500 for a stream to one slot (rate run) | met, as the plan states |
| size | about 300,000 cells and 44 SRAMs as placed | 409,263 cells (8 x 39,006 + 97,215, tap cells aside) and 44 SRAMs | over, see `runs/first_synthesis.rst` |
| outline | about 2.2:1 | 544.064 x 257.58 um, 2.11:1 | met |
| slice utilization | starts at 63% | 62.9% of the rows, placed with scan | met |
| plain channels | at most 10 um | 5 um | met |
| SLVT share | at most 35% | 8.6% of the engine's cells (`flow/check_vt.py`) | met at placement |
| scan | full scan, chains within one clock domain, at most 2,500 flops | 32 + 7 chains on `clk` of at most 1,867 flops, 1 on `pclk`; ten synchronizer flops unscanned | built, shift not simulated |
| IR drop | 3% (1% slice, 2% top) | not run | open |
| reserved M7 tracks | no top-level wire on them | top-level M7 tracks made only on the free two in three; not routed | open |
| flat timing, slice budgets in 8 contexts | met | not run | open |
| sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; mutants pass at the top (27 of 30 over all modules, 16 of 20 in control logic, CI run of commit 52ad01d) | open |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`, including the five cases of the second review of the plan); the
Murphi models of the slot protocol and the slice pipeline (`make model`); the reference model
and the self-checking testbench with its ten runs, all passing; the RTL of every unit at full
size; constraints by mode with a written reason for every exception; the flow of both levels
to placement on the designed floorplan with full scan; the checks of the floorplan, the scan
chains, the SLVT share and the placed slack against the pending list.

Open, each with its figure in `signoff/pending`:

- Placed setup at the top (-88.4 ps, including -19.4 ps on the APB crossing's 800 ps bound)
  and in the slice (-6.9 ps); hold at the slice before hold repair.
- Clock trees, routing, GDS, the slice abstract from a routed slice, extraction, the whole
  sign-off run of either level, IR drop, DRC and LVS, the reserved-track check on a routed top,
  flat timing across both levels, the slice budgets in all eight placements, and the scan shift
  and four-state simulations.
- `LANES` below 8 is not built, so the placed size stays about a third above the plan.
- Coverage is not yet measured in CI, and the equivalence check of the last netlist against the
  RTL does not yet run in CI.

## Building

The project needs the installed tools of this machine: Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, rumur (for `make model`), Python 3 with docutils,
the `signoff` command, and the team's synthesis, place-and-route, simulation and equivalence
tools, whose versions and roles are listed in `tools/README.rst`. Sign-off is the `signoff`
command alone: only its SIGNOFF PASS signs a level off.

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command): lock, documents, unit benches, sign-off function checks, both levels to placement, floorplan check, early sign-off |
| `make place-slice`, `make place-top` | synthesis, floorplan, pins, macros, power grid and placement of each level under `build/` |
| `make report-slice`, `make report-top` | placed setup at SS and hold at FF |
| `make check-slice`, `make check-top` | floorplan and scan targets on the placed DEF |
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
