Long paths fixed in the RTL
===========================

Both levels were synthesized on their own and timed in OpenSTA at SS with ideal clocks and no
wires, so that logic depth could be judged apart from placement.

Slice (commit 6cf1a37)
----------------------

The lane-input bypass select, which lets an interlocked contribution take the sum from the
write-stage register, was one net with a fan-out of 256 into the lanes' first stage. The
accumulator bypass selects were the same, and the pop of the queue drove the address pins of
all five SRAMs through one gate (-443 ps before buffering). The selects became registers, one
per lane, decided a cycle ahead; the pop became a register with a copy for each SRAM's address
multiplexer; three decision registers that equalled others were removed.

Spine (commit 8b34924)
----------------------

The mark update read the flop copy of the tree's epoch, mark and window, computed the new mark
and wrote it back in one cycle. It became three register stages (read, compute, write) with
forwarding from the later stages, so that results of one tree in consecutive cycles still see
each other's updates. A differential simulation of the new result merge against the old one
over 20,000 cycles of same-tree results matched in every table write, release and egress beat,
and failed when either forwarding path was removed. Dispatch now loads the bus payload whenever
stage 2 holds a beat, and the release FIFO's head is a register.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Worst slack before
     - Worst slack after
   * - ``inr_slice``
     - 37,078
     - 37,357
     - -237.0 ps
     - -31.5 ps (lane 2 stage 1, an undersized driver)
   * - ``inr_top`` (spine)
     - 79,692
     - 78,147
     - -356.5 ps
     - 0 ps (worst +5.1 ps, ``rsp_ready``)

Latencies stayed 12 and 15 cycles at the farthest pair (``make -f tests/top.mk test-top``).
The synthesis tool's own estimate, which adds wires, still read -112.6 ps at the spine, on the
tree-table read into the head-answer FIFO.
