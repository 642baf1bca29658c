Slice hold budgets from the routed layouts
==========================================

The hold side of the slice's port budgets was set by hand: 0 ps on every input group but the
payload (10 ps), and -10, 0 and -20 ps on the response, status and result outputs. The slice's
flow pads every input that can change earlier than its own registers' hold needs, and the top's
flow times each slice output with a copy of the slice's views whose early clock-to-output arcs are
held to the budget. Both levels therefore padded paths that the other level already made slow.

Cause
-----

On the release 1.1 build (commit dff7b6c) the hold cell report (``flow/hold_report.py``) found
485 hold cells behind each slice's input ports, 435 of them on the two broadcast buses, and 2,516
in the spine on paths launched at a slice's output pin, 2,389 of them on ``res_bus``. The budget check of that build read the routed top's earliest arrival at FF at
46.4 to 70.1 ps after the reference for every input group, and the slice's group timing read its
outputs' earliest change at 46.1 ps (result) to 64.9 ps (status). Against those figures the old
budgets left 39 to 70 ps unused on every group.

A probe of the release 1.1 top at FF with the slices' own views showed the padded result bus
paths meeting hold by 80 to 138 ps, for example::

    Startpoint: g_slice[2].u_slice (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_west2.result_payload[0]$_DFF_P_
      9 hold cells, BUFx2 to BUFx4, 344.9 to 463.5 ps
      298.7 ^ u_west2.u_result_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
      128.6   slack (MET)

Fix
---

The slice's group timing (``make slice-group-timing``) now prints each output group's earliest
change from the slice's own registers at FF. Each hold budget is the earliest figure less 15 ps,
rounded down to 5 ps: the response, status and result outputs at -35, -45 and -30 ps, and the
inputs at 35 (select, slot), 30 (release, payload), 45 (reset, result_free) and 55 ps (control).
The margin covers the 8 ps hold uncertainty, the 5 ps repair margin of both flows and 2 ps for a
faster layout. The derivation is in the Dushanbe-INR slice port budgets document, section Hold
budgets. The slice's own constraints hold it to the output budgets, and the budget check holds the
top to the input budgets in all eight placed contexts.

Results
-------

Hold cells by class (``flow/hold_report.py``), release 1.1 build against the release 1.2 build,
whose layout also has the new scan order and repair margin:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, 1.1
     - Slice, 1.2
     - Spine, 1.1
     - Spine, 1.2
   * - behind the slice's input ports
     - 485
     - 101
     -
     -
   * - at the slice's output ports
     - 4
     - 128
     -
     -
   * - on paths launched at a slice output
     -
     -
     - 2,516
     - 0
   * - on paths into a slice input
     -
     -
     - 0
     - 945

Over the engine these classes went from 6,428 to 2,777 cells. The slice now pads a few outputs
that change earlier than their new budget allows, and the top pads the slices' inputs where a
context delivers them earlier than its budget plus the repair margin. The budget check of the
release build (the routed top with the flow's extraction) passes every group in all eight
contexts, with the least hold margin at FF of 26.7 ps on the inputs (payload, slice 2) and
38.7 ps on the outputs (result, slice 4). The least setup margin at SS is 15.8 ps on the select
inputs, whose setup budget came down to 290 ps with the register files' derate (run record
Register file derate).

Not done: the input budgets could follow each context instead of the worst one, and the top's
stream inputs (``s0_axis``, ``s1_axis``), whose hold budget of 0 ps is set by the interfaces
document, keep their padding.
