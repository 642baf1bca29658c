Closure of both levels
======================

The top's whole run of commit cdbdd68 ended SIGNOFF FAIL with 22 checks passed. Its misses fell
into the classes below, each fixed at its cause and judged again at both levels. The layout
was built from commit 8afbee2 at eight threads (``make route-slice views-slice route-top``),
and both levels were run whole on it with ``--record``: the slice at -j 6, the top at -j 10.
The section Results gives their verdicts.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (commit cdbdd68)
     - Cause
     - Fix
     - After (layout of commit 8afbee2)
     - Record
   * - Routing and DRC
     - 147 router-check rules, 10 M4.S.2 markers, all at the south slices' pin edge
     - M5 straps ended 0.213 um from the pins, by the phase of the M6 straps
     - one rule: straps end at least 0.456 um from any slice pin edge
     - no router violation; the sign-off router check passes
     - Top grid
   * - Static drop at the top
     - 3.10% VDD, 3.52% VSS, at the tree-table files (slices at no current)
     - the files met the grid through one or two straps, and the head's straps stopped short of
       the bumps beside them
     - a file grid at 0.54 um, head M8 on to the bumps' fingers, M8 at 1.8 um
     - 1.88% VDD and 1.50% VSS with the slices at no current; 4.01% and 4.30% at the slices'
       pins with each slice at its own 49.9 mW
     - Top grid
   * - Equivalence and RTL
     - 32 slice scan inputs differ, 142 registers undecided
     - the stitch put spine flops ahead of the slices' chains
     - slice chains left as the RTL connects them, the spine on chains 32 to 38
     - both checks pass
     - Slice scan inputs as the RTL connects them
   * - Levels
     - no slice run on today's GDS
     - the GDS merge writes its date into every library and structure record
     - dates cleared before the GDS is kept (``flow/gds_dates.py``)
     - the slice's whole run judged the GDS that the top reads
     - this record
   * - Slice budgets
     - 48 of 112 groups, hold readings of -210 to -363 ps
     - the check's clock reference and sign, one budget per bus
     - reference fixed and written down, insertion from the routed slice, budgets by field
     - 9 of 160 groups at SS and 1 of 80 at FF still miss on the rebuilt top
     - Slice port budgets in the eight placed contexts
   * - Mutants
     - top 28 of 30 and 19 of 20, slice 28 of 30 and 18 of 20
     - no case for seven survivors
     - new bench cases, three survivors shown equivalent
     - slice 29 of 30 and 19 of 20
     - Mutants at the top
   * - Size
     - 331,186 synthesized, 410,167 routed, against about 300,000
     - not yet accounted
     - growth by class in the plan, section Size
     - no repair taken out
     - the plan, section Size

GDS dates
---------

The slice's whole run of commit 970ae7e judged a GDS whose bytes differed from the rebuilt one
only in byte 18 and the other date fields, so the top's levels check found no slice run on its
GDS. Every BGNLIB and BGNSTR record holds two dates of six 16-bit words. ``flow/gds_dates.py``
sets them to zero in the merged GDS of each level before the flow's result is kept, and fails
on a stream that is cut short or holds no dated record. The slice's GDS of this build, merged a
second time from the same DEF, differed in its dates only, and was identical once they were
cleared. ``make test-gds-dates`` checks that a cleared GDS stays the same when cleared again and
that a cut one fails.

Slice budgets
-------------

The budgets were set from the eight contexts of the top of commit cdbdd68, each the worst
arrival plus at least 10 ps. The rebuilt top moved the arrivals by up to 38 ps, since its
repair works to the slice's Liberty and not to the budgets:

::

    slot     in   setup   376.5   360.0   -16.5  g_slice[3].u_slice  R0  in1_bus[331]
    release  in   setup   426.2   415.0   -11.2  g_slice[7].u_slice  MX  in0_bus[5]
    payload  in   setup   521.4   495.0   -26.4  g_slice[1].u_slice  R0  in1_bus[322]
    status   out  hold     -5.4     0.0    -5.4  g_slice[4].u_slice  MX  sts_result_waiting
    slice budgets: FAIL (9 of 160 groups)

Flat timing across both levels is what these paths must meet, and the section Results gives it.
The next step is to let the top's repair work to the budgets, with the slice's figures held,
rather than to move the budgets after each build.

Size
----

The plan's section Size accounts the growth by class on the layout of commit cdbdd68. Hold
repair is the largest class (35,698 cells over the engine), and 2,674 of a slice's 3,906 hold
buffers sit on scan links between flip-flops on different leaves of the clock tree, since the
chains are stitched by location before the tree exists. Ordering each chain by clock leaf after
the tree would take out about 2,650 cells a slice and 1,250 at the top. A slice rerun at a hold
margin of 5 ps in place of 15 ps saved 446 cells but left three router violations and a short
at extraction, so the margins stay. Neither change is made here.

Results
-------

Both whole runs were made on the layout built from commit 8afbee2 at eight threads, the slice
first, since the top's levels check needs the slice's passing run on the same GDS.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - Drop
     - Mutants
     - Power
     - Time
   * - slice (-j 6)
     - SIGNOFF PASS, 28 checks
     - +8.6 ps
     - +11.1 ps
     - 0.97%
     - 29 of 30, 19 of 20
     - 49.9 mW
     - 39 min
   * - top (-j 10, commit 81326bd)
     - SIGNOFF FAIL, 28 checks passed, ir failed
     - +17.8 ps
     - +12.6 ps
     - 4.01% VDD, 4.30% VSS
     - 29 of 30, 20 of 20
     - 495.3 mW
     - 91 min

The top's first whole run on this layout was stopped after ten minutes: its crossing check found
the 32 slice scan inputs, now driven straight from the top's ``scan_in`` ports, with no entry.
They carry no data in functional mode, where scan_en holds every slice scan flop on its
functional input, and the configuration now lists them as such a crossing. The run above
followed. Its DRC deck, LVS, levels, equivalence and RTL checks pass, so only the drop is open.

The project's own checks on the same layout: flat timing passes (func +15.7 ps SS and +8.1 ps
FF, shift +128.1 and +8.1 ps, on both runs' extraction), the scan shift through all 40 top
chains and the slice's 4 and the four-state runs pass, the equivalence check proves both routed netlists equal
to the RTL, and utilization, SLVT share, reserved M7 tracks and power sources pass. The slice
budgets fail as given above. The remaining survivor at the top, the ingress order compare, is
equivalent (Mutants at the top).

Second pass
-----------

Two classes were worked again on the layout above, and both levels were then built and signed
off once from a clean checkout of commit d7ff075 (the record Release 1.0).

The slice budgets now hold in all eight contexts. The top's flow times each slice with copies of
its views in which every budgeted port's arcs are held to the budget, so the top's repair works
to the budgets (the record Slice port budgets). The budgets themselves did not change. In the
release build the least margin is 27.7 ps at SS and 33.3 ps at FF, both on the result outputs::

    slice budgets: PASS (160 groups)
    slice budgets: PASS (80 groups)

The static drop at the top had its second attempt (the record Top grid): M8 joined across the
gaps between slices and bump rows that fit six VDD rows on the die. The sign-off check went from
4.01% and 4.30% to 3.51% and 4.27%, and with each slice's current at its own stubs the slices'
pins read 2.71% and 3.05%, so the drop stays open.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - Drop
     - Time
   * - slice (-j 8)
     - SIGNOFF PASS, 27 checks
     - +8.6 ps
     - +11.1 ps
     - 0.97%, 0.93%
     - 17 min
   * - top (-j 8)
     - SIGNOFF OPEN, 27 checks passed, ir open
     - +6.5 ps
     - +12.5 ps
     - 3.51% VDD, 4.27% VSS
     - 58 min

Third pass
----------

The drop had its third attempt (the record Top grid, Third attempt). The kit's register file
view carries placeholder power tables that sign-off added to the specification's 1.2 mW
estimate, so each file counted 7.8 mW. Sign-off now reads the file's power from a view without
those tables, and the layout is unchanged. Both levels were built and signed off from a clean
checkout of commit dff7b6c (the record Release 1.1):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - Drop
     - Time
   * - slice (-j 8)
     - SIGNOFF PASS, 28 checks
     - +8.6 ps
     - +11.1 ps
     - 0.71%, 0.72%
     - 13 min
   * - top (-j 8)
     - SIGNOFF PASS, 29 checks
     - +6.5 ps
     - +12.5 ps
     - 1.21% VDD, 1.86% VSS
     - 47 min

Every class of this record is closed, with the project's own checks passing in the same run.
The pending list keeps only the two placed-stage rows, which the routed levels meet.
