Gaps for held results, release order and the sustained rate
===========================================================

Release 1.4's RTL still left windows of the stated workload (interfaces, sustained rate) short of
16,000 beats. The long bench's ``rate_windows`` now runs seeds 1 to 96 of each of its three parts
(scanner enabled, scanner disabled, every tree in one half of the table), 1,152 windows of 8,000
cycles, eight runs side by side (``make -f tests/bench_long.mk test-bench-long``). Each window
also prints the fewest operations that the bench's generator held open.

Causes
------

A dispatch-stage probe (a scratch copy of the RTL that prints each stage-2 beat that cannot go,
with the condition that holds it) was run on every short window of release 1.4's RTL.

.. list-table:: Short windows of release 1.4's RTL, seeds 1 to 96
   :header-rows: 1

   * - Run
     - Beats
     - Stalled port cycles
     - Cause
   * - disabled, seed 34, window 0
     - 15,976
     - 11 and 13
     - held-result request, dispatch withheld until the queue drained
   * - enabled, seed 71, window 1
     - 15,972
     - 14 and 14
     - held-result request (slice 0, four results held)
   * - half, seed 47, window 0
     - 15,991
     - 4 and 5
     - held-result request, then port 0 behind port 1's older beat
   * - enabled, seed 6, window 2
     - 15,999
     - 0 and 1
     - a release claimed the queue's last entry ahead of a beat to the same slice
   * - half, seed 28, window 2
     - 15,999
     - 1 and 0
     - no free response entry: 16 reserved in slice 7
   * - half, seed 37, window 3
     - 15,997
     - 1 and 2
     - the generator held 19 operations open, 18 in slice 7

A held result's idle request made the head withhold dispatch to its slice from the first cycle
in which it saw the request. The slice's queue then had to drain before any empty cycle came,
and both ports stalled on their next beat to that slice for about eleven cycles. A request after
four cycles of room without a re-read (commit 2cfde91 of release 1.4) is frequent enough under
the stated workload for this to show, since pair 0's slices wait up to 16 cycles for a slot on
the result bus and their FIFO of two fills.

Mends
-----

* Gaps (commit 6c82e56). Bus 1's release fields, which never carried a release, now name a slice
  that gets a gap: the slice pops nothing in the next cycle, and the head's shadow leaves out the
  pop of the same cycle. The head sends a gap in the first cycle in which it sees a request and in
  every second cycle after it, and withholds dispatch only once the request has lasted 12 cycles.
  A held-result request now ends when no result is held, or after eight empty cycles as before.
  The first trial ended it at the first empty cycle, which cost the egress overload most of its
  re-reads.
* Release order (commit 6c82e56). A release takes the queue room that the contributions of its
  cycle leave, and claims ahead of them once it has waited seven cycles or while three releases
  wait.
* Response entries (commit db66320). A slice's response FIFO keeps twenty entries for
  contributions instead of sixteen. A probe with room for 28 saw at most 16 reserved over five
  runs, 12 or 13 in most.
* Withhold at once after a recent withhold (commit 08684bc), for the egress overload below.

Each was judged on the long bench and the egress overload before the layout runs.

.. list-table:: Long bench variants (rate_windows, 1,152 windows; egress_overload, default seed)
   :header-rows: 1

   * - RTL
     - Short rate windows
     - egress_overload results
     - ``m_axis_tvalid`` high while a result waits
   * - release 1.4
     - 6
     - 36,616
     - 91.6%
   * - one gap a request, held request ends at the first empty cycle, release after the ports
       (seven cycles), FIFO of 16
     - 2 (half 28 and 37)
     - not run
     - not run
   * - same, FIFO of 20
     - 1 (half 37)
     - 29,465
     - 73.7%
   * - same, release first
     - not run
     - 31,446
     - 78.6%
   * - held request ends when no result is held, release after the ports
     - not run
     - 35,336
     - 88.4%
   * - same, withhold after 9 or 12 cycles, release first or after 3 or 7 cycles
     - not run
     - 35,094 to 35,436
     - 87.8% to 88.6%
   * - gap every second cycle, withhold after 12, release after the ports until seven cycles or
       three waiting
     - 1 (half 37)
     - 35,668
     - 89.2%
   * - same, withhold after 10
     - 2 (enabled 71, half 37)
     - 36,530
     - 91.4%
   * - same as after 12, a gap in every cycle
     - 2 (enabled 71, half 37)
     - 30,466
     - 76.2%
   * - gaps to every asking slice at once (a mask), withhold after 15
     - not run
     - 34,770
     - 86.9%
   * - after 12, and at once for a slice withheld in the last 64 cycles (kept)
     - 1 (half 37)
     - 36,548
     - 91.4%

Withholding after 10 cycles failed enabled seed 71, where slice 0 held four results whose
re-reads, one every second cycle, kept the request up for 12 cycles at the head. Under the
egress overload the slices with held results ask again and again, and each pause came 12 cycles
late. The slice that was withheld in the last 64 cycles is under such a load, and pausing its next
request at once gave back release 1.4's figure: 36,548, 36,544 and 36,218 results on seeds 0, 2
and 3, against 36,016 to 36,301 for release 1.4 over six seeds.

The generator's trial in which an operation that holds its tree's window full goes first kept
64 operations open more often, but sent runs to one slot that filled a queue in five windows
(15,999 beats each, 64 operations open), and it still fell to 12 operations in another run. It
was not kept. A queue pops one slot at one entry every two cycles (the interlock of the two-stage
lane), and only more entries absorb a longer run, which the slice's outline has no room for
(release 1.4's trial of a queue of ten: 16% more slice cells).

Layout
------

The first layout of the mends (a clean clone of commit 08684bc) missed setup at the routed top by
7.0 ps (flow extraction): the head answer register behind the tree-table read and the head check,
whose SRAM took its clock 97 ps after the register, and the upper record of ``rsp_data`` behind
the second read of a 22-entry record FIFO.

::

    u_dispatch.g_launch[1].answer_q[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1228.75 1235.72   -6.97 (VIOLATED)
    u_rsp_merge.rsp_data[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1215.96 1221.94   -5.98 (VIOLATED)

The answer register now holds the table entry and the beat's fields, and the kind is found
behind it on the way into the head-answer FIFO, and each record FIFO keeps its second pointer in
a register (commit 042ff42). The second layout, of that commit, missed by 8.7 ps on the merge's
path from its round-robin pointer into ``rsp_data`` and the response credits:

::

    u_rsp_merge.rsp_data[46]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1351.20 1359.93   -8.73 (VIOLATED)
    u_rsp_merge.reserved[4][3]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1306.45 1314.39   -7.95 (VIOLATED)

The round robin is now a mask of the sources at or after the pointer, with one-hot selects
(commit 5a50238), and the twelve bench runs print the same logs as before. The third layout met
timing (+17.1 ps at the top, flow extraction); the release run that followed is recorded in
Release 1.5.

Still open
----------

Half seed 37 stays short and is listed in ``signoff/pending``: the generator fell to 19
operations open with 18 in one slice, which is not the stated workload. No window of the final
RTL was short with 64 operations open. A run of contributions to one slot faster than one every
two cycles for longer than six entries absorb still fills a queue; the generator's trial above
shows that such traffic exists within the stated workload's definition.
