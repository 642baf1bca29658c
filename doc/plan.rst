========================
Dushanbe-INR design plan
========================

Dushanbe-INR is the flow-state tracker of one in-network reduction engine of a NIC. Two
256-bit AXI4-Stream ingress ports from the switch core carry contributions, each of which is one
child's share of one reduction operation of an aggregation tree. The block checks every
contribution against its tree table, hashes it to one of 1,024 outstanding-operation slots and
adds its data into that slot's accumulator. Every contribution and every abort is answered by a
response record to the transport engine, and the reduced vector of each completed operation
leaves on one 256-bit egress stream. Control is APB3 on its own clock.

The block is built in ASAP7 for 1.2 GHz as one top level, ``inr_top``, which holds the spine and
eight copies of one hardened partition, ``inr_slice``. Ports, field encodings, the register map
and the outcomes that the testbench checks are given in the Dushanbe-INR interfaces document.
The requirements are in the Dushanbe-INR requirements, which rule wherever this plan differs.

Data flow and units
===================

The spine is a head at the west end and a channel that runs east between two rows of four
slices. A contribution is registered at its ingress port, looked up in that port's copy of the
tree table while its slot is hashed, checked, and launched on the port's broadcast bus. Each bus
runs east through two stations, and every slice reads both buses into its input queue. The slice
that owns the slot takes the contribution from the queue, reads the slot's operation-table word
and accumulator, decides the answer and adds the data in two lane stages. Response records
return west through two stations to the head's response merge. A completed result waits in the
slice's output FIFO, is inserted into the passing result bus and reaches the head's egress FIFO.
There it updates the tree's completed mark, and the head then sends the release of the slot.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 50 20

   * - Unit
     - Level
     - Function and size
     - Cells (estimate)
   * - ``inr_ingress`` (two)
     - top
     - AXI4-Stream skid register of two beats, TUSER decode
     - 1,500 each
   * - ``inr_tree_table`` (two)
     - top
     - one port's copy of the tree table in two SRAMs, lookup, commit and mark writes, reset
       sweep
     - 1,500 each
   * - ``inr_dispatch``
     - top
     - slot hash, head checks and answers, eight exact queue shadows, release FIFO of eight,
       bus launch
     - 4,500
   * - ``inr_station_east`` (two)
     - top
     - register of both broadcast buses (2 x 346 bits), the slice controls and the core reset
     - 1,500 each
   * - ``inr_station_west`` (two)
     - top
     - register of the result bus (311 bits) and of the response and status wires of the pairs
       east of it
     - 1,500 each
   * - ``inr_rsp_merge``
     - top
     - ten response FIFOs of 16 records (one per slice, one per ingress port), two records a
       beat, abort grants
     - 5,000
   * - ``inr_res_merge``
     - top
     - egress FIFO of eight results, flop copy of epoch, mark and window of all 256 trees
       (8,192 flops), mark update, release request, result-bus stop
     - 4,500, and about 12,000 for the flop copy
   * - ``inr_apb``, ``inr_csr``
     - top
     - APB3 handshake on ``pclk``, four-phase crossing, registers and counters on ``clk``
     - 2,500
   * - ``inr_slice_queue``
     - slice
     - input queue of six entries, two writes and one release a cycle, one read
     - 4,000
   * - ``inr_optable``
     - slice
     - slot state (two flops a slot), held flags, key and epoch check, bypasses, interlock,
       scanner and age counter
     - 4,000
   * - ``inr_lane`` (``LANES``)
     - slice
     - one 32-bit lane of FP32, two BF16 or INT32 sum, min and max, two stages
     - 2,600 each
   * - ``inr_slice_out``
     - slice
     - response register, result FIFO of two entries, result-bus insertion
     - 2,000

Every kit cell sits behind a wrapper: ``inr_sram_1r1w`` for the kit's ``fakeregfile_128x64``,
``inr_clock_gate`` for ICGx (test enable on ``scan_en``), ``inr_sync`` for two-stage data
synchronizers and ``inr_reset_sync`` for reset synchronizers. The flop copy of the tree table was
added after the first plan (second review, case 1 of the Dushanbe-INR design review), so the
spine estimate of 30,000 cells in the requirements grows to about 45,000, which is below the
spine's ceiling of 60,000.

Memories
========

Every SRAM is a 128 x 64 1R1W. A read samples its address at a clock edge and its data is valid
about 220 ps later. A read during a write to one address returns the old word. Writes have a
bit mask.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 8 34 40

   * - Memory
     - Count
     - Organisation
     - Read and write ports
   * - tree table
     - 4
     - two per ingress port, trees 0 to 127 and 128 to 255, one 64-bit entry each
     - Read by the port's lookups, and by APB reads in cycles that the lookups leave idle.
       Written by APB commits, mark updates and the reset sweep, to both copies at once.
   * - operation table
     - 8
     - one per slice, one 64-bit word per slot with tree, sequence, epoch, arrival bitmap
       (parent, operation and type once the slot is done) and age stamp
     - Read by the popped contribution or release and by the scanner. Written from the
       decision register.
   * - accumulator
     - 32
     - four per slice, 64 bits of each slot's 256-bit vector per SRAM
     - Read by the popped contribution and by the re-read of a held result. Written by the
       lane's write stage.

That is 44 SRAMs. The word layouts are given in the interfaces document. Slot state (free,
active, done) and the held flag live in flops, so reset, release and abort need no table port.
The mark updates read the flop copy of epoch, mark and window, so they need no tree-table read
port. The pipeline bypasses every write that a later read of the same slot could miss, so no
SRAM sees a same-address hazard that matters.

Pipeline and latency
====================

Each stage is one register. The ingress register is loaded at the clock edge of the ingress
handshake, so stage *n* is loaded *n* - 1 edges later and its output is transferred at the
*n*-th edge when the consumer is ready. The figures are for the farthest pair (pairs 2 and 3)
without contention.

.. list-table:: Stages from the ingress handshake
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Contribution to response
     - Last contribution to result
   * - 1
     - ingress register
     - same
   * - 2
     - tree-table read, slot hash, queue-shadow check
     - same
   * - 3
     - head check, launch register
     - same
   * - 4
     - station E1
     - same
   * - 5
     - station E2
     - same
   * - 6
     - slice input queue (Q), the head entry addresses the SRAMs
     - same
   * - 7
     - operation-table and accumulator words (R), decision logic
     - same
   * - 8
     - decision register (D), record at the slice pins
     - same, lane stage 1 inputs
   * - 9
     - station W2
     - lane stage 1 register (A), alignment
   * - 10
     - station W1
     - lane stage 2 register (W), normalization and rounding, completion
   * - 11
     - head response FIFO and merge
     - slice result FIFO, inserted into the result bus through gates
   * - 12
     - ``rsp_*`` output register
     - station W2
   * - 13
     -
     - station W1
   * - 14
     -
     - head egress FIFO, mark update
   * - 15
     -
     - ``m_axis_*`` output register
   * - Budget
     - 14
     - 17

The farthest pair therefore answers in 12 cycles and delivers a result in 15, which leaves 2
cycles of each budget in the requirements unused. Pair 0 taps the launch register and pair 1
taps E1, and their returns pass only the west stations between them and the head, so nearer
pairs are faster. The head
answers its own checks (LATE and the three NACKs) from stage 3 through its per-port response
FIFO, well within the response budget.

The lanes add in two stages because a single-cycle FP32 add with its forwarding mux needs about
27 gate levels, and 833 ps at SS leaves room for about 22. A contribution whose slot is the slot
of the entry popped in the previous cycle waits one cycle in the queue (the interlock). It then
meets the sum in the W register, which is forwarded to the lane-1 input. Table words that the
SRAM has not yet returned are taken from the W stage and from a register of the cycle after
it. A slice therefore takes one contribution a cycle while consecutive ones name different
slots, and one every two cycles on a stream to one slot.

Throughput
==========

Each ingress port takes one beat a cycle. Each port has its own broadcast bus of 346 bits (256
data, header and table fields, eight per-slice valids and one slot release). A slice writes
both buses into its six-entry queue in one cycle and pops its head entry in every cycle except
an interlock bubble. The head knows every queued slot, so it predicts each pop, and its shadow
of each queue is exact without a credit return. A port stalls (``tready`` low) only while its
next contribution cannot be launched.

Under uniform hashing each slice receives 0.25 contributions a cycle. A queue holds more than one
entry only after a cycle in which both ports target its slice (1 in 64), and the stationary
probability that a queue holds six entries is about 4 x 10\ :sup:`-9` per slice and cycle, so a
stall is unlikely in a run of a million cycles. The scanner and the re-read of a held result use
only cycles in which the slice pops nothing, three in four at this load, so they take nothing from
the ingress. A slice that has popped something in every cycle for 1,024 cycles while its scanner is
enabled raises ``sts_idle_request``. The head then withholds dispatch to it until its queue has run
empty, and the slice drops the request after eight empty cycles.

Every accepted contribution yields exactly one record, and the response port carries two
records a beat, which matches two contributions a cycle. Records reach the merge at fixed
latencies that differ by source, so the merge backlog is bounded by twice the spread of those
latencies, about 14 records, provided that the merge sends two records in every beat in which
two are waiting. The head launches a contribution to a slice only with a reserved entry in that
slice's response FIFO, and keeps two more entries reserved for abort grants. A reservation lasts
from launch until the record leaves, about 10 cycles, and up to 7 cycles more of backlog under
full load. A slice fed alone at one a cycle therefore holds about 10 reservations, and a slice
under the uniform load about 4 on average, so 14 entries for contributions cover both with
margin. The head FIFOs are sized alike.

The egress carries one result a cycle. The sustained workload uses child sets of 3 to 16, so it
produces at most two thirds of a result a cycle. A completed result waits in the slice's
two-entry output FIFO, and a completion that finds the FIFO full stays in the accumulator with
the slot's held flag set, to be re-read in an empty cycle once the FIFO has room.

The result bus is one 311-bit bus in every channel segment. Pair 3 starts it empty, and each pair
puts its result into an empty slot of the passing bus through gates alone, north and south
slices taking turns. Stations W2 and W1 are its only registers before the head. The head keeps
every pair moving by stopping the pairs east of a pair whose ``sts_result_waiting`` has stayed
high for 16 cycles, for one cycle, which passes an empty slot to it. It stops all pairs when its
egress FIFO and release FIFO have room only for what the bus already holds.

Slot protocol
=============

Slots and decisions
-------------------

A slot is free, active or done. Its key is the tree and the sequence number of its operation,
and it also holds the epoch, the arrival bitmap of children and an age stamp. The head has
already checked tree, child and epoch against the table, so a slice sees only contributions of
the table's current epoch. Each contribution carries the child set, parent, operation and type
that its lookup read.

.. list-table:: Slice decisions
   :header-rows: 1
   :widths: 20 35 12 33

   * - Slot
     - Contribution
     - Answer
     - Effect
   * - free
     - any
     - ACK
     - Allocate with its key and epoch, arrival is its child bit, age is now, accumulator is
       its data canonicalized. Complete at once if the arrival equals the child set.
   * - active
     - same key and epoch, child bit clear
     - ACK
     - Add into the accumulator, set the child bit, age is now. Complete when the arrival
       equals the child set.
   * - active
     - same key and epoch, child bit set
     - DUP
     - none
   * - active
     - other key or other epoch
     - NACK_BUSY
     - none
   * - done
     - same key, any epoch
     - LATE
     - none
   * - done
     - other key
     - NACK_BUSY
     - none

On completion the result enters the output FIFO, the slot becomes done and the arrival field of
its table word is replaced by the parent, operation and type, so that a held result can be sent
later with its TUSER fields. Each add uses the operation and type carried by its own
contribution, and the result carries those of the completing contribution. Software must
therefore not change a tree's operation, type or child set without changing its epoch.

Head checks
-----------

The head applies these checks to each contribution at stage 3, in this order, to the entry that
its lookup read. The distance *d* is the sequence minus the mark, taken modulo 2\ :sup:`16` as a
signed 16-bit number.

.. list-table:: Head checks
   :header-rows: 1
   :widths: 8 62 30

   * - Order
     - Condition
     - Answer
   * - 1
     - entry not valid, operation or type 3, or the child bit not in the child set
     - NACK_TREE
   * - 2
     - epoch differs from the entry's
     - NACK_EPOCH
   * - 3
     - *d* from -32,768 to 0, or *d* from 1 to 8 with window bit *d* - 1 set
     - LATE
   * - 4
     - *d* from 9 to 32,767
     - NACK_BUSY
   * - 5
     - otherwise
     - launched to its slice

A sequence more than eight past the mark is NACKed as busy because the transport engine keeps at
most eight operations of one tree outstanding.

Completed mark and window
-------------------------

The completed mark of a tree is a watermark, so every sequence at or before it is complete. The
8-bit window above it records completions out of order, bit *i* meaning that sequence mark + 1 +
*i* is complete. A watermark cannot move backwards, and an operation that was NACKed and then
overtaken by a later sequence is still dispatched when retried, because its own window bit is
clear.

When a result is written into the egress FIFO, ``inr_res_merge`` updates its tree. It reads
epoch, mark and window from the flop copy, so an update never waits for an idle SRAM read port.
If the result's epoch differs from the entry's, the update is dropped. Otherwise, with *d* the
result's distance from the mark, the update sets window bit *d* - 1 and then, while window bit 0
is set, increments the mark and shifts the window down by one. A result with *d* at or below 0 or
above 8 changes nothing. The new epoch, mark and window are written in one cycle to the flop copy
and, with the write mask, to both SRAM copies of the tree. Each update is atomic for its tree,
and a lookup sees every update written in an earlier cycle.

Releases
--------

Every result that reaches the head, including one whose update is dropped, makes the head issue
the release of its slot. The release is dated at the cycle of the update's write or drop and
waits in the release FIFO. Dispatch is oldest first per slice, each contribution being dated by
its lookup cycle, so a release goes after every contribution that may have read the old mark. A
bus carries at most one release a cycle, on either bus. The slice writes a release into its
queue behind both buses' contributions of the same cycle, and pops it in order, subject to the
interlock like a contribution. A release frees a done slot and does nothing to a slot in any
other state. Every contribution that read the entry before the update therefore meets the done
slot and is answered LATE, and no retry can allocate a phantom operation.

Aborts
------

Each slice has a 16-bit age counter that advances once every 16 cycles. The scanner visits the
slots in turn, one in each cycle in which the slice pops nothing, and aborts an active slot when
(now - age) modulo 2\ :sup:`16` exceeds the timeout, the timeout is not zero and the scanner is
enabled. In an empty cycle the re-read of a held result goes first, if the output FIFO has room.
An abort frees the slot and sends an ABORT record. A slice aborts only while it holds an abort
grant from the head. A grant is a one-cycle pulse on ``ctl_abort_grant``, the slice keeps at most
two unused grants, and the head gives one only with a response-FIFO entry reserved for it, so
abort records never overflow a FIFO while ``rsp_ready`` is low. The scanner stays on a slot that
is due until it holds a grant. Completion takes priority over abort for one slot in one cycle.

A slot that has not changed for 2\ :sup:`20` cycles or more while the scanner was disabled may
look young again, because the age wraps. Slots of an abandoned epoch never complete, since the
head NACKs their contributions, so they are freed only by the scanner.

Tree configuration and epoch change
-----------------------------------

APB writes to a tree entry are staged in two registers and committed by one command, which
writes all 64 bits to both SRAM copies and to the flop copy in one cycle, so a lookup never sees
half an entry. A commit to a tree waits until an update of that tree that has started has
written. The reset sweep leaves every tree disabled. Software enables a tree with its mark at the
first sequence minus one and a clear window.

A commit to a valid entry that changes its epoch must set a mark at least 8 past the entry's
current mark in serial arithmetic ((new - old) modulo 2\ :sup:`16` from 8 to 32,767). Otherwise
the commit completes with ``pslverr`` and writes nothing. Every sequence that the old epoch can
still have outstanding is then at or before the new mark, so a record of the old epoch never
carries a sequence that the new epoch can use, and new-epoch contributions never share a key
with an old-epoch slot. Software stages a clear window with an epoch change.

Arithmetic
==========

Each lane handles 32 bits of the 256-bit vector. The first contribution of an operation passes
through the lane canonicalized, and every later one is combined with the accumulator.

.. list-table:: Lane rules
   :header-rows: 1
   :widths: 18 82

   * - Type
     - Rule
   * - FP32 inputs
     - A subnormal input is a zero of the same sign.
   * - FP32 sum
     - IEEE 754 addition rounded to nearest even. A result below the smallest normal is a zero
       with the sign of the exact result. Since both operands are multiples of 2\ :sup:`-149`,
       such a result is exact, so flushing before or after rounding gives the same value.
       Overflow gives an infinity of the result's sign. x + (-x) is +0 and (-0) + (-0) is -0.
   * - FP32 NaN
     - Any NaN input, or the sum of opposite infinities, gives the single quiet NaN
       0x7FC00000.
   * - FP32 min, max
     - A NaN in either operand gives 0x7FC00000. Otherwise the flushed operands are compared
       with -0 below +0, and the selected flushed operand is returned.
   * - FP32 first
     - The value canonicalized, a subnormal to a signed zero and any NaN to 0x7FC00000.
   * - BF16
     - Each 32-bit lane holds two independent BF16 elements, element 2k in bits [32k+15:32k]
       and element 2k+1 in bits [32k+31:32k+16]. Each follows the FP32 rules with an 8-bit
       exponent and a 7-bit fraction, rounded to BF16 at every add, with quiet NaN 0x7FC0.
   * - INT32 sum
     - Addition modulo 2\ :sup:`32`.
   * - INT32 min, max
     - Signed two's complement comparison. The first value passes unchanged.

An operation code of 3 or a type code of 3 marks the tree as disabled (NACK_TREE), so the lanes
never see one.

Slot hash
=========

The slot index is::

   idx = seq[9:0] ^ {tree[1:0], tree[7:0]} ^ {4'b0000, seq[15:10]}

The slice is idx[2:0] and the slot within the slice idx[9:3] (function ``slot_hash`` in
``inr_pkg``). Eight consecutive sequences of one tree fall in eight different slices unless they
cross a multiple of 1,024, so the operations that a tree can have outstanding normally use every
slice. Two keys that hash to one slot collide, and the later one is NACKed as busy while the
earlier one holds the slot.

Ordering
========

Contributions are accepted in cycle order, port 0's before port 1's within one cycle, and that
order is the order in which the contributions to one slot are decided and applied. The FP32 and
BF16 sums depend on it. The head launches the older of two contributions that wait for one slice
first. Results and responses of different operations may leave in any order. The records of one
source (one slice, or the head's answers for one port) leave in the order in which that source
made its decisions.

Clocks and crossings
====================

``clk`` is the core clock, 833 ps (1.2 GHz). ``pclk`` is the APB clock, 10 ns (100 MHz) and
asynchronous to ``clk``. ``inr_apb`` holds only the bus handshake on ``pclk``. Every register,
counter and table is on ``clk`` and is reached through a four-phase request and acknowledge.
``request`` and ``acknowledge`` each cross through a two-stage ``inr_sync``. Address, write flag
and write data are held by the ``pclk`` side while the request is up, and read data and error
are held by the ``clk`` side while the acknowledge is up, so these buses cross without
synchronizers under a maximum-delay constraint of one core clock. The core-ready flag is
registered on ``clk`` and crosses to ``pclk`` through a two-stage ``inr_sync``.

The pclk side raises a request only after it has seen the acknowledge of the previous transfer
low for two cycles. While its synchronized core-ready flag is low, it completes any transfer in
its first access cycle with ``pslverr`` and sends no request, and it completes a transfer whose
request is up with ``pslverr`` when the flag falls. The clk side serves a request only while core
ready is high. A table command that it has started is always finished, and if the request fell in
the meantime (a reset of ``pclk`` alone) it is not acknowledged.

A table command is served within 20 core cycles. A read of an entry takes one SRAM read in a
cycle that the port's lookups leave idle in the SRAM of its half, and after waiting 16 cycles
holds port 0's ingress for one cycle to make one. A commit takes the write port in a cycle
without a mark-update write, and after waiting 16 cycles holds the mark update for one cycle.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted
asynchronously and released through a two-stage ``inr_reset_sync`` in its own domain. Every
other flop has a synchronous reset, and only control state is reset. The core reset then follows
the broadcast bus east as a synchronous reset, registered in the launch stage (pair 0), in E1
(pair 1) and in E2 (pairs 2 and 3), and the west stations take it from the east station at their
place. The outputs that can complete a transfer (``s0_axis_tready``, ``s1_axis_tready``,
``m_axis_tvalid``, ``rsp_valid`` and ``pready``) are gated with their domain's synchronized
reset, so they fall as soon as the reset is asserted.

After the core reset ends, the head clears the tree tables in 128 cycles, one address of all
four SRAMs a cycle, which leaves every tree disabled with epoch, mark and window zero. No
ingress beat is taken until the sweep is done. The core-ready flag rises when the sweep ends,
and until the ``pclk`` side sees it high every APB access completes at once with ``pslverr``.

.. list-table:: Terms of the minimum reset lengths
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - ``rst_n``
     - ``presetn``
   * - Assertion through the reset synchronizer
     - immediate
     - immediate
   * - Distribution to the last flop to be reset
     - launch, E1, E2 registers and the slice's own edge, 4 ``clk`` edges
     - the request register, 1 ``pclk`` edge (10 ns)
   * - Handshake to clear in the other domain
     - ``pclk`` side sees core ready low (3 ``pclk`` cycles), closes the transfer and drops
       its request (1 ``pclk`` cycle), ``clk`` side sees the drop (3 ``clk`` cycles), 42.5 ns
       in all, covered by the sweep
     - ``clk`` side sees the request low (3 ``clk`` cycles), finishes a table command (20
       cycles) and drops its acknowledge (1 cycle), 20 ns
   * - Release through the reset synchronizer
     - 2 ``clk`` edges
     - 2 ``pclk`` edges
   * - Work after the release
     - distribution (3 edges) and the sweep (128 cycles), 108 ns with core ready low
     - refill of the core-ready and acknowledge synchronizers, 2 ``pclk`` edges
   * - Minimum assertion
     - 4 ``clk`` cycles, 3.3 ns, under one ``pclk`` cycle
     - 4 ``pclk`` cycles, 40 ns, 48 ``clk`` cycles

The core reset must last four ``clk`` cycles, so that every ``clk`` flop, the farthest slices
included, takes a reset edge while ``rst_n`` is still low. The crossing needs no more, because
core ready stays low for at least 130 cycles (108 ns) after the release, longer than the 42.5 ns
that the ``pclk`` side needs to see it low and drop an open request. The APB reset must last
four ``pclk`` cycles (40 ns), so that the ``clk`` side has dropped its acknowledge (30 ns at
most) before the ``pclk`` side's synchronizers sample it again. Both clocks must run during
either reset. The figures that the testbench checks at the ports after each reset are given in
the interfaces document.

A reset of ``rst_n`` alone returns the ``clk`` domain to its reset state. Every contribution,
record and result in flight is lost without an answer, every slot is free, every tree is
disabled, and the registers and counters return to their reset values. An APB transfer that is
open at that time completes with ``pslverr``, or with its own response if the acknowledge had
already been seen, and its effect is in any case erased. The ``pclk`` domain keeps its state.

A reset of ``presetn`` alone returns the ``pclk`` domain to its reset state and holds ``pready``
low. An open transfer is abandoned. If the ``clk`` side had started it, it is finished, so a write
may or may not have taken effect. Traffic on the streams and the response port is not affected.

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, ``clk`` and ``pclk`` both
run at 100 MHz and both resets are held high. The design is full scan except the flops of
``inr_sync`` and ``inr_reset_sync``, which are not scanned. Every clock gate takes ``scan_en`` as
its test enable. Chains stay in one clock domain and none is longer than 2,500 flops.

The top has 40 chains. 32 of them are the slices' own chains, four per slice, and pass through
the slice ports unchanged. Seven chains hold the spine's ``clk`` flops and one its ``pclk``
flops. Seven chains hold at most 17,500 flops, and the spine's ``clk`` flops are estimated at
about 20,000 with the flop copy and the response FIFOs, so the chain count is checked against
the first synthesis and raised in ``inr_pkg`` if needed. Until scan insertion, ``scan_out`` is
tied low.

Floorplan
=========

Slice size
----------

A slice of 34,000 cells at about 0.13 um\ :sup:`2` a cell holds 4,420 um\ :sup:`2` of cells,
which is 7,020 um\ :sup:`2` of rows at the starting utilization of 63%. Its five SRAMs are
8.36 x 33.6 um each, 415 um\ :sup:`2` with a 1.5 um halo, which brings the slice to about
9,100 um\ :sup:`2`. The slice is 108 um wide and 84 um high. North slices are placed R0 and south
slices MX, so that all pin edges face the channel and west stays west.

Each slice has 1,073 pins, all on its channel edge. Inputs take the west 70 um (722 pins) and
outputs the east 34 um (351 pins), at 0.096 um, every second M5 track, 103 um in all.

Channel and outline
-------------------

The channel's wire count peaks at its west end.

.. list-table:: Channel wires at the west end
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Direction
     - Wires
   * - two broadcast buses of 346 bits
     - east
     - 692
   * - timeout and scanner enable, shared
     - east
     - 17
   * - result-bus stop and abort grant, per slice
     - east
     - 16
   * - core reset
     - east
     - 1
   * - result bus
     - west
     - 311
   * - response record and valid, 33 per slice
     - west
     - 264
   * - status, 3 per slice
     - west
     - 24
   * - Total
     -
     - 1,325

The scan chains and ``scan_en`` reach each slice from the north edge through the plain channels
between slices, and the clock by its tree, so neither runs along the spine channel.
``ctl_res_free`` is made at each pair. The channel routes east-west on M4 (0.048 um pitch) and
M6 (0.064 um pitch), 36.5 tracks a micrometre together. A 60 um channel therefore has 2,187
tracks, and 1,325 wires use 61% of them. The standard cells in the channel (stations and
repeaters) take their supply from M1 rails through via stacks to the grid, so the channel needs
no M4 or M6 straps. The result bus is shared, so no segment carries more than the west end, and
no bus crosses a slice.

The outline follows from these sizes. Its height is two slices and the channel, 84 + 60 + 84 =
228 um. Its width is the head, four slices and three plain channels, 50 + 4 x 108 + 3 x 6 =
500 um. That is 2.19 to 1. The plain channels between slices are 6 um, within the 10 um limit.
Pair *p* sits at x = 50 + 114 *p* um. Stations E1 and W1 sit in the channel between pairs 0 and 1,
and E2 and W2 between pairs 1 and 2. Pair 0 taps the buses ahead of E1, pair 1 after E1 and
pairs 2 and 3 after E2.

Pins of the top
---------------

Ingress and egress are on the west edge, ``s0_axis`` to the north, then ``m_axis``, then
``s1_axis``, 964 pins on 228 um. The response port is on the south edge under the head
(x from 5 to 45 um), inside the western third. APB, clocks and resets are on the north edge over
the head, and the scan pins on the north edge over the plain channels.

Layers and the reserved M7 tracks
---------------------------------

Slices route on M1 to M6 and have their supply pins on M6. The top routes signals on M1 to M7,
and its grid is M8 and M9. The chip owns a third of the M7 tracks over the block for its
MAC-to-host buses. M7 track *n* lies at x = 0.016 + 0.064 *n* um from the die's origin, and every
track with *n* divisible by 3 belongs to the chip. No top-level shape on M7, supply included, may
come closer than 0.048 um to the centre of such a track. A minimum-width (0.032 um) wire on a
neighbouring track ends exactly 0.048 um from that centre, so the top's M7 signals use only
tracks with *n* modulo 3 equal to 1 or 2, at minimum width.

Power plan
----------

The top's grid is M8 horizontal and M9 vertical. It joins M8 to the slices' M6 supply pins
through single-cut M7 stubs of 0.032 um on one free track of each group of three, at least 140 a
rail over each slice, so no supply shape covers a reserved track. The static drop limit of 3% a
rail is shared as 1% inside a slice and 2% at the top. With each SRAM at 1.2 mW (an estimate),
the 44 SRAMs take 53 mW of about 150 mW. As an estimate, 140 stubs of two 8.2 ohm cuts make
0.12 ohm a rail. A slice draws at most 27 mA (150 mW shared by eight slices at 0.7 V), which
costs 3.2 mV, 0.45% of the 0.7 V supply, inside the top's share.

Supply enters from the chip's bumps, one of each rail in every 50 x 50 um tile counted from the
die's origin. Each bump is a 16 um pad over wide M9 straps, and the points where those straps
pass under each pad are the top's power sources. The chip's bump map is not yet known, so the
grid script places the VDD pad at (12.5, 25) um and the VSS pad at (37.5, 25) um within each
tile, which gives 50 pads of each rail with their centres inside the die. This assumption is to
be replaced by the chip's map.

Sizing parameter
================

The sizing parameter is ``LANES`` in ``inr_pkg``, the number of 32-bit add lanes per slice.
It is planned at 8, and the requirements accept 4 to 8. At 8 lanes a contribution's 256 bits pass
in one cycle. At 4 a slice would take one contribution every two cycles and the block would
shrink by about a third. Only 8 is built. The slice checks at elaboration that ``LANES`` is 8,
and the parameter is never overridden at instantiation.

Model checking
==============

.. note::

   To be completed. This section will hold what the Murphi models of the slot protocol and of
   the slice and head pipeline found, what their writer had to decide, and what each model
   leaves out. No results were available when this revision was written.
