Repairs of the slot and table logic
===================================

Five defects of the RTL frozen at commit e99b13a were seen at the top level's ports, each on
legal input. This record gives for each the input, the cause and the mend, then the layout runs
that followed. The testbench cases named here are those of the bench run repairs and of the long
runs ``timeout_limit`` and ``rate_windows`` (``make -f tests/bench_long.mk test-bench-long``).
Each case was run on the RTL of release 1.2 and failed, and passes on the repaired RTL. The
figures for the repaired RTL over seeds 1 to 12 are those of the bench of commit 22aaacd.

Defects, causes and mends
-------------------------

Same-epoch commit after a completion. A tree entry read over APB, then written back with the
same epoch after an operation completed, moved the mark back, so a late retry was answered ACK
and the result was sent twice. A tree paused with valid 0 while its last contribution completed
lost the completion the same way. ``inr_res_merge`` wrote the staged entry whole on every commit
and applied mark updates only to a valid copy. Mend: a tree is live from its first enabling commit
until a core reset; a commit that keeps a live tree's epoch leaves mark and window out of the copy
and table writes; updates apply whether the entry is valid or not; the epoch-change mark check
covers every live tree (the last after the review below).

Timeout of 65,535. ``inr_optable`` compared a 16-bit age, so (now - age) modulo 2\ :sup:`16`
never exceeded 0xFFFF, and above about 0xFFF7 the slot was due for less than one scanner pass.
Mend: 17-bit ages, the top bit in a flop per slot, so a due slot stays due for 2\ :sup:`16`
ticks.

Busy slice without aborts. The idle request needed 1,024 consecutive pops, which one interlock
bubble a round restarted, and a scan in an empty cycle needed a grant that the head gave only with
three response entries free, which a slice fed one beat a cycle seldom had. Mend: periods of
1,024 cycles with fewer than eight scans raise the request; two entries of each slice's response
FIFO are kept for abort records, so grants no longer wait for the contributions' entries.

Held result in a high slot. Re-reads took FIFO room only after every completion on its way, and
the lowest held slot went first, so slot 127 of a busy slice waited for as long as the traffic
lasted. Mend: while a result is held or re-read, later completions are held too; held results go
round robin by slot; 32 cycles of room without a re-read raise the idle request.

Sustained rate. A beat that left with one record while another source's record waited was
capacity lost for good, and two unused grants a slice took two of its twelve response entries.
Mend: two records of one source in a beat when no other source waits; grants on their own
entries; sixteen entries for contributions.

.. list-table:: Testbench cases before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - RTL of release 1.2
     - Repaired RTL
   * - read-modify-write commit after a completion (tree 232), and a pause with valid 0
       (tree 233)
     - ``record ACK port 0 tree 232 seq 19192 child 0, expected LATE``; the result of seq 19192
       sent again; the same for tree 233
     - LATE on both ports, one result
   * - TIMEOUT 0xFFFF, one slot
     - no ABORT 1,048,758 cycles after the ACK (bound 1,048,736)
     - ABORT after 1,048,682 cycles (bounds 1,048,560 to 1,048,736)
   * - TIMEOUT 0xFFFA, eight slots of one slice
     - three of the eight never aborted
     - all eight after 1,048,489 to 1,048,623 cycles (bounds 1,048,480 to 1,048,656)
   * - due slot on a slice with one bubble in nine cycles (bound 16 (T + 1) + 18,500)
     - no ABORT within 18,548 cycles, on every seed tried (1 to 6)
     - ABORT after 72 to 1,134 cycles (seeds 1 to 12)
   * - due slot on a slice with no empty cycle
     - ABORT after 3,918 cycles (default seed)
     - ABORT after 3,515 to 9,857 cycles (seeds 1 to 12)
   * - held result of slot 127 while ``m_axis`` takes one cycle in 2 to 5 (bound 2,880)
     - left only when the traffic stopped, 3,577 cycles on; 66 results still held at 2,880
     - left after 1,638 to 2,059 cycles, with at most 112 results of its slice ahead (seeds 1
       to 12)
   * - workload run, window of 8,000 cycles
     - 15,994 beats (1.999250), printed as 2.00 before the figure was made exact
     - 16,000 beats, no stalled port cycle
   * - rate_windows, four windows with the scanner enabled (TIMEOUT 4,000) and four disabled
     - 15,983 to 15,994 beats enabled, 15,992 to 16,000 disabled (default seed)
     - 16,000 in every window (default seed); 46 of 48 windows over seeds 1 to 6, the others
       15,998

With twelve entries for contributions instead of sixteen, 31 of the 40 windows of seeds 1 to 4
took 16,000 beats, and the stalls waited mostly for a response entry. With sixteen, a probe of
the dispatch conditions on seeds 2 and 3 found every remaining stall at a slice queue of six
filled behind the slot interlock, during a run of contributions to one operation.

Review
------

The changed plan was reviewed as the requirements ask (design review, section Review of the slot
and table repairs). Three findings changed the RTL again (commit 8e924d8): the mark check on every
live tree (V1), scans only with a grant that the scan at R cannot take (V2; before it, seed 4 of
the repairs run left a due slot unaborted for every pass, each time after two aborts had taken
both grants), and requests for the scanner that drop after eight scans (V3). The rest changed the
documents.

Layout runs
-----------

Each run is ``make NUM_CORES=8 route-slice views-slice check-routed-slice route-top
check-routed-top`` on the working tree; figures are the flow's own extraction (setup at SS, hold
at FF).

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Commit
     - Change
     - Slice
     - Top
   * - 7880bfe
     - first repairs
     - +10.5, +11.7 ps
     - -1.5, +9.8 ps
   * - 8e924d8
     - review's fixes
     - -36.4 ps, table SRAM through the 17-bit age adder into the slot flags
     - run on that slice's views, not read
   * - 0d9c996
     - due ages against registered bounds, sixteen response entries
     - +14.1, +8.5 ps
     - -21.1 ps (four path classes, below)
   * - ca32d64
     - credit sums formed before the merge's pick
     - unchanged
     - -3.2, +10.4 ps
   * - ba6f91e
     - routed repair of the top weighs area at 20 per period
     - unchanged
     - -3.2 ps, the repair found no gain
   * - 9988103
     - the result bus's valid bit apart from its select
     - unchanged
     - +4.2, +8.9 ps

A first form of the registered due bounds read ``ctl_timeout`` straight from the port, whose
input budget left -109.5 ps into the wrap flag; the committed form reads the slice's registered
timeout, one cycle later. At the top, the run of 0d9c996 missed on ``ctl_res_free`` (-21.1 ps,
slice 7 into slice 6), the broadcast bus into slice 3 (-12.9 ps), the response credits (-11.4 ps,
from a FIFO count through the round-robin pick, the record kinds and the 5-bit sum) and a head
answer from the tree table (-11.2 ps). Forming the three credit sums ahead of the pick cleared
the credits, and the other classes followed in the next placement. The last miss ran from slice
3's ``res_bus`` valid through pair 3's take and 311-bit select to pair 2's free; the repair
reported that no further step gained (RSZ-9933) even with area weighed at 20 per period, and the
valid bit formed as a sum of products cleared it.

Not run or not checked
----------------------

No bench case holds several slots of one slice due in one pass to the tighter abort bound
(review V4), and none observes at the ports the order that the pipeline model's case Q11 guards.
The rate figures over seeds 1 to 6 come from the RTL of commit 0d9c996; the later commits change
the credit logic's structure and the result bus's valid bit, not their function (the top's routed
netlist is proved equal to the RTL), and were not measured over those seeds again.
