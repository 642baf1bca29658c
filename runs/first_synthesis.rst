First synthesis and the sizing parameter
========================================

Both levels were synthesized at full size with ``LANES`` = 8, at the slow corner with all three
threshold flavours, registers kept as written. Figures are from ``make synth-slice`` and
``make synth-top`` at commit 8b34924 (the synthesis log's summary lines); the spine's later timing
changes moved it to 78,231 cells at commit 0122757.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - SRAMs
     - Plan
   * - ``inr_slice``
     - 35,476
     - 6,414
     - 5
     - 34,000
   * - ``inr_top`` (spine only)
     - 78,147
     - 21,573
     - 4
     - 30,000
   * - Engine (8 slices and the spine)
     - 361,955
     - 72,885
     - 44
     - 302,000

After placement with scan at commit 0122757 (repair buffers and tie cells included, tap cells
aside) the slice holds 39,006 cells and the spine 98,397, so the placed engine is 410,445 cells
against the planned 300,000.

The slice is close to its estimate. Its eight lanes are about 25,400 cells (3,180 each against
2,600 planned), the queue about 6,200, the operation table 3,900, the output FIFO 1,600 and the
slice's own logic 2,900 (hierarchical counts of an earlier run). The spine is 2.6 times its
estimate. About 20,000 of its cells are the flop copy of epoch, mark and window for 256 trees
(8,448 flip-flops and their read multiplexer), which the second review of the plan added so that
mark updates need no SRAM read port. The response FIFOs (ten of 12 or 4 records), the egress FIFO
of eight results and the stations' registers make up most of the rest.

Choice of ``LANES``
-------------------

Only ``LANES`` = 8 is built. A four-lane slice would take each contribution in two passes
through the lanes, and the slice queue, the interlock and the head's queue shadow would need a
second pop rate. At four lanes a slice would lose about 12,700 lane cells and gain some control,
so the placed engine would be roughly 330,000 cells, nearer the target. That slice is not
written, so ``LANES`` stays at 8 and the placed total stays about a third above the plan. The
spine's excess is function that the plan's estimate did not include, and it is not cut.

The spine's synthesized count is within the sign-off ceiling of 1.5 times the locked planned
size (90,000 cells), and the slice's within 1.5 times 68,000.
