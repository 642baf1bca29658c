==========================
Dushanbe-INR design review
==========================

The plan was reviewed against the requirements before design work began, and again after the
first fixes. Each finding is a failing case worked through the plan step by step. Every finding
below is fixed in the Dushanbe-INR design plan, and each names the test or run that must show
the fix. Bench runs are the runs of the top-level testbench, named as the testbench names them,
and each case is named by what it does. The Murphi models and their runs are those of the plan's
section Model checking, and P1 to P6 and Q1 to Q15 are the cases of the document Model-checking
counterexamples. The assertions named are those of the RTL.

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
     - * Murphi slot-protocol model, runs ``slot_protocol`` and ``slot_protocol_collide``
         (results out of order)
       * bench run idempotency, case of a busy-NACKed operation overtaken by a later sequence
       * bench run idempotency, case of results from pairs 0 and 3 one cycle apart, both orders
         (P1)
       * bench run idempotency, case of the window edge (eight past the mark taken, nine busy)
   * - R2
     - serious
     - An epoch change while an old-epoch result is held by ``m_axis_tready`` low lets that
       result write the old mark over the new one, and new-epoch sequences are answered LATE. An
       entry written as two APB halves is seen half written. The sweep's zero mark makes
       sequence 0 late.
     - Updates of another epoch are dropped. Entries are staged and committed in one write that
       also loads mark and window. The sweep leaves every tree disabled, and software enables a
       tree with its mark at the first sequence minus one.
     - * bench run idempotency, case of reconfiguration with results held at egress and
         lookups between the halves
       * bench run apb, case of staged halves that change nothing until the commit, where a
         tree enabled with its mark at the first sequence minus one answers that sequence ACK
       * Murphi slot-protocol model, run ``slot_protocol`` (epoch change) and run
         ``slot_protocol_drop_without_release`` (P3)
   * - R3
     - serious
     - After a core reset alone, an APB write in the first ``pclk`` cycle after the core leaves
       reset completes without error during the 128-cycle sweep and is then erased.
     - Core ready rises only when the sweep ends, and until then every access completes with
       ``pslverr``. The minimum reset lengths and the reset tests include the sweep.
     - * bench run resets, case of a core reset alone in mid-traffic at the minimum length,
         with an APB access in every ``pclk`` cycle from the end of the reset until one is
         served, the first served write read back
       * bench run resets, case of both resets together from a busy state
   * - R4
     - serious
     - Idle cycles requested for the scanner and for result re-reads make the head withhold
       dispatch, and a waiting beat stalls its port. A full sweep every 4,096 cycles alone gives
       about 1.94 contributions a cycle.
     - Scans and re-reads use the slice's own empty cycles, results wait in a two-entry output
       FIFO, and a slice asks the head only after 1,024 cycles without an empty cycle. The queue
       is six deep.
     - * bench run workload (rate at least 2.00)
       * bench run abort, case of a hot slice whose queue stays full, where the idle request
         must fire and the scanner must still abort
   * - R5
     - serious
     - A five-bit sequence tag in the response record aliases, so a late retry of (7,99) is
       reported as LATE for the outstanding (7,131).
     - Records are 32 bits with the whole sequence, two a beat. The merge backlog is bounded by
       twice the spread of response latencies.
     - * bench run workload (every record matched on port, tree, child and sequence)
       * bench run idempotency, case of a late retry of a sequence while the one 32 later,
         equal in its low five bits, is open
   * - R6
     - serious
     - A slot release launched on bus 0 in the cycle of a retry on bus 1 that read the old mark
       is queued first, so the retry finds a free slot and allocates a phantom operation.
     - The release is dated at the mark write, goes through the oldest-first dispatch and is
       queued behind both buses' contributions of its cycle.
     - * Murphi pipeline model, runs ``pipeline_release_first`` (Q7) and
         ``pipeline_release_before_write`` (Q8)
       * bench run idempotency, case of a retry on port 1 in each cycle around the mark write,
         and the case of the slot then taken by another key
   * - R7
     - serious
     - A result that cannot leave at once and is re-read from the accumulator has no parent,
       operation or type, since the table word holds none of them.
     - The output FIFO entries carry them, and a done slot's word holds them in place of the
       arrival bitmap.
     - * bench run idempotency, case of held results re-read under egress back-pressure,
         every TUSER checked
       * bench run backpressure (random back-pressure on both outputs)
       * Murphi pipeline model, run ``pipeline_slots`` (held re-read)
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
       * bench run rate, both cases (distinct slots at 1.00, one slot on both ports at 0.50)
       * bench run idempotency, case of one slot fed on both ports in every cycle, each type,
         and the case of one slot with gaps of zero to four cycles (Q1 to Q6)
       * Murphi pipeline model, runs ``pipeline`` and ``pipeline_slots``, and the removal of the
         interlock, of the shadow's interlock and of each bypass
   * - R10
     - serious
     - Each bump modelled as one point source at a 50 um pitch gives about 2.2% static drop at
       the top against its 2% share.
     - Each bump is a 16 um pad over wide M9 straps, and the points under the pad are the
       sources.
     - static IR drop of ``inr_top`` with the activity of the bench run workload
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
     - Mark updates read a copy of epoch, mark and window of every tree, so they need only the
       tree tables' write port. The copy was first built in flops; it now keeps only the valid
       bits in flops and the rest in an SRAM of its own, read as the flops were, because the
       flop copy overflowed the top's global routing.
     - fixed
     - * bench run review, case of mark updates with every active tree in 0 to 127 under full
         load, with table reads
       * Murphi slot-protocol model, run ``slot_protocol_no_flop_copy`` (P1)
   * - S2
     - serious
     - An update of tree 5 has read mark 40 when an epoch change commits mark 100. The update
       then writes mark 41 and the old epoch over the commit, and the new epoch's sequences are
       answered LATE.
     - An update is atomic for its tree, and a commit to that tree waits until it has written.
     - fixed
     - * bench run review, case of a mark update in flight against an epoch-change commit of
         its tree (P2)
       * Murphi slot-protocol model, run ``slot_protocol_commit_during_update``
   * - S3
     - serious
     - A result of the old epoch reaches the head after an epoch change. Its update is dropped
       and its release with it, so the slot stays done and every later key that hashes to it is
       NACKed busy.
     - A dropped update still issues the release, dated at the drop.
     - fixed
     - * bench run review, case of a mark update in flight against an epoch-change commit,
         where the new epoch's operation on the same slot must be answered ACK (P3)
       * bench run idempotency, case of reconfiguration with results held at egress
       * Murphi slot-protocol model, run ``slot_protocol_drop_without_release``
   * - S4
     - serious
     - With ``rsp_ready`` low the response FIFOs fill with the records of launched
       contributions, and the scanner's ABORT records then find no room.
     - The head grants aborts on ``ctl_abort_grant``, one grant for each response-FIFO entry
       that it has reserved.
     - fixed
     - * bench run review, case of aborts while ``rsp_ready`` is held low longer than the
         timeout (P4)
       * bench run backpressure
       * Murphi slot-protocol model, run ``slot_protocol_abort_without_grant``
   * - S5
     - serious
     - After an epoch change that reuses sequences near the old mark, a record of the old epoch
       and a record of the new one for the same sequence cannot be told apart, since records
       carry no epoch.
     - A commit that changes a valid entry's epoch must set a mark at least 8 past the old mark,
       or it completes with ``pslverr`` and writes nothing.
     - fixed
     - * bench run review, case of an epoch change that must move the mark at least eight on
         (P5)
       * Murphi slot-protocol model, run ``slot_protocol_epoch_reuses_sequences``

Review of the slot and table repairs
====================================

The plan's sections on empty cycles, responses, held results, aborts, the completed mark, releases
and tree configuration were changed to mend five defects seen at the ports (a same-epoch commit
that moved a mark back, no abort at a timeout of 65,535, no abort on a slice fed one beat a
cycle, a held result that never left, and a sustained rate below two). The changed sections were
reviewed in the same way before the layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 10 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - V1
     - serious
     - The epoch-change mark check covered only valid entries. A tree disabled with valid 0 could
       change its epoch with an old mark, or be committed valid 0 with a new epoch and a good
       mark and then enabled with an old one, so a new-epoch key met an old-epoch slot and was
       answered LATE.
     - A tree is live from its first enabling commit until a core reset, and the check applies
       to every live tree, valid or not.
     - fixed
     - * bench run repairs, case of a disabled live tree whose epoch change with a mark three on
         is refused
       * bench run idempotency, case of an active slot of the old epoch that answers the new
         epoch busy (its new mark is a page on)
   * - V2
     - moderate
     - Two scans at R could count on one grant. With two slots aborted just before it, a due
       slot found no grant and was passed over for a whole pass, again on every pass.
     - A scan is issued only with a grant that the scan at R cannot take.
     - fixed
     - * bench run repairs, case of a busy slice with no empty cycle (seeds 1 to 12)
   * - V3
     - moderate
     - The idle request dropped after eight empty cycles, of which re-reads and scans without a
       grant could take several, so a round gave the scanner fewer than eight visits.
     - The period counts scans issued, and a request raised for the scanner drops after eight
       empty cycles and eight scans.
     - fixed
     - * bench run repairs, cases of a busy slice with one bubble in nine cycles and with none
   * - V4
     - moderate
     - The abort bounds ignored the grant rate: several slots of one slice due together are
       aborted two per grant round trip.
     - The bounds are stated for a slot that is the only one of its slice due, with about 5
       cycles for each other slot due in the same pass.
     - specified
     - * no bench case holds several slots of one slice due in one pass to the tighter bound
   * - V5
     - moderate
     - As written, a beat could go while its port's head-answer FIFO held three records and the
       previous answer was still on its way, so a record could be lost with ``rsp_ready`` low.
     - The plan's dispatch condition states the RTL's rule: room beside the answer of the
       previous cycle.
     - text fixed
     - * bench run backpressure
   * - V6
     - minor
     - A result held while the output FIFO held two waits for those two as well as for 127
       re-reads, 129 results in all.
     - The plan and the interfaces state 129.
     - text fixed
     - * bench run repairs, held-result case (at most 143 results ahead, a looser check)
   * - V7
     - minor
     - The empty cycle for a re-read comes 32 cycles after room plus the drain of the queue, not
       within 32 cycles.
     - The plan states the drain, up to 11 cycles.
     - text fixed
     - * bench run repairs, held-result case
   * - V8
     - minor
     - A pause of at least 14 cycles holds only for pairs 2 and 3; pair 0 pauses for 10.
     - The plan states the figure by pair, counted at the slice between two of its decisions.
     - text fixed
     - * bench run repairs, case of the pauses of every slice for its held results
       * bench runs abort and contention (14 cycles at the ports)
   * - V9
     - minor
     - A result held while its slice's FIFO still had room can raise the request after
       ``m_axis_tready`` falls.
     - The interfaces say that held results stall no port once the result FIFOs are full.
     - text fixed
     - * bench run repairs, held-result case

The review also found three places where the documents disagreed (the response FIFO size in the
plan's section Size, the copy named a flop copy, and the grant rule of the slice ports), now
stated alike.

Review of the pop rule and held results
=======================================

The plan's sections Throughput, Dispatch, Empty cycles and Held results were changed so that a
slice pops around an interlocked slot, the head's shadow counts its queue after the pop of the
cycle, completions pass held results one between two re-reads, and a held result asks for empty
cycles after four cycles of room. The changed sections were reviewed in the same way before the
layout run of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 10 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - W1
     - serious
     - The plan let the scanner's request drop only after eight scans. Disabled, or with a
       timeout of zero, while that request is up, the scanner issues no scan, the head withholds
       dispatch to the slice for good, and both ports stop.
     - The scanner's request drops at once when the scanner is disabled or its timeout is zero,
       as the RTL already did.
     - text fixed
     - * bench run repairs, case of the scanner disabled, and of TIMEOUT 0, while a busy slice's
         request for the scanner is up (fails on RTL whose request waits for the scans)
   * - W2
     - moderate
     - Each completion sends a release into the slice's queue, which takes a pop, so the slice
       rate figures (1,023 beats in 1,024 cycles on distinct slots) cannot hold while operations
       complete in the window.
     - The interfaces' slice-rate rows require that no operation completes before the window
       ends, as the rate run arranges (children 0 to 14 of sixteen in the window).
     - text fixed
     - * bench run rate
   * - W3
     - minor
     - The dispatch conditions named only older beats of the other port in the ingress register
       and its skid entry. Port 0's older beat held in stage 2 by a register read could then let
       port 1's younger beat to the same slot go first.
     - The condition names stage 2 too, and two beats to one slice go in one cycle only when
       port 0's is the older, as the RTL already did.
     - text fixed
     - * bench run repairs, case of two beats to one slot while register reads hold port 0's
         beat in stage 2 (fails on RTL without the stage-2 condition)
   * - W4
     - minor
     - "The slot popped last" read literally would keep a one-slot stream waiting after its first
       bubble.
     - The plan says the slot popped in the previous cycle, none after a cycle without a pop.
     - text fixed
     - * bench run rate, one-slot stream
   * - W5
     - minor
     - Two contributions to one slot in one cycle: port 1's is decided two or more cycles after
       port 0's, not one.
     - The interfaces say later, against the slot as port 0's left it.
     - text fixed
     - * bench run review
   * - W6
     - minor
     - The plan said held flags are updated at R, and gave the wait for a held result's empty
       cycle without the releases that the slice pops meanwhile.
     - Held flags are set at W and cleared when the re-read is issued; the wait counts a cycle
       for each release.
     - text fixed
     - * bench run repairs, held-result case
   * - W7
     - moderate
     - A held-result request restarted the scanner's period. Held-result requests coming just
       under 1,024 cycles apart would hold off the scanner's own request and leave it about five
       scans a round, a pass of over 22,000 cycles against the interfaces' 18,500 on a busy
       slice.
     - The period and its scans run on through a held-result request, and a period that ends
       during one turns it into a request for the scanner.
     - fixed
     - * bench run repairs, case of a busy slice whose held results raise a request every 1,000
         cycles while due slots wait (fails on the RTL before the fix, 6 scans per 1,024 cycles)
   * - W8
     - minor
     - The plan's figure of a full queue assumed a pop in every cycle, which the interlock
       breaks.
     - The figure is stated for distinct slots, and the plan says when a queue pops more slowly.
     - text fixed
     - * long run rate_windows

Review of gaps, release order and response entries
===================================================

The plan's sections Throughput, Dispatch, Empty cycles, Responses and Held results were changed so
that the head answers an idle request with gaps before it withholds dispatch, a release takes the
queue room that the contributions of its cycle leave, and a slice's response FIFO keeps twenty
entries for contributions. The changed sections were reviewed in the same way before the layout
run of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 10 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - X1
     - moderate
     - Read as "lowest slice first in every second cycle of each request", a slice whose request
       starts two cycles after a lower slice's loses every gap to it and is withheld at 12
       cycles.
     - The plan states that a slice that loses keeps its want into the next cycle, so two slices
       take alternate cycles, as the RTL already did.
     - text fixed
     - * long runs rate_windows (seeds 1 to 96 of three parts)
   * - X2
     - moderate
     - The pipeline model gave a waiting release priority and had no gap, so neither the new
       release order nor a gap's effect on the queue and its shadow was checked.
     - The model lets the environment place a gap in any cycle and lets a waiting release yield
       to the ports in any cycle; a run with a shadow that leaves the gap out must fail.
     - fixed
     - * Murphi pipeline model, every pipeline run, and ``pipeline_shadow_without_gap``
   * - X3
     - minor
     - The pop rule in Throughput named only the empty queue and the interlock, and did not say
       which slot counts as popped after a cycle without a pop.
     - The rule names the gap, and no slot counts as popped after a cycle without a pop.
     - text fixed
     - * slice bench, gaps with the queue shadow checked every cycle
   * - X4
     - minor
     - Gaps sent before the head sees a request drop still stop a pop each, up to three at the
       farthest pair, which the plan did not count.
     - The plan states the cost.
     - text fixed
     - * long runs rate_windows
   * - X5
     - minor
     - "Well clear" of the release FIFO's stop: releases claim ahead at three waiting and the
       stop comes at four.
     - The plan states the margin of one entry.
     - text fixed
     - * long run egress_overload
   * - X6
     - minor
     - A request raised while the result FIFO had room can still lead to a withhold after
       ``m_axis_tready`` falls, against the interfaces' "held results stall no port".
     - The interfaces except a request raised before.
     - text fixed
     - * bench run repairs, held-result case
   * - X7
     - minor
     - The Units table still gave response FIFOs of 18 records.
     - The table gives 22 (20 and 2).
     - text fixed
     - * none, a document figure

Model checking
==============

These findings of the Murphi models changed the design, added a rule to the specification, or
show that a rule of the design is needed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 10 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - M1
     - serious
     - With the held flag cleared when the re-read word returns, two empty queue cycles in a row
       issue two re-reads of one held slot, and its result is sent twice (Q9).
     - The held flag clears when the re-read is issued, and a re-read is issued only when the
       output FIFO has room for it.
     - fixed
     - * Murphi pipeline model, runs ``pipeline_slots``, ``pipeline_held_deep`` and
         ``pipeline_held_clear_at_return``
       * bench run idempotency, case of held results re-read under egress back-pressure
       * bench run abort, case of a hot slice with results held at egress
   * - M2
     - serious
     - With the scanner disabled or a zero timeout across an epoch change, an old-epoch
       contribution that was already queued allocates a slot that never completes, and every
       new-epoch operation that hashes to it is NACKed busy for ever (P6).
     - None in hardware, because only the scanner can free a slot of an abandoned epoch. The
       specification requires the scanner to be enabled with a nonzero timeout across an
       epoch change.
     - rule on software
     - * Murphi slot-protocol model, run ``slot_protocol_no_scanner``
       * bench run idempotency, case of an active slot of the old epoch that answers the new
         epoch busy, and the case of that slot aborted and used again
       * bench run abort, case of the scanner off, where nothing is aborted until it is enabled
   * - M3
     - minor
     - An ABORT voids every ACK of its operation. An engine that resent only the children
       without an ACK would leave the new allocation incomplete until the next abort.
     - The transport engine resends every child of an aborted operation. This rests on the
       records of one source keeping their order, which the specification now states as a rule
       that the engine may rely on.
     - rule on the transport engine
     - * Murphi slot-protocol model, run ``slot_protocol`` (the engine resends every child)
       * bench run abort, case of short timeouts, where partial operations are aborted and
         then completed
   * - M4
     - serious
     - With a re-read's room counted for re-reads alone, a completion that reaches W while the
       re-read is on its way takes the free FIFO entry, and the re-read then finds the FIFO full
       (Q10).
     - A completion enters the output FIFO only when the FIFO count plus the re-reads on their
       way is below two.
     - fixed
     - * Murphi pipeline model, runs ``pipeline_held`` and ``pipeline_held_deep`` (present
         rule) and ``pipeline_completion_passes_held`` (earlier rule)
       * bench run repairs, held-result case, and bench run egress_overload, with the
         assertion that a re-read never meets a full FIFO
   * - M5
     - minor
     - A completion one cycle after a hold saw the register of any held flag still low and
       entered the FIFO ahead of the held result (Q11). Under the present hold rule the same
       fault lets two completions pass between two re-reads.
     - Results also count as held in the cycle after a completion was held.
     - fixed
     - * Murphi pipeline model, runs ``pipeline_held`` and ``pipeline_held_four`` (present
         rule) and ``pipeline_held_without_recent`` (earlier rule)
       * no testbench case; covered by the model run only
   * - M6
     - serious
     - With a slice queue that pops around an interlocked head entry and a shadow that predicts
       the head entry alone, the shadow keeps an entry that the slice has popped, and its room
       check no longer matches the queue (Q12).
     - The shadow applies the slice's pop rule, the pop that passes an interlocked head entry
       included.
     - rule in the design
     - * Murphi pipeline model, runs ``pipeline_slots`` and ``pipeline_shadow_head_pop``
       * assertions that the shadow and the slice queue each pass over only entries of the
         slot popped last and never pop one slot twice in a row, and that the queue never
         overflows
       * bench run repairs, case of a busy slice with one bubble, in which a run of six entries
         of one slot fills the queue among the entries of other slots
   * - M7
     - serious
     - With a pop of any entry whose slot differs from the last pop, two contributions to one
       slot written in one cycle are decided out of acceptance order, which changes the order of
       their answers and of their FP32 adds (Q13).
     - The queue pops the oldest entry whose slot differs from the slot popped in the previous
       cycle.
     - rule in the design
     - * Murphi pipeline model, runs ``pipeline`` and ``pipeline_pop_youngest``
       * assertion that an entry of the slice queue passes over only entries of the slot popped
         in the previous cycle
       * bench run idempotency, case of one slot fed on both ports in every cycle, whose FP32
         sum is checked exactly against the sum in acceptance order
       * bench run repairs, case of a busy slice with one bubble, in which both ports send keys
         of one slot and every record is matched to the oldest unanswered contribution of its
         slot
   * - M8
     - serious
     - With a re-read's room that does not count the completion at W, a completion written in
       the cycle of the re-read's issue takes the entry, and the re-read reaches W with the FIFO
       full (Q14).
     - A re-read's room counts a completion at W, written or not.
     - rule in the design
     - * Murphi pipeline model, runs ``pipeline_held`` and ``pipeline_reread_ignores_write``
       * assertion that a re-read never meets a full FIFO, in bench run repairs, held-result
         case, and bench run egress_overload; neither counts whether a re-read is issued beside
         a completion at W
   * - M9
     - moderate
     - Without a limit on the completions that pass held results, a completion enters the FIFO
       in every cycle with room, and a held result can wait without bound (Q15).
     - While results are held, at most one completion enters the FIFO between two re-read
       issues.
     - rule in the design
     - * Murphi pipeline model, runs ``pipeline_held_four`` and ``pipeline_held_four_unlimited``
       * bench run repairs, case of a result held in a slice's lowest slot while completions
         stream in, which may leave at most five results ahead of it (fails when completions
         pass held results without limit)
       * long run egress_overload, held-result bound
   * - M10
     - moderate
     - A shadow that leaves out a gap's cycle pops an entry that the slice keeps, counts a free
       entry too many and can overfill the queue (Q16).
     - The head's shadow and the slice apply a gap to the same cycle, both from the bus word that
       carries it.
     - rule in the design
     - * Murphi pipeline model, run ``pipeline_shadow_without_gap``
       * slice bench, random traffic with gaps, the slice's pop against the bench's shadow in
         every cycle
       * RTL assertions on queue overflow and the shadow's bound, in every bench run
