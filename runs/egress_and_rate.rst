Egress under overload and the sustained rate
============================================

Two faults of release 1.3's RTL were seen at the ports: the egress stood idle while completed
results waited, once a slice held any result, and the stated workload still fell short of two
contributions a cycle in some windows of 8,000 cycles. Both got a long run of their own in the
testbench (``make -f tests/bench_long.mk test-bench-long``), written from the plan and the
interfaces and seen to fail on release 1.3's RTL.

Egress
------

The run ``egress_overload`` resets the core, sets CTRL to 1 and TIMEOUT to 200, enables 64 trees
of one child each, so that every ACK completes an operation, and offers a beat on both ports in
every cycle: a new operation while fewer than 400 are open, otherwise an open one again. It counts
over 40,000 cycles the cycles in which a completed result waits (its ACK seen and the result
latency of 17 cycles past) while ``m_axis_tvalid`` is low, and the results of a slice that leave
ahead of each result. It passes with ``m_axis_tvalid`` high in at least 85% of those cycles and
every result within the plan's bound (section Held results). New operations stay within their
tree's window of eight, and a beat to a slot that another operation holds done is not sent, since
its answer would depend on when the release arrives, so the run sees no NACK_BUSY.

Since release 1.3, every completion behind a held result was held as well and could leave only
through a re-read, which needs a cycle without a pop. The slices with held results got more
contributions than the others, since their operations stayed open, so their re-reads found few
empty cycles, and the idle request came only after 32 cycles of room without a re-read. Two
changes mend it: a completion may go into the FIFO beside held results, one between two re-reads
(commit eb0de0c), and the request rises after four cycles of room without a re-read (commit
2cfde91). Each was tried alone on the same bench:

.. list-table:: egress_overload, default seed
   :header-rows: 1

   * - RTL
     - Results
     - ``m_axis_tvalid`` high while a result waits
     - Most results of the slice ahead
   * - release 1.2
     - 33,040
     - 82.6%
     - 3,968
   * - release 1.3
     - 23,106
     - 57.8%
     - 71
   * - one completion between re-reads, request at 32 cycles
     - 24,685
     - 61.7%
     - 87
   * - four completions between re-reads, request at 32 cycles
     - 27,348
     - 68.4%
     - 125
   * - held behind held, request at 4 cycles
     - 33,614
     - 84.1%
     - 63
   * - one completion between re-reads, request at 4 cycles (kept)
     - 36,616
     - 91.6%
     - 83
   * - one completion between re-reads, request at 2 cycles
     - 38,163
     - 95.4%
     - 61

A request after two cycles gave a little more, but at the uniform load (three cycles in four
empty) two cycles without an empty one come in one case in 16, against one in 256 for four, and
each request pauses the slice's input. The bound on a held result's wait becomes 259 results of
its slice (plan, section Held results); the longest wait seen was 794 cycles with 83 results
ahead.

Sustained rate
--------------

``rate_windows`` runs the stated workload (interfaces, sustained rate) in three parts, each four
windows of 8,000 cycles after 1,000 of warm-up: scanner enabled, scanner disabled, and every tree
in one half of the table. The long bench runs seeds 1 to 16 of each part, 192 windows. Release
1.3's RTL left 13 of them short, by 1 to 7 beats.

Release 1.3's plan gave the cause of its short windows: a run of contributions to one operation
met the slot interlock, so the slice popped every second cycle and its queue of six filled. The
slice now pops the oldest entry
whose slot differs from the one popped last (commit e2def40), and the head's shadow counts its
queue after the pop of the cycle (commit ad68274), since the slice writes the entry it pops in
the same cycle. Tried on seeds 1 to 48 of the scanner-enabled and scanner-disabled parts (384
windows):

.. list-table::
   :header-rows: 1

   * - RTL
     - Windows short
     - Slice cells (synthesis)
   * - release 1.3
     - 4 of the first 96
     - 36,284
   * - pop around the interlock
     - 13
     - 36,884
   * - pop around the interlock, queue of ten
     - 4
     - 42,785
   * - pop around the interlock, room after the pop (kept)
     - 2
     - 36,884

A probe on the head's dispatch conditions (a scratch copy of the RTL and bench, seeds 6, 13, 14,
16, 18 and 19) showed every stall in a short window waiting for room in the target slice's queue,
and most of them for the second of two beats to a slice whose queue held five entries in a cycle
in which it popped, which the room after the pop now takes. The queue of ten needs 16% more slice
cells than the slice's outline holds and did not remove
the misses, so it was not kept. Of the two windows left, one (seed 13) came while the bench's
generator had 13 operations open instead of 64, so the traffic was not the stated workload. The
other (seed 19, 15,999 beats) was a burst of five contributions to one slot, which the slot takes
at one every two cycles.

On the long bench of commit 2cfde91, 191 of the 192 windows take 16,000 beats. The scanner-enabled
part's seed 6 takes 15,999 in window 2: slice 3's queue held five entries of one slot in a cycle
after it had popped that slot, and the second of two beats to the slice waited a cycle. The run
stays in the bench and is listed in ``signoff/pending`` with the three mends tried. The workload
run of the sign-off bench takes 16,000 beats in its window, 2.000000 a cycle.
