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
