Scan chain order after the clock tree
=====================================

The chains are stitched after the first global placement, in a serpentine over columns of the
placed flops, before any clock tree exists. The tree then hangs the flops on about 270 leaves in
the slice and 430 in the spine, grouped by place and by clock gate, so that most links of a chain
join two flops on different leaves. On the placement and tree of release 1.1, 3,512 of the slice's 6,410 links
crossed leaves, and 2,512 scan inputs were driven by a hold cell.

Cause
-----

A shift path has no logic: the flop's QN drives the next flop's SI. Its hold at FF is set by the
skew between the two leaves, the SI hold time, the 8 ps hold uncertainty and the 5% derate. A
typical path of the routed slice of release 1.1, launched under one clock gate and captured under
another (flow extraction, FF)::

    118.6 ^ g_lane[6].u_lane.u_lower.small_aligned_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     38.2  156.8 v .../QN
     18.9  175.7 v hold6211/Y (HB1xp67_ASAP7_75t_R)
    138.3 ^ u_out.tail_entry[221]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  146.3   clock uncertainty
     -4.5  141.8   clock reconvergence pessimism
      8.8  150.6   library hold time
           25.1   slack (MET)

The capturing leaf is 19.7 ps later than the launching one, so the path needs 32 ps after the
launching clock and the flop gives 38 ps. Without the delay cell it met hold by 6 ps, under the
repair margin of 15 ps, and got one. On a single leaf the skew is a few picoseconds and the flop
alone meets hold by about 20 ps.

Fix
---

``flow/common/scan_reorder.tcl`` runs in the tree stage, once the register files have joined the
tree and before timing repair. It traces every chain from its ``scan_in`` port through the flops'
SI pins, pools the flops of each clock domain, orders the leaves in a serpentine of their centres
and each leaf's flops nearest first, and cuts the order back into chains of their first lengths.
Each chain keeps its ``scan_in`` port and the buffer at its ``scan_out`` port, and the slices'
chains at the top keep their port-to-pin wiring, since they hold no spine flop. Buffers and
inverters that fed only the old links are removed.

Two faults were found on the way. The first version moved the scan_out end at the first buffer
after the last flop, and one such inverter also fed logic: the routed slice was NOT-EQUIVALENT at a
register file's write enable, and the netlist written right after the reorder failed the same way
while the one written before it passed. The end now moves at the pin nearest ``scan_out`` whose
net serves the chain alone. A re-placed top then had a CKINVDCx20 between a flop and the next
scan input, which the trace now passes.

Results
-------

The figures below compare the release 1.1 build (commit dff7b6c) with the release 1.2 build. The
hold cells are those of ``flow/hold_report.py`` whose chain ends at a scan input, and a scan link
with a hold cell counts once however many cells it holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.1
     - Slice, 1.2
     - Spine, 1.1
     - Spine, 1.2
   * - links across clock leaves, as stitched
     - 3,512
     - 3,502
     - not counted
     - 4,616
   * - links across clock leaves, reordered
     - (no reorder)
     - 265
     - (no reorder)
     - 439
   * - hold cells on shift paths
     - 2,686
     - 137
     - 1,290
     - 130
   * - scan links with hold cells, one leaf
     - 14
     - 0
     - 10
     - 7
   * - scan links with hold cells, two leaves
     - 2,498
     - 126
     - 1,104
     - 84
   * - hold cells at the level
     - 4,366
     - 1,072
     - 9,702
     - 3,740

The spine's links are those of its 39 chains on ``clk`` and the one on ``pclk`` (4,576 and 40
stitched, 428 and 11 reordered). Over the engine the hold cells on shift paths went from 22,778
to 1,226. The remaining hold cells of either level belong to the classes of the run records Slice
hold budgets from the routed layouts and Hold repair margin and the remaining hold cells.

The scan shift simulation through every chain of both routed netlists and the equivalence checks
of both levels pass on the release build (the run record Release 1.2).
