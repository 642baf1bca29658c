Runs
====

One row for each run that decided something. In the first table setup is at SS and hold at FF,
after placement, with ideal clocks and the flow's placement parasitics. The second table holds
the runs of the first full pass, past the clock tree; its setup and hold are the flow's own
reading after the stage named, and the sign-off command's figures are in the README. The records
beside the tables give the paths and causes.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - First placement
     - b581e4d
     - slice
     - placed, no scan
     - 0.0
     - 0.0
     - -13.4
     - 35,377 synthesized
     - 62.5% (117.0 x 91.8 um)
   * - First placement
     - b581e4d
     - top
     - placed, no scan
     - -512
     - -2.95e6
     - +7.2
     - 79,748 synthesized
     - 36.4%
   * - Long paths fixed in the RTL
     - 6cf1a37
     - slice
     - synthesis, no wires
     - -31.5
     -
     -
     - 37,357
     -
   * - Long paths fixed in the RTL
     - 8b34924
     - top
     - synthesis, no wires
     - 0
     - 0
     -
     - 78,147
     -
   * - Scan insertion (before the slice was resized)
     - 22d4e69
     - slice
     - placed, scan
     - +10.4
     - 0
     - -11.8
     - 5,659 um2 of cells
     - 68.9%
   * - Scan insertion
     - 22d4e69
     - top
     - placed, scan
     - -491.7
     - -4.09e5
     - +10.9
     - 14,977 um2 of cells
     -
   * - Placed timing of the top level
     - e089658
     - top
     - placed, scan
     - -481.7
     - -3.41e5
     - +10.9
     - 78,135 synthesized
     - 39.4%
   * - Placed timing of the top level
     - 0122757
     - slice
     - placed, scan
     - -6.9
     - -6.9
     - -10.1
     - 35,476 synthesized, 39,006 placed (taps aside)
     - 62.9% (119.016 x 97.2 um)
   * - Placed timing of the top level
     - 0122757
     - top
     - placed, scan
     - -344.1
     - -1.90e5
     - +10.6
     - 78,231 synthesized, 98,397 placed (taps aside)
     - 544.064 x 257.58 um

The table's last two rows are superseded by commit ebd1a54: slice unchanged (-6.9 ps setup,
-10.1 ps hold), top -88.4 ps setup, TNS -3.4 ns, hold +7.0 ps, 97,215 placed cells (tap cells
aside), flow/check_vt.py 8.6% SLVT over the 409,263 cells of the engine.

Records: First synthesis and the sizing parameter, First placement of both levels, Long paths
fixed in the RTL, Scan insertion, Faults found by the top-level testbench, Mutants at the top,
Placed timing of the
top level.

At commit 0122757 the placed engine held 410,445 standard cells (eight slices of 39,006 and
the spine's 98,397, tap cells aside), 8.5% of them SLVT (flow/check_vt.py).

First full pass
---------------

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Router violations
     - Cells, area
   * - Slice clock tree and routing
     - 93195a8
     - slice
     - routed
     - +3.5
     - -16.3
     - 0
     - 0
     - 43,502 routed, 66.0%
   * - Slice clock tree and routing
     - fc029fc
     - slice
     - routed, routed repair
     - +1.3
     - +12.8
     - 0
     - 0
     - 66.0%
   * - Slice clock tree and routing
     - d779f0d
     - slice
     - routed, pins two tracks apart
     - -4.4
     - +14.8
     - 0
     - 0
     - 44,097 routed, 66.4%
   * - Top global-route congestion (first)
     - fc029fc
     - top
     - global route failed
     - -0.1 after the tree
     - +10.0
     - about 380,000
     - not routed
     - 50 um head
   * - Top global-route congestion (E)
     - e99b13a
     - top
     - global route failed
     - -73.1 after the tree
     - +10.1
     - 68,780
     - not routed
     - 90 um head, flop copy
   * - Top global-route congestion (F)
     - e99b13a
     - top
     - global route failed
     - +0.6 after the tree
     - +10.0
     - 25,550
     - not routed
     - 9,645 um2 movable
   * - Top global-route congestion, files off the band
     - d519926, before its M7 stub change
     - top
     - detailed route
     - -10.3 after global route
     - +10.1
     - 9,076, none short
     - 71,865 (68,760 M7 minimum area at the stubs)
     - slice pins one track apart
   * - Top global-route congestion, stubs and pins
     - d779f0d
     - top
     - routed, 778 violations
     - -69.1 (global-route estimate, no SPEF)
     - +4.0
     - 8,286, none short
     - 778
     - 95,554 routed cells, 584.064 x 257.58 um
   * - Slice clock tree and routing, setup margin
     - 970ae7e
     - slice
     - routed, SETUP_SLACK_MARGIN 10 ps
     - +1.7
     - +12.6
     - 0
     - 0
     - 43,200 routed, 65.9%
   * - Top routing
     - 2ff0d44
     - top
     - routed, crosstalk repair off
     - +17.7 (extracted)
     - +12.6
     - 2,061, none short
     - 129
     - 64,567 routed cells, 584.064 x 268.38 um
   * - Slice scan inputs as the RTL connects them
     - 85e23c5
     - top
     - routed, slice chains without spine flops
     - +25.9 (sign-off slack check)
     - +12.4
     -
     - 132
     - 584.064 x 268.38 um
   * - Closure of both levels
     - 8afbee2
     - slice
     - routed, budgets by bus field
     - +8.4 (flow), +8.6 (sign-off)
     - +11.2 (flow), +11.1 (sign-off)
     - 1
     - 0
     - 43,522 routed cells
   * - Closure of both levels, Top grid
     - 8afbee2
     - top
     - routed, strap-end rule and register-file grid
     - +16.2 (flow)
     - +12.8 (flow)
     - 1,753
     - 0
     - 64,521 routed cells, 584.064 x 268.38 um
   * - Slice port budgets (budget-held views)
     - 031dcb6
     - top
     - routed, slices timed with views held to the budgets
     - +0.6 (flow)
     - +12.7 (flow)
     - not read
     - 0
     - 69,720 routed cells
   * - Slice port budgets (setup margin trial)
     - 4f0e988, setup margin 5 ps
     - top
     - routed, not kept
     - -22.7 (flow)
     - +8.8 (flow)
     - 469
     -
     - not counted
   * - Release 1.0
     - d7ff075
     - slice
     - routed, clean checkout
     - +8.4 (flow), +8.6 (sign-off)
     - +11.2 (flow), +11.1 (sign-off)
     - 1
     - 0
     - 43,522 routed cells
   * - Release 1.0, Top grid
     - d7ff075
     - top
     - routed, clean checkout, M8 bridges and bump rows
     - +0.6 (flow), +6.5 (sign-off)
     - +12.7 (flow), +12.5 (sign-off)
     - 261
     - 0
     - 69,720 routed cells, 584.064 x 268.38 um
   * - Release 1.1, Top grid (third attempt)
     - dff7b6c
     - slice and top
     - routed, clean checkout, register files at 1.2 mW; layout of release 1.0
     - +8.6 and +6.5 (sign-off)
     - +11.1 and +12.5 (sign-off)
     - 261 (top)
     - 0
     - 43,522 and 69,720 routed cells
   * - Scan chain order after the clock tree
     - e712533
     - slice
     - routed, working build on the placement of release 1.1
     - +1.1 (flow)
     - +12.9 (flow)
     - not read
     - 3, then 0 after the route cleanup
     - 1,797 hold cells (4,366 in release 1.1)
   * - Slice hold budgets, Hold repair margin
     - 92e3e72
     - slice and top
     - routed, working build
     - +0.7 and +2.8 (flow)
     - +11.8 and +8.8 (flow)
     - not read
     - 0
     - 1,273 and 5,791 hold cells
   * - Register file derate, first layout
     - 92e3e72 with the derived pair
     - slice
     - routed, four threads
     - -14.3 (flow)
     - +12.9 (flow)
     - not read
     - 0
     - 1,213 hold cells
   * - Register file derate, select and slot budgets
     - d0dc05e with the pair and budgets
     - slice and top
     - routed, four threads
     - +11.4 and +1.9 (flow); +31.3 and +7.0 (sign-off timing)
     - +10.0 and +9.3 (flow); +9.3 and +9.2 (sign-off timing)
     - not read
     - 0
     - 1,072 hold cells in the slice
   * - Release 1.2, first attempt
     - c38c6af
     - slice and top
     - routed, clean checkout
     - +31.3 and -6.2 (sign-off)
     - +9.3 and +4.9 (sign-off)
     - 1 and 468
     - 0
     - slice sdc and top slack failed
   * - Release 1.2, second attempt
     - b8b5897
     - slice and top
     - routed, clean checkout
     - +31.3 and +1.7 (sign-off); flat -2.5
     - +9.3 and +8.5 (sign-off)
     - 1 and 468
     - 0
     - 40,626 and 65,251 routed cells, 12,316 hold cells in the engine
   * - Port budget reference on the routed top
     - e772eab
     - top
     - routed, working build, repair reads its extraction back
     - +11.5 (flow), +5.8 (sign-off slack check); flat +0.2
     - +8.7 (flow), +8.5 (sign-off slack check)
     - not read
     - 0
     - 3,378 hold cells in the spine
   * - Port budget reference on the routed top, hold margin
     - 678d21d
     - top
     - routed, working build, hold margin -30 ps before routing
     - +11.2 (flow), +13.2 (sign-off slack check); flat +10.6
     - +8.6 (flow), +8.3 (sign-off slack check)
     - not read
     - 0
     - 2,285 hold cells in the spine
   * - Release 1.2
     - 678d21d
     - slice and top
     - routed, clean checkout
     - +31.3 and +13.2 (sign-off); flat +10.6
     - +9.3 and +8.3 (sign-off); flat +8.3
     - 1 and 386 over the adjusted capacity (global route log), all with free tracks
     - 0
     - 40,626 and 63,778 routed cells, 10,861 hold cells in the engine
   * - Repairs of the slot and table logic, first layout
     - 7880bfe
     - slice and top
     - routed, working tree
     - +10.5 and -1.5 (flow)
     - +11.7 and +9.8 (flow)
     - not read
     - 0
     - top missed on ``ctl_res_free``
   * - Repairs, layout closed
     - 9988103
     - slice and top
     - routed, working tree
     - +14.1 and +4.2 (flow)
     - +8.5 and +8.9 (flow)
     - not read
     - 0
     - after five runs (Repairs of the slot and table logic)
   * - Release 1.3
     - 3e7fd70
     - slice and top
     - routed, clean checkout
     - +21.8 and +3.3 (sign-off); flat -27.0
     - +11.8 and +7.1 (sign-off); flat -13.6
     - 6 and 2,556 over the adjusted capacity (global route log), all with free tracks
     - 0
     - 41,500 and 80,834 routed cells, 11,877 hold cells in the engine
   * - Top's tree from the slices' mean arrival
     - ecbc20d without its input allowance
     - top
     - routed, working build, release 1.3 RTL
     - +4.2 (flow); flat -10.8 (flow extraction)
     - +8.9 (flow); flat +11.3
     - not read
     - 0
     - head registers 20 to 25 ps ahead of the engine's mean
   * - Top's tree from the slices' mean arrival, input allowance
     - ecbc20d
     - top
     - routed, working build, release 1.3 RTL
     - +4.2 (flow); flat +8.8 (flow extraction)
     - +8.9 (flow); flat +8.3
     - not read
     - 0
     - slice budgets pass in all eight contexts
   * - Pop rule and held results, first layout
     - 3b385b7
     - slice and top
     - routed, working build
     - -8.5 and +13.0 (flow)
     - +10.2 and +8.3 (flow)
     - not read
     - 0
     - slice missed from ``in0_bus`` through the pop's pick
   * - Pop rule and held results, pick from registers
     - 7b941dc
     - slice and top
     - routed, working build
     - +23.2 and +10.6 (flow); flat +10.6 (flow extraction)
     - +9.3 and +11.8 (flow); flat +9.9
     - not read
     - 0
     - slice 67.7% of its rows (limit 68%)
   * - Release 1.4
     - c6a8285
     - slice and top
     - routed, clean checkout
     - +29.1 and +14.4 (sign-off); flat +9.0
     - +9.3 and +11.4 (sign-off); flat +9.3
     - 2 and 1,593 over the adjusted capacity (global route log), all with free tracks
     - 0
     - 43,321 and 79,667 routed cells, 10,157 hold cells in the engine
   * - Gaps for held results, release order and the sustained rate
     - 08684bc
     - top
     - routed, clean checkout
     - -7.0 (flow), the head answer register and the response merge
     - +8.9 (flow)
     - not read
     - not read
     - stopped before sign-off
   * - Gaps for held results, release order and the sustained rate
     - 042ff42
     - top
     - routed, clean checkout
     - -8.7 (flow), the response merge's round robin into rsp_data
     - +2.6 (flow)
     - not read
     - not read
     - stopped before sign-off
   * - Gaps for held results, release order and the sustained rate
     - 5a50238
     - slice and top
     - routed, clean checkout, slice sign-off
     - +10.8 and +17.1 (flow)
     - +11.3 and +10.6 (flow)
     - 0 and 2,300
     - 0
     - slice SIGNOFF FAIL on seven unread inputs (structure); the top's run stopped by hand
   * - Release 1.5
     - 02cf5c7
     - slice and top
     - routed, clean checkout
     - +19.4 and +21.3 ps (sign-off); flat +11.2
     - +10.9 and +10.1 ps (sign-off); flat +10.0
     - 0 and 2,300 over the adjusted capacity (global route log), all with free tracks
     - 0
     - 41,707 and 83,194 routed cells, 11,846 hold cells in the engine

Records of this pass: Slice clock tree and routing, Top global-route congestion, Top routing, RTL freeze,
Slice scan inputs as the RTL connects them, Top grid, Slice port budgets in the eight placed
contexts, Closure of both levels, Release 1.0, Release 1.1, Scan chain order after the clock tree, Slice
hold budgets from the routed layouts, Hold repair margin and the remaining hold cells, Register
file derate, Port budget reference on the routed top, Release 1.2, Repairs of the slot and table
logic, Release 1.3, Flat timing and the top's clock tree, Egress under overload and the sustained
rate, Release 1.4, Gaps for held results, release order and the sustained rate, Release 1.5.
