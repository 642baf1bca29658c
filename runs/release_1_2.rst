Release 1.2
===========

Release 1.2 is the build of commit 678d21d from a clean checkout: ``git clone`` of the
repository into an empty folder beside the locked limits, ``build/`` a link to an empty folder,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It started at 20:19:14 and ended at
21:34:33 UTC, 75 min in all, and the target ended with exit status 0. A clean-clone run of
``.ci/run`` of the same commit (no inherited environment beyond PATH, HOME set to a new empty
folder) ran beside it and passed all 22 steps in 36 min.

Two earlier clean-checkout builds did not make the release (Earlier attempts, below).

It differs from release 1.1 (commit dff7b6c) in the hold repair, the register files' derate,
two budgets and the top's grid:

- the scan chains are ordered again after the clock tree, by clock leaf and place (Scan chain
  order after the clock tree);
- the slice's hold budgets follow the routed layouts of release 1.1 (Slice hold budgets from the
  routed layouts);
- both levels repair hold to 5 ps, the routed repair reads the constraints again on the
  extracted wires and aims 10 ps past zero in setup (Hold repair margin and the remaining hold
  cells);
- the register files take the derate derived from the kit's corners, 1.60 and 0.67, and the
  select and slot inputs' setup budgets came down to 290 and 325 ps (Register file derate);
- the channel's north VSS strap has its M8 landing (Top grid, VSS landing over the channel's
  north strap);
- the top's typical view reads the slice's typical view;
- the routed repair and the stage report read the extraction back before the constraints, so that
  the port budgets count from the register that sign-off uses, and the top's hold repair before
  routing leaves misses of up to 30 ps to the routed repair (Port budget reference on the routed
  top).

The RTL, the testbench and the model are those of release 1.1.

Verdicts
--------

::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    met   flat func slow setup: WNS 10.6 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat func fast hold: WNS 8.3 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat shift slow setup: WNS 132.0 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat shift fast hold: WNS 8.3 ps, TNS 0.0 ps, 0 violating endpoints

The lock check ran, since the clone stood beside the locked limits. Run after it on the same
build, each with its own output folder:

::

    signoff run signoff/inr_slice.toml -j 3 --release   SIGNOFF PASS inr_slice: 29 passed
    signoff run signoff/inr_top.toml -j 8 --release     SIGNOFF PASS inr_top: 30 passed

The record check of each passed against the figures that the whole runs had just recorded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.1
     - Slice, 1.2
     - Top, 1.1
     - Top, 1.2
   * - setup, func, SS
     - +8.6 ps
     - +31.3 ps
     - +6.5 ps
     - +13.2 ps
   * - hold, FF
     - +11.1 ps
     - +9.3 ps
     - +12.5 ps
     - +8.3 ps
   * - static drop, VDD
     - 0.71%
     - 0.79%
     - 1.21% (slice 1)
     - 1.21% (slice 1)
   * - static drop, VSS
     - 0.72%
     - 0.73%
     - 1.86% (the top's own cells)
     - 1.46% (slice 4); the top's own cells 0.92%
   * - power, typical, workload
     - 16.92 mW
     - 16.92 mW
     - 196.7 mW
     - 195.2 mW
   * - leakage in that power
     - 0.052 mW
     - 0.065 mW
     - 0.107 mW
     - 0.119 mW
   * - synthesized standard cells
     - 35,518
     - 35,444
     - 47,365
     - 47,783
   * - routed standard cells
     - 43,522
     - 40,626
     - 69,720
     - 63,778
   * - hold buffers and delay cells
     - 4,366
     - 1,072
     - 9,702
     - 2,285
   * - utilization, routed
     - 66.0%
     - 64.5%
     - head 11.9%, channel 22.4%
     - head 12.2%, channel 20.5%

Over the engine the hold cells fell from 44,630 to 10,861, under the target of 22,300, and the
routed standard cells from 417,896 to 388,786. Power at the typical corner on the workload moved
by under 1% at either level, so the hold cells' share of it was small in release 1.1 already.
Leakage rose with the SLVT share: in the slice from 10.7% to 14.1% of its cells, in the top's own
cells to 14.4% (13.0% in the build of commit b8b5897).

The project's own checks in the same target: the routed checks of both levels passed (no
router violation, utilization, SLVT share, power sources, reserved M7 tracks, the slice budgets
in eight contexts over 160 groups at SS and 80 at FF); flat timing passed func setup at SS
(+10.6 ps, from ``s1_axis_tuser[3]`` into ingress 1's skid registers) and hold at FF (+8.3 ps),
and shift (+132.0 and +8.3 ps); the scan shift through 4 and 40 chains and the four-state reset
run passed at both levels; both routed netlists were proved equal to the RTL; and the spread drop
analysis passed (0.49% VDD at slice 3, 0.59% VSS at slice 0, 1.32% at most with the slice's own
drop; the top's own cells 0.94% and 0.95%).

The slice is the same, byte for byte, as in the build of commit b8b5897: its routed repair read
+19.4 ps of setup and +10.0 ps of hold on the extracted wires and changed nothing. The top's
placement is also unchanged; its layout differs from the clock tree on.

Earlier attempts
----------------

The first clean-checkout run, of commit c38c6af, failed two sign-off checks and one of the
project's:

- The slice's sdc check: the ``[[timing.port]]`` windows of its sign-off configuration still
  gave hold budgets of 0 and 10 ps, which the constraints' new minimums exceed. The windows now
  carry the constraints' figures.
- The top's setup at SS, -6.2 ps on ``m_axis_tready`` into the result merge's egress count, where
  the flow had read +2.5 ps. The port budgets count from the register nearest the mean clock
  arrival, which the flow and sign-off then picked differently (the second attempt found why),
  so the routed repair now aims 10 ps past zero. The top then read +11.8 ps in the flow and +1.7 ps at sign-off.
  The same margin after the tree moved the whole layout and left ``ctl_res_free`` 5.7 ps short,
  and 20 ps in the routed repair ended at +10.2 ps, so neither was kept.
- Flat timing, -6.6 ps at SS on the same kind of input port path. With the change above it read
  -2.5 ps, from ``s0_axis_tvalid`` into ingress 0's skid registers. Flat timing takes the port
  budgets from the mean arrival over every register of the engine, 88 ps after the head's input
  registers, and the path carries three hold cells at the register's D pin for the stream data's
  hold at 0 ps. The miss was then listed in ``signoff/pending``.

Every other check of that run passed, the top's DRC with the new VSS landing included.

The second clean-checkout run, of commit b8b5897 (16:18:24 to 17:48:58 UTC, 91 min, exit status
0), ended SIGNOFF PASS at both levels (slice 28 checks, top 29; setup +31.3 and +1.7 ps, hold
+9.3 and +8.5 ps), and both passed with ``--release`` on the same build (29 and 30 checks). Flat
timing missed func setup by 2.5 ps on 4 endpoints from ``s0_axis_tvalid``, so not every project
check passed. The flow read the top at +11.8 ps where sign-off read +1.7 ps: the routed repair
had picked its reference register without the routed wires, and the hold repair before routing
had left delay cells on the stream inputs' setup paths. The run record Port budget reference on
the routed top gives the probes and the fix. Its figures stand in the release 1.2 rows of
``runs/signoff.csv`` history (commit d389486) and in the table of runs.

After the run
-------------

After the run, on the same build at four threads: ``make release-docs``, ``make picture``,
``make regfile-timing`` with both pairs, and ``make handoff``; ``flow/size_report.py`` wrote the
size table of the design plan from the same build. The generated tables of the bus plan and the
slice budgets were written again (the pin table came out unchanged, as the slice is) and the
pictures redrawn. ``make handoff`` wrote the 18 views, and its manifest found both whole runs'
judged inputs (35 of 35 and 40 of 40) equal to the build. It names the commit with "(modified
tree)", since the clone's ``runs/signoff.csv`` held the figures just recorded. With the derived
pair that the constraints hold, the paths launched from a register file meet setup at SS by
38.2 ps (slice) and 13.2 ps (top), and those captured at a file meet hold at FF by 18.0 and
17.3 ps.
