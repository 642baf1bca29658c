==========================
Dushanbe-INR design review
==========================

The plan was reviewed against the requirements before design work began, and again after the
first fixes. Each finding is a failing case worked through the plan step by step. Every finding
below is fixed in the Dushanbe-INR design plan, and each names the test or run that must show
the fix. Bench runs and their cases are those of the top-level testbench, and the Murphi models
are those of the plan's section Model checking.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With the completed mark kept as the highest finished sequence, (5,40) is NACKed busy while
       (5,41) completes, the mark becomes 41, and every retry of 40 is answered LATE, so 40 never
       gives a result. Results that reach the head out of order also move the mark back.
     - The mark is a watermark with an 8-bit window of later completions, and a sequence more
       than 8 past it is NACKed busy. The head answers LATE itself.
     - * Murphi slot-protocol model with out-of-order results
       * bench run idempotency, case busy_overtaken
       * bench run idempotency, case results_one_cycle_apart (pairs 0 and 3)
   * - R2
     - serious
     - An epoch change while an old-epoch result is held by ``m_axis_tready`` low lets that
       result write the old mark over the new one, and new-epoch sequences are answered LATE. An
       entry written as two APB halves is seen half written. The sweep's zero mark makes
       sequence 0 late.
     - Updates of another epoch are dropped. Entries are staged and committed in one write that
       also loads mark and window. The sweep leaves every tree disabled, and software enables a
       tree with its mark at the first sequence minus one.
     - * bench run apb, case epoch_change_held_result
       * bench run apb, case lookup_between_halves
       * bench run apb, case enable_first_sequence
       * Murphi slot-protocol model, epoch change
   * - R3
     - serious
     - After a core reset alone, an APB write in the first ``pclk`` cycle after the core leaves
       reset completes without error during the 128-cycle sweep and is then erased.
     - Core ready rises only when the sweep ends, and until then every access completes with
       ``pslverr``. The minimum reset lengths and the reset tests include the sweep.
     - * bench run resets, case apb_every_sweep_cycle
       * bench run resets, case apb_first_cycle_ready
   * - R4
     - serious
     - Idle cycles requested for the scanner and for result re-reads make the head withhold
       dispatch, and a waiting beat stalls its port. A full sweep every 4,096 cycles alone gives
       about 1.94 contributions a cycle.
     - Scans and re-reads use the slice's own empty cycles, results wait in a two-entry output
       FIFO, and a slice asks the head only after 1,024 cycles without an empty cycle. The queue
       is six deep.
     - * bench run workload (rate at least 2.00)
       * bench run review, case hot_slice
   * - R5
     - serious
     - A five-bit sequence tag in the response record aliases, so a late retry of (7,99) is
       reported as LATE for the outstanding (7,131).
     - Records are 32 bits with the whole sequence, two a beat. The merge backlog is bounded by
       twice the spread of response latencies.
     - * bench run workload (every record matched on port, tree, child and sequence)
       * bench run idempotency, case sequence_alias
   * - R6
     - serious
     - A slot release launched on bus 0 in the cycle of a retry on bus 1 that read the old mark
       is queued first, so the retry finds a free slot and allocates a phantom operation.
     - The release is dated at the mark write, goes through the oldest-first dispatch and is
       queued behind both buses' contributions of its cycle.
     - * Murphi pipeline model
       * bench run idempotency, case retry_at_mark_write
   * - R7
     - serious
     - A result that cannot leave at once and is re-read from the accumulator has no parent,
       operation or type, since the table word holds none of them.
     - The output FIFO entries carry them, and a done slot's word holds them in place of the
       arrival bitmap.
     - bench run backpressure, case held_result_tuser
   * - R8
     - serious
     - With results merged only at the stations, the channel over pair 2 carries four result
       buses, about 2,100 wires, which needs a 103 um channel and breaks the 2.2:1 outline.
     - One result bus runs through every segment, each pair inserting into an empty slot
       through gates alone. The channel carries 1,325 wires in 60 um.
     - * first placement and global route of ``inr_top`` (channel track use)
       * bus plan
   * - R9
     - serious
     - A single-cycle FP32 accumulate loop needs about 27 gate levels against about 22 at SS,
       missing by 180 to 280 ps. The fallback's interlock would break the exact queue shadow.
     - Two-stage lanes with a one-cycle interlock on back-to-back contributions to one slot,
       predicted by the head's shadow. The result path is 15 cycles against 17.
     - * placed slack of ``inr_slice`` at SS
       * bench run rate, case one_slot_both_ports
   * - R10
     - serious
     - Each bump modelled as one point source at a 50 um pitch gives about 2.2% static drop at
       the top against its 2% share.
     - Each bump is a 16 um pad over wide M9 straps, and the points under the pad are the
       sources.
     - static IR drop of ``inr_top`` with the activity of the workload run
   * - R11
     - minor
     - An M7 supply strap wider than 0.032 um covers a reserved track, and V6 cuts on
       neighbouring free tracks break the cut spacing.
     - M8 joins M6 through single-cut 0.032 um M7 stubs on one free track of each group of
       three, at least 140 a rail over each slice.
     - * reserved M7 track check on the routed top
       * static IR drop of ``inr_top``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 10 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - S1
     - serious
     - Only trees 0 to 127 are active. Both ports look up every cycle, so the SRAM of that half
       never has an idle read cycle, no mark update can read its entry, no slot is released and
       the engine stops.
     - Mark updates read a flop copy of epoch, mark and window of every tree, so they need only
       the write port.
     - fixed
     - * bench run review, case shared_half
       * Murphi slot-protocol model
   * - S2
     - serious
     - An update of tree 5 has read mark 40 when an epoch change commits mark 100. The update
       then writes mark 41 and the old epoch over the commit, and the new epoch's sequences are
       answered LATE.
     - An update is atomic for its tree, and a commit to that tree waits until it has written.
     - fixed
     - * bench run apb, case commit_during_update
       * Murphi slot-protocol model
   * - S3
     - serious
     - A result of the old epoch reaches the head after an epoch change. Its update is dropped
       and its release with it, so the slot stays done and every later key that hashes to it is
       NACKed busy.
     - A dropped update still issues the release, dated at the drop.
     - fixed
     - * bench run apb, case old_epoch_result_release
       * Murphi slot-protocol model
   * - S4
     - serious
     - With ``rsp_ready`` low the response FIFOs fill with the records of launched
       contributions, and the scanner's ABORT records then find no room.
     - The head grants aborts on ``ctl_abort_grant``, one grant for each response-FIFO entry
       that it has reserved.
     - fixed
     - * bench run backpressure, case aborts_with_rsp_ready_low
       * Murphi slot-protocol model
   * - S5
     - serious
     - After an epoch change that reuses sequences near the old mark, a record of the old epoch
       and a record of the new one for the same sequence cannot be told apart, since records
       carry no epoch.
     - A commit that changes a valid entry's epoch must set a mark at least 8 past the old mark,
       or it completes with ``pslverr`` and writes nothing.
     - fixed
     - * bench run apb, case epoch_mark_rule
       * Murphi slot-protocol model
