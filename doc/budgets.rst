================================
Dushanbe-INR slice port budgets
================================

``inr_slice`` is hardened once and placed eight times in ``inr_top``, four slices upright (R0)
north of the spine channel and four mirrored (MX) south of it. The slice is closed against its
own constraints, in which every functional port carries a budget, and the top must deliver each
input within its budget and use no more than the budget of each output. The budgets are the
slice's input and output delays in the functional mode, set by port group in its constraints
file, and a budget must hold in all eight placed contexts.

Reference
=========

Every port budget of ``inr_slice`` counts from the clock at the slice's registers, taken as their
mean arrival: for each register clocked on the rising edge of ``clk``, the midpoint of its early
and late clock arrival, averaged over the registers. The register files and the clock gates are
not counted. No source latency is set at either level. Within the slice the input and output
delays are referred to the register nearest that mean, so the slice's own timing reads them from
the mean arrival of its own tree.

At the top the same reference is the top's propagated clock at the slice's ``clk`` pin plus the
slice's insertion. The clock at the pin is the one that the timer uses for the check in hand: the
capture clock for an input and the launch clock for an output, early or late as the check
requires, with the reconvergence credit of the tree that the two paths share. The insertion is
the slice's mean arrival with an ideal clock port (no driver), read at the slew that the top
delivers at the pin. Each session that writes a timing view of the slice also writes this arrival
for five clock slews (0 to 80 ps), so the insertion always belongs to the view that times the
top.

An input budget bounds the latest arrival (setup) and the earliest arrival (hold) at the pin
after the reference. An output budget is the time that lies outside the slice: from the pin
through the top's logic to the capturing register, with that register's setup or hold time and
the offset of its clock from the reference. A negative hold budget therefore means that the
capturing register is clocked later than the slice's registers, and the slice's output must not
change until that many picoseconds after its own clock.

Port groups
===========

.. list-table:: Port groups of ``inr_slice`` in the functional mode
   :header-rows: 1
   :widths: 16 10 74

   * - Group
     - Direction
     - Ports
   * - select
     - in
     - ``in0_bus`` and ``in1_bus`` bits 345 to 338 (valid per slice) and 9 to 7 (release
       slice, or the gap's slice on ``in1_bus``)
   * - slot
     - in
     - bus bits 337 to 331 (slot) and 10 (release valid, or gap valid on ``in1_bus``)
   * - release
     - in
     - bus bits 6 to 0 (release slot)
   * - payload
     - in
     - bus bits 330 to 11 (header and data)
   * - reset
     - in
     - ``rst_n``, ``ctl_res_stop``
   * - control
     - in
     - ``ctl_timeout``, ``ctl_scan_enable``, ``ctl_abort_grant``
   * - result_free
     - in
     - ``ctl_res_free``
   * - response
     - out
     - ``rsp_valid``, ``rsp_record``
   * - status
     - out
     - ``sts_result_waiting``, ``sts_idle_request``, ``sts_busy``
   * - result
     - out
     - ``res_bus``

``slice_id`` is tied beside each instance and the scan ports are timed only in the ``shift``
mode, so neither has a functional budget. The groups are listed once, in
``flow/common/slice_port_groups.tcl``, for the budget check and the slice's group timing, and the
budget check fails when a port with a budget in the slice's constraints belongs to no group or a
group's ports carry more than one budget.

Hold budgets
============

The hold side of each budget is derived from the routed layouts of release 1.1 (commit dff7b6c),
so that neither level adds hold delay for a change that the other cannot make. An output group's
earliest change is the shortest path from the slice's own registers to its pins at FF with the
early derate: clock insertion, clock to output and the port buffer, counted from the reference.
``make slice-group-timing`` prints it as the ``earliest`` line of each output group at FF. An
input group's earliest arrival is the budget check's worst figure at FF over the eight placed
contexts. Each hold budget is that figure less a margin of 15 ps, rounded down to 5 ps.

The margin covers the hold uncertainty of 8 ps, which the check adds at the pin, the 5 ps hold
margin that both levels' flows repair to, and 2 ps for a layout that comes out slightly faster.
With it, the slice's own hold slack at an output is about 7 ps where the path is as fast as in
release 1.1, and the top keeps about 15 ps at an input. The slice's sign-off holds the slice to the
output budgets. The top's flow times the slice outputs with them, and the budget check holds the
top to the input budgets in all eight contexts.

.. list-table:: Hold budgets, from the routed layouts of release 1.1
   :header-rows: 1
   :widths: 16 10 24 16 16

   * - Group
     - Direction
     - Earliest at FF (ps)
     - Budget before (ps)
     - Budget (ps)
   * - select
     - in
     - 53.5 (top, slice 4)
     - 0
     - 35
   * - slot
     - in
     - 50.7 (top, slice 0)
     - 0
     - 35
   * - release
     - in
     - 46.4 (top, slice 6)
     - 0
     - 30
   * - payload
     - in
     - 49.4 (top, slice 0)
     - 10
     - 30
   * - reset
     - in
     - 63.1 (top, slice 2)
     - 0
     - 45
   * - control
     - in
     - 70.1 (top, slice 5)
     - 0
     - 55
   * - result_free
     - in
     - 63.4 (top, slice 7)
     - 0
     - 45
   * - response
     - out
     - 50.5 (slice, ``rsp_record[27]``)
     - -10
     - -35
   * - status
     - out
     - 64.9 (slice, ``sts_result_waiting``)
     - 0
     - -45
   * - result
     - out
     - 46.1 (slice, ``res_bus[280]``)
     - -20
     - -30

An output's figure is counted from the reference, and its budget is the time outside the slice,
so the budget is the earliest change less the margin, with its sign turned. The paths from
``slice_id`` to ``res_bus`` are not counted, since ``slice_id`` is tied at the top.

Budgets and slack on both sides
===============================

The tables give, for each group, its budget, the worst of the eight placed contexts at the top
and the slice that gives it, and the slice's own worst slack from the group's inputs or to its
outputs under its constraints, that is with the budget as its input or output delay. The top side
is the project's budget check of the routed top (read with the flow's extraction of the top and
the slice's own timing views). Its figure is the latest or earliest arrival for
an input and the time outside the slice for an output, and its margin is the budget less the
figure at setup, or the figure less the budget at hold. The slice side is the routed slice alone
with the sign-off command's extraction, setup and hold at SS and hold at FF. This reading is the
project's own. In release 1.5, the build of commit 02cf5c7, it reads the slice's worst setup at
SS 8.3 ps below the sign-off command's timing of the slice (+11.1 against +19.4 ps), and its least
hold slack at FF equals the sign-off command's (+10.9 ps). The setup difference was not traced.

The two sides are worst cases over different pins, so their margins do not add up to the slack
of any one path. The timing of record across the boundary is the flat timing of both levels (the
Dushanbe-INR bus plan, section Segment lengths and slack).

.. include:: budget_tables.rst

The tables above are from release 1.5, the release build of commit 02cf5c7. Every group meets
its budget in all eight contexts at SS and at FF. The least margin at SS is 25.6 ps on the payload
inputs (setup, slice 3, ``in1_bus[189]``), and at FF 17.2 ps on the slot inputs (hold, slice 2,
``in1_bus[334]``). The top's flow times
each slice with a copy of its timing views in which every budgeted port's arcs are held to its
budget, so the top's repair works to the budgets and not to the slice's own slack. Sign-off,
this check and the hand-off read the slice's own views. The run record Slice port budgets gives
the cause of the earlier misses and the fix.

``make release-docs`` runs the budget check at SS and at FF (``make check-budgets-routed
check-budgets-routed-fast``) and the slice's group timing (``make slice-group-timing``) on the
build in ``build/``, and ``flow/budgets_doc.py`` writes the tables. A missed budget is shown in
the tables and does not stop the target. A budget report or group timing that is missing or
incomplete stops it.
