Slice port budgets in the eight placed contexts
===============================================

The budget check was run on the routed top of commit cdbdd68 (read from its DEF with the flow's
extraction) and the slice views that the top was built with, the slice being that of commit
970ae7e. Before the fix it failed 48 of 112 groups:

::

    g_slice[1].u_slice   R0     in0_bus      in   setup   346   346     536.0     333   -203.0  FAIL at g_slice[1].u_slice/in0_bus[149]
    g_slice[5].u_slice   MX     control      in   setup    20    20     571.2     333   -238.2  FAIL at g_slice[5].u_slice/ctl_timeout[14]
    g_slice[4].u_slice   MX     response     out  hold     33    33    -363.2       0   -363.2  FAIL at g_slice[4].u_slice/rsp_record[19]
    g_slice[6].u_slice   MX     result       out  hold    311   308    -356.2       0   -356.2  FAIL at g_slice[6].u_slice/res_bus[96]
    slice budgets: FAIL (48 of 112 groups)

Hold readings
-------------

The output hold figures were wrong by the check's own reference, not by the layout. The flat
path behind the worst one (slice 4's ``rsp_record[19]`` into the response FIFO) meets hold by
142 ps. Two errors added up to it:

* The check took the path's source latency for the top's clock at the slice's ``clk`` pin. That
  latency is the clock's source latency, which is zero here, so every output lost the top's
  whole tree to the pin (258 to 275 ps at SS), and the capture clock appeared 320 ps later
  than the slice's registers.
* The reconvergence credit comes from the timer with the sign that it adds to the required
  time, -45 ps at hold. The check added it to the hold figure, so the credit counted twice
  against the figure (90 ps).

For slice 4 that gives -363.2 ps, and with both corrected the figure is +3.6 ps. The views were
not the cause: they are written one corner a session, and the slow view's clock to output reads
358 ps early and 376 ps late. Nor is the orientation: mirrored and upright slices read alike
before and after.

The inputs used the right clock at the pin but took no reconvergence credit, 45 ps against
them. The insertion was typed in as 228 ps, from an earlier whole run of the slice whose
clock port had a driver. The slice's mean arrival with an ideal clock port is 218.8 ps at SS
at zero slew and 229.6 ps at the 30 ps that the top delivers.

Fix
---

The check now takes the clock at the slice's pin from the timer on the side that the check
uses, the credit with its sign, and the insertion from a table of the slice's mean arrival by
clock slew that each session writing a slice view now writes beside the view. It reads the
budgets from the slice's SDC and fails when a group's ports carry more than one budget, when a
port with a budget has no group, or when the table is missing. A second run at FF checks hold
with the fast view. The slice port budgets document, section Reference, defines the reference.

With the reference corrected, the inputs still arrived up to 527 ps after the slice's clock.
A single figure per bus cannot serve both levels. The header and data arrive up to 484 ps
after the clock, while the select bits feed the slice's queue clock gates and had only
0.2 ps of slice slack at 333 ps. The buses are therefore budgeted by field, and each figure is
the worst context plus at least 10 ps. Figures that the slice had room for were moved in its
favour where the top allows (``ctl_res_free`` from 500 to 440 ps).

Before and after
----------------

Worst context of each group at SS (setup, and hold where it failed), in ps. The before column is
the old check on the old budgets; the after columns are the corrected check on the new budgets,
on the same routed top and views. Slice slack is the slice's own worst slack on that group's
ports under the new SDC, read on the routed slice of commit 970ae7e with the sign-off command's
SS extraction, and then on the slice rebuilt with the new SDC (flow extraction).

.. list-table::
   :header-rows: 1

   * - Group
     - Before: worst / budget
     - After: worst / budget
     - Margin
     - Worst context
     - Slice slack, old slice
     - Slice slack, rebuilt
   * - select
     - 536.0 / 333 (whole bus)
     - 311.7 / 333
     - 21.3
     - slice 1, R0
     - 0.2
     - 5.7
   * - slot
     - (whole bus)
     - 349.7 / 360
     - 10.3
     - slice 1, R0
     - 2.0
     - 9.6
   * - release
     - (whole bus)
     - 401.9 / 415
     - 13.1
     - slice 1, R0
     - 34.9
     - 52.0
   * - payload
     - (whole bus)
     - 483.6 / 495
     - 11.4
     - slice 1, R0
     - -25.4
     - 32.6
   * - reset, control
     - 571.2 / 333
     - 300.5 / 333, 526.8 / 540
     - 32.5, 13.2
     - slice 1 R0, slice 3 R0
     - 74.7, 46.5
     - 94.5, 45.8
   * - result_free
     - 471.7 / 500
     - 424.8 / 440
     - 15.2
     - slice 6, MX
     - 58.1
     - 27.3
   * - response
     - hold -363.2 / 0
     - 513.2 / 525, hold 3.6 / -10
     - 11.8, 13.6
     - slice 0 R0, slice 4 MX
     - 38.1
     - 67.2
   * - status
     - hold -339.0 / 0
     - 359.0 / 500
     - 141.0
     - slice 3, R0
     - 62.1
     - 50.0
   * - result
     - hold -356.2 / 0
     - 540.2 / 555, hold -9.6 / -20
     - 14.8, 10.4
     - slice 0 R0, slice 6 MX
     - 27.0
     - 14.6

The check passes at SS (160 groups) and for hold at FF (80 groups, least margin 18.3 ps on the
response). The slice's whole setup slack is +2.5 ps at SS in its whole run of commit 970ae7e,
and the new budgets cost nothing there except on the payload, whose old figure left 21 data
inputs short by up to 25 ps. The rebuilt slice (``make route-slice views-slice`` at commit
d18cc1d, four threads on three processors) repaired them and reads +5.7 ps of setup at SS
and +11.2 ps of hold at FF with the flow's extraction. The sign-off command's timing group on
that layout (``signoff run signoff/inr_slice.toml --only timing``, in a folder of its own)
passes slack in both modes at every corner: setup +8.6 ps at SS, on a select bit
(``in1_bus[343]`` into a queue clock gate, whose budget did not change), and hold +11.1 ps at
FF.

Not checked
-----------

The figures above are read with the flow's extraction of the top. The top has not been
rebuilt with the new slice views, and the budgets are not constraints of the top's own flow,
so they can move with it. Read with the rebuilt slice's views, the old top fails five groups
(``ctl_res_free`` 489.1 ps, response 532.0, result 573.3 against 440, 525 and 555): the
slice's pins and drivers changed under a netlist that was repaired against the old views, so
this pairing is no placed context. The check must be read again on the rebuilt top. Hold at FF
uses the top's single extraction, not a minimum one.

On the rebuilt slice the whole timing group passed (parasitics, electrical, slack, corners,
exceptions, constrained, clocks and sdc, SIGNOFF PARTIAL with 8 passed). No whole sign-off run
of the rebuilt slice was made.

Budgets in the top's flow
-------------------------

The top rebuilt on the slice of commit 8afbee2 missed 9 of 160 groups at SS and 1 of 80 at
FF, although its flow met setup and hold and flat timing passed on the same paths. The top's
placement, clock-tree and routed repair timed the slices with their own Liberty views, and a
view's port arcs carry each pin's own slack inside the slice, not the budget. At 20 ps of clock
slew the slow view asks a payload bit (``in0_bus[200]``) for a setup time of -33 ps, while the
payload budget of 495 ps corresponds to +84 ps, so the repair was free to let that input arrive
117 ps after its budget. The outputs were alike on the hold side, where the fast view's clock
to output is later than the hold budget promises. Every rebuild of the top could therefore
move the arrivals by as much as the slice's slack, up to 38 ps between the two builds.

Fix
~~~

The top's flow now times the slices with copies of their views, written by
``flow/slice_flow_view.tcl`` from the slice's views, their clock arrival tables and the
budgets in the slice's SDC, and remade whenever any of these changes. For each budgeted port
the copy sets the input setup and hold arcs, and the late and early clock-to-output arcs, to
the value at which the top's timer puts the required time on the budget. The value follows
the clock slew through the slice's insertion, takes the top's clock uncertainty and cell
derate into account and keeps 2 ps in hand. An arc of the view that is already tighter is
kept, so the copy is never looser than the view. The fast copy holds only the hold arcs,
since the budgets judge setup at SS. The generator fails when a port that the view times from
the clock has an arc that it did not hold (seen once, on a view whose ``in0_bus[200]`` had
lost its setup arc). Sign-off, the budget check and the hand-off still read the slice's own
views, and no constraint or exception changed.

Read with the slow copy on the routed top of commit 8afbee2, the timer's slack at each group's
worst pin in each slice lay within 2.6 ps of the check's margin on every path between a slice
and the spine, and was the tighter of the two except at three clock-gate enables with more
than 90 ps of margin. A path from one slice's ``res_bus`` to the next pair's ``ctl_res_free``
now meets both budgets at once, the output's 555 ps and the input's 440 ps, as the two budgets
were derived. The check times each end against the other slice's own view, so it reads these
paths 65 to 72 ps looser than the flow does.

The top's setup repair after the tree ended at -63.0 ps on those paths (83 ends), the repair
after global routing at -4.5 ps (4 ends) and the routed top at +0.6 ps. The top's routed cells
rose from 64,521 to 69,720. Hold buffers went from 4,311 to 9,702, and 4,068 of them sit on
paths within three cells of a slice output, against 147 before, because the timer now takes
each output at the earliest time that its hold budget allows.

Results
~~~~~~~

The top of commit 031dcb6 was rebuilt from placement with the slice of commit 8afbee2 (``make
route-top check-routed-top``, four threads, 10 min 27 s for placement and routing). Worst
context of each group in ps, with the margin in parentheses. The before column is the top of
commit 8afbee2.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget, setup / hold
     - SS setup, before
     - SS setup, after
     - FF hold, before
     - FF hold, after
   * - select
     - 333 / 0
     - 327.2 (5.8)
     - 273.9 (59.1)
     - 39.0 (39.0)
     - 53.5 (53.5)
   * - slot
     - 360 / 0
     - 376.5 (-16.5)
     - 308.9 (51.1)
     - 47.5 (47.5)
     - 50.7 (50.7)
   * - release
     - 415 / 0
     - 426.2 (-11.2)
     - 312.2 (102.8)
     - 30.6 (30.6)
     - 46.4 (46.4)
   * - payload
     - 495 / 10
     - 521.4 (-26.4)
     - 424.0 (71.0)
     - 32.6 (22.6)
     - 49.4 (39.4)
   * - reset
     - 333 / 0
     - 331.9 (1.1)
     - 255.5 (77.5)
     - 53.0 (53.0)
     - 63.1 (63.1)
   * - control
     - 540 / 0
     - 516.4 (23.6)
     - 433.2 (106.8)
     - 54.7 (54.7)
     - 70.1 (70.1)
   * - result_free
     - 440 / 0
     - 408.4 (31.6)
     - 405.9 (34.1)
     - 55.2 (55.2)
     - 63.4 (63.4)
   * - response
     - 525 / -10
     - 512.6 (12.4)
     - 457.7 (67.3)
     - -7.2 (2.8)
     - 29.0 (39.0)
   * - status
     - 500 / 0
     - 378.9 (121.1)
     - 389.6 (110.4)
     - -6.5 (-6.5)
     - 72.0 (72.0)
   * - result
     - 555 / -20
     - 553.2 (1.8)
     - 527.3 (27.7)
     - 4.4 (24.4)
     - 13.3 (33.3)

::

    slice budgets: PASS (160 groups)
    slice budgets: PASS (80 groups)
    setup_wns_ps 0.6
    hold_wns_ps 12.7
    pass  inr_top: no router violation (24 counts read)

The hold at SS, which the slow run also checks, went from -5.4 ps (status, slice 4) to a least
margin of 58.4 ps (response, slice 4). The flow's figures are read with the copies. Read with
the slice's own views on the same extraction, the top's setup is also +0.6 ps (on
``u_ingress0.skid_data[197]``, a path of the spine alone) and its hold +12.7 ps.

Not checked
~~~~~~~~~~~

At placement the check reads the outputs with ideal clocks, so they fail there by about the
slice's insertion before and after (result 920.2 and 813.6 ps against 555). Only one rebuild
was made, so the spread between builds is not measured, but every figure is now bounded by
the flow's own timing. The top's spine setup margin fell from +16.2 ps to +0.6 ps, since the
repair works to zero slack. No whole sign-off run, no flat timing and no scan or equivalence
run was made on this layout, and the slice and its views were not rebuilt.

The top of commit d7ff075, whose grid joins the slices' M8 landings and whose flow is otherwise
that of commit 031dcb6, was built from a clean checkout at eight threads for the release. Its
flow reads setup +0.6 ps and hold +12.7 ps as before, and every group passes at SS and FF with
the margins of the table above (``make check-routed-top`` in ``make signoff``). A setup margin
of 5 ps in the top's repair was tried first on the same netlist and ended at -22.7 ps on the
routed top, since the repair then took the target as out of reach after the tree and made fewer
steps; the margin was taken out again.
