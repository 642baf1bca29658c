Mutants at the top
==================

The sign-off command's mutant check first failed to run: every bench run failed on the RTL as
flattened for mutants, with every beat answered NACK_TREE. The simulator had left the bench's
continuous copies of its interface inputs out of its run-time schedule once the design was
flattened, so the ingress never saw the real TUSER. The bench now copies its inputs by a timed
process (commit 54d41a5).

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Change
   * - 54d41a5
     - 21
     - passed
     - first run
   * - 7977adc
     - 24
     - 15
     - directed cases: forced empty slot, register read under load, age clock past 4,096 units
   * - 1a57714
     - 26 (24 caught, 2 hung)
     - 16 (12 caught, 4 hung)
     - false loop in dispatch removed, so the prover set aside a mutant that shows only in scan
       mode
   * - 52ad01d
     - 27 (25 caught, 2 hung)
     - 16 (11 caught, 5 hung)
     - abort run checks the pauses of a busy slice's input

The survivors of commit 1a57714's run were the lane's leading-zero constant (the count is unused
when the difference is zero), the ingress order count (it never exceeds 2), the reset
synchronizer's first stage stuck at 1 (the core leaves reset one edge earlier, within the
specification), a release FIFO entry bit (no run has yet held two releases at once), and in the
control draw the idle-request drain count of slice 5, a forced empty slot and two queue entry
positions. The abort run's new case caught the drain count of slice 7 at commit 52ad01d. The
mutants.csv of each run lists its survivors.

Survivors of the whole runs
===========================

The last whole sign-off runs (the slice at commit 970ae7e, the top at commit cdbdd68) left three
survivors at the top and four in the slice. Each was applied by hand to a copy of the RTL outside
the repository, the testbench was built from the bench files that ``design.json`` lists, and the
run named below was repeated with ``+period_ns=0.833``. A mutant that the sign-off command placed
in one lane was kept to that lane in the copy, through a parameter that only the copy has. The
unmutated RTL passes all eleven runs with the new cases (32.4 s of simulation in all).

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 40

   * - Level
     - Survivor
     - Case
     - Run on the mutant copy
   * - top
     - ``inr_ingress.sv:59``, ``other_after[1]`` stuck at 1 in ``other_after > 3'd3`` of
       ``u_ingress1``
     - none, equivalent
     - not run (see below)
   * - top
     - ``inr_reset_sync.sv:11``, ``stage1`` of ``u_reset_sync`` stuck at 1
     - resets: ``tready`` from exactly ``clk`` edge 131 and the first beat at edge 132 after every
       core reset
     - ``test=resets``: BENCH FAIL, ``tready 11 from clk edge 130 after rst_n rose, expected
       both from edge 131``
   * - top
     - ``inr_res_merge.sv:537``, ``force_slot[1]`` stuck at 0
     - contention: pair 1's beat second among twenty trees of results from pairs 2 and 3
     - ``test=contention``: BENCH FAIL, ``result of pair 1 took 56 cycles while the pairs east of
       it sent 80`` (35 cycles unmutated, bound 40)
   * - slice
     - ``inr_clock_gate.sv:8``, ``scan_en`` stuck at 1 at pin SE of
       ``g_lane[3].u_lane.u_round_gate.u_cell``
     - none, equivalent at the RTL's ports
     - not caught by any run (see below)
   * - slice
     - ``inr_lane_float.sv:247``, ``leading[1]`` of ``g_lane[5].u_lane.u_lower`` inverted in the
       underflow compare
     - arith: a second pass of the cancellation rounds with the smaller exponent at 1 to 9
     - ``test=arith``: BENCH FAIL, BF16 sums of tree 124 that differ from the model in the lower
       half of lane 5 only
   * - slice
     - ``inr_optable.sv:304``, ``current.tree == lookup_tree`` stuck at 1
     - none, equivalent
     - not run (see below)
   * - slice
     - ``inr_optable.sv:209``, ``scan_pointer == pending_slot[k]`` inverted
     - abort: a due slot beside a stream of one contribution every second cycle into its slice
     - ``test=abort``: BENCH FAIL, ``no ABORT for tree 80 seq 9203, 441 cycles after its last
       ACK, timeout 16 cycles``

The reset case needed the exact figures, which the interfaces document now gives in the table
First transfers after a reset: ``tready`` from ``clk`` edge 131, the first ``pclk`` edge at which
an APB transfer is served after a core reset, and edge 5 and 6 of ``pclk`` after an APB reset. The
testbench keeps every release 5 ps clear of a rising edge of its clock, so that edge 1 is known.
With the mutant the head leaves reset after edge 1, and every port opens one edge early.

The forced empty slot of pair 1 was never needed before: pair 1's beat came halfway through the
east traffic, and its result met a natural gap in the result bus after 30 cycles, with or without
the forced slot. Its beat now comes second, so that the east pairs fill the bus for about 50
cycles after it, and only the forced slot lets it out within the bound.

The scan bypass that the mutant inverts serves only scans. With the slice popping in every second
cycle, each scan follows a pop of another slot, and the inverted match then takes that slot's new
word, with its fresh age, for the scanned slot. The due slot never looks due while the stream
runs. The interfaces document gives the bound for this load, 16 (T + 1) + 400 cycles.

Equivalent survivors
--------------------

``other_after > 3'd3`` depends on bit 2 alone. With bit 2 clear the value is at most 3 whatever
bit 1 holds, and with bit 2 set it is at least 4. Forcing bit 1 changes no result of the compare,
so the mutant is equivalent at every port.

The tree compare in ``key_match`` is implied by the sequence compare. A contribution reads the
slot ``slot_hash(tree, seq)``, whose low three bits select the slice and the rest the slot, and
an active or done slot's word holds the key that allocated it, so it hashes to the same index.
``slot_hash`` is ``seq[9:0] ^ {tree[1:0], tree} ^ {4'b0000, seq[15:10]}``, and for one sequence
the low eight bits of the index differ for every tree. Two keys of one sequence therefore never
share a slot, and a word whose sequence matches also matches in tree. The mutant is equivalent at
every port, and the prover cannot show it because the argument rests on what the SRAM holds.

The round-stage clock gate of a lane is enabled by ``valid_aligned``, which is ``valid`` one cycle
late, and ``valid`` enables the alignment stage's gate. Every load of the alignment registers is
therefore followed by a load of ``result``, and in every reachable state ``result`` already holds
the value that it would load from the held alignment registers. With the test enable stuck at 1
the register loads every cycle, but it loads that same value, in ``func`` and, since every gate is
then open anyway, with ``scan_en`` high. The RTL has no scan chain (``scan_out`` is tied low), so
the difference shows only at a capture cycle of the inserted netlist after a shifted-in state in
which ``result`` and the alignment registers disagree. The sign-off command mutates the RTL, where
no run can see it. The same mutant in a top-level lane was set aside by the command's own analysis
in the top run.

Slice mutants with the new cases
--------------------------------

The sign-off command's bench and mutant checks of the slice were run on commit 29e29a2
(``signoff run signoff/inr_slice.toml --only bench,mutants -j 3``, 175 s and 427 s). The draw is
the same as in the whole run, and the two survivors left are the equivalent ones above.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - whole run, commit 970ae7e
     - 28
     - 18
     - 7, 14, 94, 104
   * - bench and mutants, commit 29e29a2
     - 29
     - 19
     - 7 (clock gate test enable), 94 (tree compare)

The top's mutant check was not run again, since it takes about an hour on ten threads. Its bench
check passes on commit 5027043 (``--only design,bench``, 15 of 15 items). By the runs on the
mutant copies, its reset synchronizer and forced-slot survivors should be caught, and the
ingress compare will survive as the equivalent that it is.

Mutants of the repaired slot logic
==================================

The repaired RTL (commit 0d9c996) added the periods and scan counts of the idle request, its
drain to eight empty cycles and its request for held results. The mutant checks of both levels
(``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4``) passed their bars, but
left five new survivors in that logic. Each was applied by hand to a copy of the RTL outside the
repository, a case was written that fails on it and passes on the RTL, and the check was run
again.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Level
     - Survivor
     - Case
     - On the mutant copy
   * - top
     - 4 and 107: the drain count of the idle request starts at 4 or counts in twos, so a request
       for held results drops after four empty cycles
     - repairs run, the pauses of every slice for its held results, counted between two of its
       decisions (commit 99b36f1)
     - ``slice 7 paused for 12 cycles for its held results, below 14`` (and slice 3)
   * - slice
     - 1 and 95: a request starts as if its scans were done, or drops after four scans
     - abort run, the scanner's pace on a slice whose 128 slots are all due, fed every cycle
       (commit e6cbfbb)
     - ``slice 3: slot 16 not aborted 3382 cycles after slot 0, 16 slots back, bound 3264``
   * - slice
     - 22: the period's scan count runs ahead, so a period with four scans raises no request
     - the same case with an interlock bubble every 255 cycles, moved by one cycle after every
       second pause
     - ``slice 3: slot 56 aborted 3341 cycles after slot 40, 16 slots back, bound 3264``

With the cases, the top's check caught 29 of 30 in all modules, where the survivor is 6, the
ingress order compare shown equivalent above (one mutant of the draw was replaced as proved
equivalent and one as set aside), and 20 of 20 in control logic; the slice's caught 28 of 30 and one
hung in all modules, and 19 of 20 in control logic with one proved equivalent. The slice's
survivors left are 7 (clock gate test enable) and 94 (tree compare), the equivalent ones above;
its check on commit d4184d2, whose bench also runs the repairs run, gave the same two, and the
top's check on that commit left survivor 6 alone.

Mutants of release 1.4
======================

Release 1.4's whole runs (commit c6a8285) caught 29 of 30 in all modules and 19 of 20 in
control logic at the top, and 29 of 30 and 18 of 20 in the slice. Three of the five survivors
are the equivalent ones above: the top's 5 (the ingress order compare), and the slice's 7 (the
test enable of a lane's clock gate) and 92 (the tree compare of ``key_match``). For a fixed
sequence the slot hash gives every tree its own slot, so a word whose sequence matches also
matches in tree. The other two got a case in the repairs run, each seen to fail on a copy of the
RTL with the mutation made by hand.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Level
     - Survivor
     - Case
     - On the mutant copy
   * - slice
     - 99: ``direct_spent`` stuck at 0, so completions pass held results without limit
     - a result held in slot 0 of a slice after a reset, while both ports stream one-child
       operations into higher slots and ``m_axis_tready`` is high one cycle in three; at most
       five results of the slice may leave ahead of it (commit 54004e6)
     - ``the held result of slot 0 of slice 7 left after 19 other results of its slice, at most
       5`` (3 or 4 on the RTL, seeds default and 1 to 3)
   * - top
     - 103: ``third_differs`` stuck at 0, so a release written behind a beat of each bus is not
       picked in the cycle after a pop of their slot
     - a release that reaches a slice's queue beside a beat of each port to a slot whose run
       is in the queue, swept over 32 offsets (commit 11d41bd)
     - the queue's ``passed_over`` assertion: ``slice input queue held an item of another slot``

The clean-clone CI of commit 11d41bd ran the sign-off bench, coverage and mutant checks of both
levels. The slice's caught 99 there (29 of 30 and 19 of 20, the survivors 7 and 92 above). The
top's still left 103, since that mutant changes slice 1's queue alone and the case ran on one
slice drawn at random (slice 3 on the default seed). The case now runs on every slice (commit
after 11d41bd), and the top's bench and mutant checks on it (``signoff run signoff/inr_top.toml
--only lock,design,bench,mutants``) caught 29 of 30 and 20 of 20, the survivor being 5 above.

Mutants of release 1.5
======================

The sign-off bench, coverage and mutant checks of commit 02cf5c7 (clean-clone CI, and the same
commit's release run) caught 27 of 30 in all modules and 19 of 20 in control logic at the top,
with one more shown equivalent, and 28 of 30 and 19 of 20 in the slice. The mutants drawn differ
from release 1.4's, since the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Level
     - Survivor
     - Standing
   * - slice
     - 7: the test enable of a lane's clock gate stuck at 1
     - equivalent, shown before (Mutants of the repaired slot logic)
   * - slice
     - 92: the tree compare of ``key_match`` stuck at 1
     - equivalent, shown before
   * - slice
     - 29: ``bus0_valid`` stuck at 1 in the queue's third write position, for a release written
       behind a beat of bus 1 alone
     - equivalent: the release is already written at the second position, and the third lies
       at or beyond the queue's new count, where no pick or compare reads until a write fills it
   * - top
     - 4: the ingress order compare (``other_after > 3``)
     - equivalent, proved by the check itself (shown before as 5)
   * - top
     - 8: bit 3 of the response credit's sum inverted, which caps a slice at 15 reservations
     - caught by a new repairs case (commit 4cb52e4): with rsp_ready low a slice takes exactly
       twenty launches; the case counts 23 beats on the RTL and 18 on a copy with the mutation
       made by hand
   * - top
     - 2 and 108: a bit of a slice's ``drain`` count stuck at 1, so that its idle request
       counts four empty cycles instead of eight
     - open: the count decides only a held-result request whose results stay held without FIFO
       room, or a scanner request whose period already had scans, and no case observes the
       length of such a request at the ports

The top's line coverage misses line 700 of ``inr_optable.sv``, where a period that ends during a
held-result request turns it into a request for the scanner (design review, W7). A held-result
request now lasts about 8 to 14 cycles, and the repairs case that raises one every 1,000 cycles no
longer meets the end of a period; this is open as well.
