Register file derate
====================

The register file (``fakeregfile_128x64``) has one typical view in the kit, with 218 ps from
clock to output and 50 ps of setup and hold at every slew and load. The constraints of both
levels time it at SS and FF with twice the on-chip derate, 1.10 late and 0.90 early on its cell
delays. The kit's own standard cells move much further between corners, so that pair is far too
small. This record derives the file's pair from the kit's corner libraries and times every path
launched from or captured at a register file with both pairs, on the release 1.1 build (commit
dff7b6c).

Corner ratios
-------------

``flow/regfile_derate.py`` reads the cell delay tables of five cells from the kit's SS, TT and
FF libraries in LVT, RVT and SLVT, at the first point of each table and at its middle (40 ps
input slew, fourth load), for the rising and the falling output. It fails when a library, cell,
arc or table is missing, or when the corners' tables have different indices. The table below
gives the range of each cell's ratios over those four readings.

.. list-table::
   :header-rows: 1

   * - Cell
     - Arc
     - SS/TT, LVT
     - SS/TT, RVT
     - SS/TT, SLVT
     - FF/TT, LVT
     - FF/TT, RVT
     - FF/TT, SLVT
   * - DFFHQNx1
     - CLK to QN
     - 1.398 to 1.442
     - 1.468 to 1.519
     - 1.351 to 1.389
     - 0.738 to 0.760
     - 0.710 to 0.720
     - 0.766 to 0.790
   * - SDFHx1
     - CLK to QN
     - 1.399 to 1.446
     - 1.467 to 1.523
     - 1.353 to 1.390
     - 0.738 to 0.759
     - 0.707 to 0.719
     - 0.766 to 0.789
   * - BUFx4
     - A to Y
     - 1.342 to 1.434
     - 1.402 to 1.515
     - 1.296 to 1.373
     - 0.759 to 0.793
     - 0.722 to 0.757
     - 0.784 to 0.825
   * - INVx2
     - A to Y
     - 1.289 to 1.368
     - 1.310 to 1.424
     - 1.264 to 1.335
     - 0.769 to 0.796
     - 0.753 to 0.782
     - 0.777 to 0.792
   * - NAND2x1
     - A to Y
     - 1.336 to 1.396
     - 1.380 to 1.455
     - 1.311 to 1.372
     - 0.731 to 0.779
     - 0.730 to 0.766
     - 0.738 to 0.800

At the first point the rising outputs read DFFHQNx1 RVT at 68.9 ps at SS against 46.9 ps at TT,
and BUFx4 RVT at 33.5 against 23.8 ps. The falling outputs move further, and both extremes come
from one arc::

    max_slow_ratio 1.5228 SDFHx1 RVT fall first
    min_fast_ratio 0.7066 SDFHx1 RVT fall first
    late_exact 1.5989
    early_exact 0.6712
    regfile_derate late 1.60 early 0.67
    regfile_output_ps typical 218.0 slow 348.8 fast 146.1

The late factor is the largest SS/TT ratio times the 1.05 late OCV derate, rounded up to two
decimals. The early factor is the smallest FF/TT ratio times the 0.95 early derate, rounded down.
Both roundings move the file away from its typical view, so the derived pair is 1.60 and 0.67,
and the file's clock to output becomes 348.8 ps at SS and 146.1 ps at FF, against 239.8 and
196.2 ps with the present pair. The script was also run on a library folder whose SEQ LVT SS
file held no such cell, and it stopped with exit status 1::

    regfile_derate: FAIL DFFHQNx1_ASAP7_75t_L in asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib: cell found 0 times

Paths at the register files
---------------------------

``make regfile-timing`` (``flow/regfile_timing.mk``) runs ``flow/regfile_timing.tcl`` in
``sta``, one session a level, corner and pair: the routed netlist, the kit libraries of the
corner, the file's view, at the top the slice's own slow or fast view, the sign-off command's
extraction of the level, the level's SDC of commit dff7b6c in func mode with the tree built,
and propagated clocks. The ten sessions took 4 minutes at four side by side. The pair is applied to the file's library cell after the SDC, so the constraints stay as
they are. Each session reports the worst path from any file clock pin (launch) and to any file
data pin (capture), and fails when either finds no path; a copy of the slice's SDC with every
path from a file made false stopped it with exit status 1. Five files sit in each level.

The worst launched path of the slice runs from the operation table's read data into the slot
state, and that of the top from a tree-table read into a dispatch launch register::

    inr_slice derived SS: regfile launch setup_ss_ps -66.5 start u_optable.u_table.u_macro/rdata_out[3] end u_optable.slot_active[17]$_SDFFE_PP0P_/D
    inr_slice derived SS: regfile launch setup_ss_missed_endpoints 309 total_ps -12990.7
    inr_top derived SS: regfile launch setup_ss_ps -70.0 start u_table0.u_low.u_macro/rdata_out[38] end u_dispatch.g_launch[0].answer_q[0]$_DFFE_PP_/D
    inr_top derived SS: regfile launch setup_ss_missed_endpoints 24 total_ps -1209.9

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Check
     - 1.10 / 0.90 (ps)
     - 1.60 / 0.67 (ps)
     - Worst path with 1.60 / 0.67
   * - slice
     - launched
     - setup, SS
     - +42.5
     - -66.5 (309 endpoints)
     - ``u_optable.u_table.u_macro`` to ``u_optable.slot_active[17]``
   * - slice
     - captured
     - setup, SS
     - +115.2
     - +115.2
     - ``u_out.count[0]`` to ``u_optable.u_table.u_macro/raddr_in[1]``
   * - slice
     - launched
     - hold, FF
     - +204.3
     - +154.1
     - ``g_acc[3].u_acc.u_macro`` to ``decision_acc[247]``
   * - slice
     - captured
     - hold, FF
     - +11.1
     - +11.1
     - ``g_lane[5].u_lane.result[17]`` to ``g_acc[2].u_acc.u_macro/wdata_in[49]``
   * - top
     - launched
     - setup, SS
     - +39.0
     - -70.0 (24 endpoints)
     - ``u_table0.u_low.u_macro`` to ``u_dispatch.g_launch[0].answer_q[0]``
   * - top
     - captured
     - setup, SS
     - +33.3
     - +33.3
     - ``u_dispatch.g_shadow[0].count_q[0]`` to ``u_table0.u_low.u_macro/raddr_in[5]``
   * - top
     - launched
     - hold, FF
     - +227.2
     - +177.1
     - ``u_res_merge.u_copy.u_macro`` to ``u_res_merge.update1_window[2]``
   * - top
     - captured
     - hold, FF
     - +24.9
     - +24.9
     - ``u_res_merge.write_mask[63]`` to ``u_table0.u_high.u_macro/wmask_in[63]``

With the present pair the same sessions read the whole levels at +8.2 ps (slice) and +6.7 ps
(top) of setup at SS and +11.1 and +12.5 ps of hold at FF. Hold agrees with the whole sign-off
runs of release 1.1 and setup is within 0.4 ps of them.

On the layout of release 1.1 both levels close with the present pair and neither closes with the
derived one. The miss is in setup at SS on the paths launched from the files, by 66.5 ps in the
slice and 70.0 ps at the top, so that layout must be repaired for the derived pair. Hold is met with room
at both levels. Paths captured at a file do not move, because the derate scales only the file's
delays, and not its 50 ps setup and hold checks. The file's delay enters each launched path
once, so the present layouts would still close up to a late factor of 1.29 (slice) and 1.27
(top). The top's worst launched path starts at a file whose clock arrives 659.9 ps after the
edge, 132 ps after that of its capturing register.

Layouts with the derived pair
-----------------------------

The derived pair went into both levels' constraints, and the flow built the slice from synthesis
at four threads. It routed with no violation, and every path launched from a file met setup at SS
(+25.4 ps by the flow's extraction, ``u_optable.u_table.u_macro/rdata_out[49]`` to
``u_optable.slot_done[11]``, 15 cells after the file). The slice still missed by 14.3 ps, on 46
endpoints, all but five of them fed by the select inputs (the routed repair itself read
-7.0 ps)::

    in1_bus[345] -> u_queue.g_entry[0].u_gate.u_cell/ENA   -14.3 ps
    in1_bus[345] -> u_queue.order[1][3]                    -8.8 ps

That clock gate enable was the slice's tightest path already (+0.7 ps by the flow, +6.2 ps at
sign-off in the working build). With the new constraints synthesis ended the enable logic on a
rising NAND output, and ICGx1's setup for a rising enable is 66.4 ps against 49.5 ps for a
falling one. A second routed repair that took every gain halved the total but left the worst path
where it was.

The select inputs' budget of 333 ps lay 59 ps above the latest arrival that the routed top of
release 1.1 delivers in any of the eight contexts (273.9 ps), and the slot inputs' 360 ps lay 51 ps
above theirs (308.9 ps). Both budgets came down to 16 ps over those arrivals, 290 and 325 ps,
which gives the queue's clock gates that time. With the derived pair and these budgets both
levels closed in the flow at four threads: the slice at +11.4 ps of setup and +10.0 ps of hold,
the top at +1.9 and +9.3 ps, and the budget check passed all 160 groups at SS and 80 at FF. The
pair and the budgets are therefore in the constraints of both levels.

Setup checks of the file
------------------------

A kit view at SS would also move the file's 50 ps setup check. The pair ``derived_checks``
(``REGFILE_TIMING_PAIRS=derived_checks``) applies the late factor to that check as well (80 ps). The launched paths stay as above, and the
captured ones drop by 30 ps to +85.2 ps in the slice and +3.3 ps at the top, which still pass.
The hold check keeps its 50 ps in every run, since the early factor would shrink it.

Not checked
-----------

- The slice views that the top reads were written with the present pair, so the top sees the
  slices' own file paths at 1.10 and 0.90. Paths from a slice's file through its ports are timed
  at the slice level alone.
- ``sta`` reads no LEF, so the slice abstract served only through its Liberty views.
- The sign-off command's extraction has one RC set; its ``FF.spef`` has the bytes of ``SS.spef``.
- Flat timing across both levels and the shift mode were not run with the derived pair.
- The derived pair rests on five cells at two table points each, not on the kit's whole tables,
  and no SS or FF view of the register file itself exists to check it against.
