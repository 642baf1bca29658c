Faults found by the top-level testbench
=======================================

The first runs of the top-level testbench against the RTL (commit 8b34924) passed eight of ten
runs; ``apb`` and ``resets`` failed on three faults of the RTL, fixed in commit 1bef16a.

1. A register read of the tree table (``TREE_CMD`` = 2) during traffic gave the port-0 beat
   looked up in the same cycle the read's entry, so a valid contribution was answered NACK_TREE
   or NACK_EPOCH and its operation never completed (seed 603602191180, beat of tree 246,
   sequence 10261, child 10, taken at edge 10352). Both SRAMs of a copy share one read address
   and one entry register, and the read was allowed whenever the lookup used the other SRAM.
   The read now waits for a cycle with no port-0 lookup, or takes one after 16.
2. ``prdata`` kept the value of the last read. It is now 0 outside the cycle that completes a
   read.
3. ``s0_axis_tready``, ``s1_axis_tready``, ``rsp_valid`` and ``m_axis_tvalid`` fell only at the
   first clock edge after ``rst_n`` was asserted, so a transfer could be taken at that edge. They
   are now gated by the synchronized core reset at the port.

After the fixes all ten runs pass (``signoff run --only design,bench``: 14 of 14 items), with
2.00 contributions a cycle, response latency 12 and result latency 15.

The bench was seen to fail on a wrapped top that flips one result bit and on one that reports an
ACK as DUP (workload and arith runs).
