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
     - AXI4-Stream main register with one skid entry and a registered ``tready``, TUSER
       decode
     - 1,500 each
   * - ``inr_tree_table`` (two)
     - top
     - one port's copy of the tree table in two SRAMs, lookup, commit and mark writes, reset
       sweep
     - 1,500 each
   * - ``inr_dispatch``
     - top
     - slot hash, head checks and answers, eight exact queue shadows, release FIFO of twelve,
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
     - eight slice response FIFOs of 22 records (20 for contributions, 2 for aborts) and two
       head-answer FIFOs of 4 (one per ingress port), two records a beat, abort grants
     - 5,000
   * - ``inr_res_merge``
     - top
     - egress FIFO of eight results, copy of valid, epoch, mark and window of all 256 trees
       (valid and live in 512 flops, the rest in one SRAM, two trees a word), three-stage mark
       update, release request, result-bus stop
     - 4,500, and about 1,000 for the copy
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
synchronizers and ``inr_reset_sync`` for reset synchronizers. The copy of the tree table's marks was
added after the first plan (second review, case 1 of the Dushanbe-INR design review). The
estimates above are those of the first plan. The section Size gives the built sizes and the
reasons where they differ.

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
     - Read by the port's lookups. Port 0's copy also serves APB reads, in cycles without a
       port-0 lookup. Written by APB commits, mark updates and the reset sweep, to both copies
       at once.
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

With the copy of the marks in the head (below) that is 45 SRAMs. The word layouts are given in
the interfaces document. Slot state (free, active, done) and the held flag live in flops, so
reset, release and abort need no table port. The mark updates read the copy of valid, epoch, mark
and window, so they need no tree-table read port. The copy keeps the valid bits in flops and
epoch, mark and window in one SRAM of its own, two trees a 64-bit word (epoch in bits 31 to 24,
mark in 23 to 8 and window in 7 to 0 of each half), written with the bit mask. Its read address
is registered as the flop copy's was, and the write of the same edge is laid over the read, since
the SRAM returns the old word, so the copy reads exactly as the flop copy did. In flops
(8,192 of them behind a 256-way mux) the copy spread along the spine channel and overflowed its
global routing.
The pipeline bypasses every write that a later read of the same slot could miss, so no SRAM sees a
same-address hazard that matters.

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
     - head egress FIFO, first stage of the mark update
   * - 15
     -
     - ``m_axis_*`` output register
   * - Budget
     - 14
     - 17

The farthest pair therefore answers in 12 cycles and delivers a result in 15, which leaves 2
cycles of each budget in the requirements unused. Pair 0 taps the launch register and pair 1
taps E1. Pair 0's records enter the head's response FIFOs without a register, and the returns of
pair 1 pass only W1, so nearer pairs are faster. The head answers its own checks (LATE and the
three NACKs) from a register after stage 3 through its per-port response FIFO, 5 cycles port to
port, well within the response budget.

The lanes add in two stages because a single-cycle FP32 add with its forwarding mux needs about
27 gate levels, and 833 ps at SS leaves room for about 22. Inside the slice the stages are named
as follows. Q pops the queue, and the popped slot addresses the operation table and all four
accumulator SRAMs. R receives the words and makes the single decision of the cycle. D is the
decision register, which drives the record, writes the operation table and feeds lane stage 1.
A is lane stage 1, and W is lane stage 2, which writes the accumulator and the result FIFO or
holds the result. Slot state, abort grants and the scanner are updated at the end of R, so the
next decision on a slot sees them without a bypass. A held flag is set at W and cleared when the
re-read is issued at Q (section Held results).

The distance between two pops of one slot, in cycles, decides where the second one's
accumulator word comes from.

.. list-table:: Accumulator bypasses
   :header-rows: 1
   :widths: 15 85

   * - Distance
     - Source of the accumulator word
   * - 1
     - none, because the queue never pops one slot in two consecutive cycles
   * - 2
     - the W register, at the lane-1 input
   * - 3
     - the W register, at R
   * - 4
     - the register after W, at R, because the read of that cycle meets the write and returns
       the old word
   * - 5 or more
     - the SRAM

At R the operation-table word is taken from the word that D writes in the same cycle, then from
the word that D wrote in the previous cycle, then from the SRAM. Under the slot interlock of the
queue (section Throughput) no contribution or release reads a slot one cycle after the previous
pop of it, so for them the first of these sources is never used. It is kept for the scanner,
which can read a slot in the first empty cycle after a pop of that slot and would otherwise see
the age stamp from before the contribution and abort a slot touched one cycle earlier. A slice
therefore takes one contribution a cycle while its queue holds an entry of another slot than the
one popped in the previous cycle, and one every two cycles on a stream to one slot.

Throughput
==========

Each ingress port takes one beat a cycle. Each port has its own broadcast bus of 346 bits (256
data, header and table fields, eight per-slice valids and one slot release). A slice writes
both buses' contributions and a release into its six-entry queue in one cycle, bus 0's first,
then bus 1's, then the release. In every cycle the slice pops the oldest entry whose slot differs
from the slot popped in the previous cycle, and it pops nothing only when the queue is empty,
every entry names that slot (the slot interlock), or the head sent it a gap for that cycle
(section Empty cycles). After a cycle without a pop no slot counts as popped in the previous
cycle. An entry passes only entries of the slot popped
just before it, so the entries of one slot, releases included, leave in the order in which they
were written, and the entries of other slots fill the cycles between the pops of a run to one
slot. The head knows every queued slot, so it predicts each pop, and its shadow of each queue is
exact without a credit return.

Under uniform hashing each slice receives 0.25 contributions a cycle. With distinct slots a queue
holds more than one entry only after a cycle in which both ports target its slice (1 in 64), and
with a pop in every cycle the stationary probability that a queue holds six entries is about 4 x 10\ :sup:`-9` per
slice and cycle. Apart from gaps, a queue pops more slowly only while every entry in it names one
slot, which then leaves at one entry every two cycles. The stated workload (interfaces, sustained rate)
chooses a slice and then one of its open operations, so a slice with few operations open can
receive a run to one slot. Its queue fills only while such a run arrives faster than one entry
every two cycles for longer than its six entries absorb, and a beat then waits in stage 2
(section Dispatch). The workload run counts the stalled port cycles.

Dispatch
--------

A beat in stage 2 that cannot go stays there and repeats its lookup in every cycle, so its
lookup cycle is the cycle in which it leaves. The beat goes, on its bus or as a head answer,
only when all of these hold:

* its table read was made in this cycle, and not taken by a register read
* its port's head-answer FIFO has room for it beside the answer of the previous cycle
* its slice is not withheld for an idle request (section Empty cycles)
* no older beat of the other port, in stage 2, the ingress register or its skid entry, targets
  the same slice, unless both go in this cycle as below
* the shadow of the slice's queue has room
* a response entry of the slice is free, or two when both ports go to that slice

A beat never goes ahead of an older beat of the other port to the same slice. Age is the order
of acceptance, port 0 first within a cycle. Both can go to one slice in one cycle when port 0's
is the older, because the slice writes bus 0's entry first; when port 1's is the older, port 0's
waits a cycle, so that two entries of one slot always reach the queue in their order. These conditions are
checked before the head checks, so a beat that the head will answer also waits. A port stalls
(``tready`` low) while its beats wait.

The shadow has room for a beat when its count after that cycle's pop, plus the entries already
claimed in that cycle, plus one, is at most six, because the slice can write the entry that it
pops in the same cycle. The shadow keeps the slots of its queue in order and the slot that it
popped in the previous cycle, if any, and applies the slice's pop rule to them, releases included,
so it pops the same entries in the same cycles as the slice. Whether the shadow pops depends only
on registers (its slots, the previous cycle's pop and the launch registers), so the pop adds
little to the room check.
The shadows, and the response credits of the next section, are written from the launch register
one cycle after the launch, so that the head check's result never fans out across the head in
the cycle of the SRAM read. The entries launched in the previous cycle are counted, and popped,
as already queued, so the shadow predicts the same pops as a shadow written at the launch.

Releases wait in the release FIFO of twelve entries and always go on bus 0, at most one a cycle.
A release takes the queue room that the contributions of its cycle leave. Once it has waited
seven cycles, or while three or more releases wait, it claims its room ahead of them, one entry
before the four waiting releases at which the release FIFO stops the result bus (section
Results). A queue that takes no entry for a while can therefore still stop the result bus for a
few cycles. The slice writes a release behind the contributions of its cycle either way.
An idle request does not hold releases back.

Empty cycles
------------

The scanner and the re-read of a held result use only cycles in which the slice pops nothing,
three in four at the uniform load, so they take nothing from the ingress. While its scanner is
enabled with a nonzero timeout, a slice counts its scans in periods of 1,024 cycles. A period that
ends with fewer than eight scans raises ``sts_idle_request`` for the scanner, and that request
drops once eight empty cycles have passed and eight scans have been issued, or at once when the
scanner is disabled or its timeout is zero. The next period starts when it drops. A held result
that has had room in the output FIFO for four cycles without a re-read also raises the request,
which then drops when no result is held or after eight empty cycles. A request for a held result
leaves the period and its count of scans running, and a period that ends during it turns it into
a request for the scanner. The empty cycles need not be consecutive.

The head answers a request with gaps. A gap rides on bus 1's release fields, which carry no
release, and names one slice (``release_valid`` set and ``release_slice``), one gap a cycle.
The slice pops nothing in the cycle after the gap reaches its queue, and the head's shadow of the
queue pops nothing in the same place, so the shadow stays exact. A slice wants a gap in the first
cycle in which the head sees its request and in every second cycle after it, until it is
withheld. The lowest slice that wants one gets the gap, and a slice that loses keeps its want
into the next cycle, so two slices that ask together take alternate cycles. A request for one
held result ends with the re-read in the first gap's empty cycle, about 8 cycles after the head
first sees it at the farthest pair, and each further held result takes two cycles more, since
re-reads are issued at most every second cycle. The gaps sent before the head sees the request
drop, up to three at the farthest pair, still cost the slice a pop each.

Once a request has lasted 12 cycles at the head, the head withholds dispatch to the slice until
the request drops, as a scanner request needs. It also withholds at once when the slice was
withheld within the last 64 cycles, because a slice that asks again so soon is under sustained
load and its held results would otherwise wait for gaps. A full queue of six must drain before
the empty cycles of a withheld slice come, and the withheld dispatch then resumes through the
pipeline. For the scanner's request a busy slice's input therefore pauses for at least 10 cycles
at pair 0, 12 at pair 1 and 14 at pairs 2 and 3 each time, counted at the slice between two of its
decisions. The pause also takes in the trip of the request to the head and back, the releases
that the slice pops meanwhile and the scans that wait for a grant, so a request in which slots
are aborted lasts longer (section Aborts). A pause for held results ends as soon as no result is
held, so it can be shorter.

Whatever the pattern of its empty cycles, the scanner of a busy slice therefore visits at least
eight slots in every period and its request, about 1,072 cycles, and reaches a due slot within 17
such rounds, about 18,200 cycles (interfaces, abort time). A slice at the uniform load has far
more than eight empty cycles a period and never asks, so the scanner costs the workload nothing.

Responses
---------

Every accepted contribution yields exactly one record, and the response port carries two
records a beat, which matches two contributions a cycle. The merge serves its ten sources (eight
slices and the two head-answer FIFOs) round robin and sends two records in every beat in which
two are waiting: one from each of the first two sources that have one, or two from one source
when no other has a record waiting, the older in [31:0]. A beat with one record while a second
waits would be capacity lost for good, because the records arrive at the rate that the port
carries. Records reach the merge at fixed latencies that differ by source, so the merge backlog is
bounded by twice the spread of those latencies, about 14 records.

The head launches a contribution to a slice only with a reserved entry in that slice's response
FIFO. The reserved count of a slice is its launched contributions still in flight plus their
records in its FIFO. A reservation lasts from launch until the record leaves, about 10 cycles for
the farthest pair, and up to 7 cycles more of backlog under full load. A slice fed alone at one a
cycle therefore holds about 10 reservations, and a slice under the uniform load about 4 on
average, with bursts of up to 16 launches in 24 cycles. The merge serves such a slice one record a
beat while other sources wait, so its records also queue behind the burst, and a slice's FIFO has
twenty entries for contributions. It has two more for abort records. The head gives a grant while the scanner is
enabled and the slice's unused grants and its abort records not yet sent number fewer than two,
so aborts never take an entry from the contributions and a busy slice holds a grant for its
scanner except for a round trip after each abort. A head answer is registered at stage 3 and
written into its port's FIFO one cycle later, and can leave in the next beat, so the head-answer
FIFOs hold four records each and a head answer leaves 5 cycles after its beat is taken. The merge
registers ``rsp_ready`` before it reaches the FIFOs and credits.

With twenty entries for contributions and two for aborts, a slice's reservations stay below its
FIFO through the bursts and merge backlog of the uniform load, so the stated workload does not
stall a port for a response entry.

Results
-------

The egress carries one result a cycle. The sustained workload uses child sets of 3 to 16, so it
produces at most two thirds of a result a cycle. A completed result waits in the slice's
two-entry output FIFO, and a completion that finds the FIFO full stays in the accumulator with
the slot's held flag set (section Held results).

The result bus is one 311-bit bus in every channel segment. Pair 3 starts it empty, and each pair
puts its result into an empty slot of the passing bus through gates alone. A slice's slot is
free when the passing slot is empty and it is that slice's turn or the other slice of the pair
has nothing to send, and the turn changes after each insertion. Stations W2 and W1 are the bus's
only registers before the head, where it is written into the egress FIFO of eight results.

The head stops insertion at every pair while the egress FIFO holds three results or more, while
the release FIFO has eight entries free or fewer, or while a commit has waited 16 cycles. Pair 0
sees the stop at once, pair 1 one cycle later and pairs 2 and 3 two cycles later, so the five
results that can still arrive and the releases that they cause always find room. To keep every
pair moving, the head counts the cycles in which either slice of pair 0, 1 or 2 asserts
``sts_result_waiting``, and at 16 it stops the pairs east of that pair for one cycle, which passes
an empty slot to it. The stop blocks insertion but is not part of ``ctl_res_free``.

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

When a result is written into the egress FIFO, ``inr_res_merge`` updates its tree in three
register stages. The first reads valid, epoch, mark and window from the copy, so an update
never waits for an idle tree-table read port. The second computes the new mark and window. The
third writes the copy and loads the table write register, which writes both SRAM copies of the
tree with the write mask in the next cycle. An update of a tree forwards its result to the next
update of the same tree from its registers, so each update is atomic for its tree.

The update applies when the result's epoch equals the entry's, whether the entry is valid or
not, and the result's distance *d* from the mark is from 1 to 8, so the completions of a tree
that software has disabled for a while still count when it is enabled again. It then sets window bit *d* - 1 and, while
window bit 0 is set, increments the mark and shifts the window down by one. In every other case
nothing changes, and the update counts as dropped. A lookup that decides after the cycle of the
copy write sees the new entry, and one that decides in that cycle may see either.

Releases
--------

Every result that reaches the head, including one whose update is dropped, makes the head issue the
release of its slot. The release is dated at the cycle of the copy write or of the drop and waits
in the release FIFO. A release is launched no earlier than the cycle after its date, together with
the contributions that look up in that cycle, which the slice queues ahead of it. Those, and any
contribution that goes while a release waits, looked up after the copy write and see the new mark.
Contributions that looked up earlier were launched before the release, and the slice pops the
entries of one slot in order, the release subject to the interlock like a contribution. Every contribution that read
the entry before the update therefore meets the done slot and is answered LATE, and no retry can
allocate a phantom operation. A release frees a done slot and does nothing to a slot in any other
state.

Held results
------------

A completion that reaches W goes into the output FIFO when the FIFO count plus the re-reads on
their way into it is below two, unless results of the slice are held and one completion has
already gone into the FIFO since the last re-read was issued. Otherwise the completion is held:
its slot is done, its held flag is set and the result stays in the accumulator. Results count as
held while a held flag of the slice is set or a completion was held in the previous cycle, and
the count of completions written while results are held clears when a re-read is issued and
when no result is held.

A re-read is issued in a cycle without a pop when a result is held, none was issued in the
previous cycle, and the FIFO count plus the re-reads on their way into the FIFO plus a completion
at W, written or not, is below two, so a re-read always finds room. Held results are re-read
round robin by slot, from the slot after the one last re-read. A held result therefore waits for
at most the two results in the FIFO or on their way into it when it was held, 127 re-reads of
other slots, one completion before each of those re-reads and one before its own, and two
completions written while its own re-read passes the pipeline, 259 results of its slice in all.
Each re-read needs FIFO room and an empty cycle, and a busy slice asks for the empty cycle after
four cycles of room, which the head's gap brings about 8 cycles later at the farthest pair, or
the pause of a withheld slice (section Empty cycles). The held flag clears when the re-read is
issued, not when its word returns, because a
flag still set would let the next empty cycle issue a second re-read and send the result twice.
The re-read passes the lanes as a first contribution, with the operation, type and parent taken
from the done slot's table word.

Aborts
------

Each slice has a 17-bit age counter that advances once every 16 cycles, and ``ctl_timeout`` is
counted in the same unit. A slot's age stamp has 17 bits too, 16 in its table word and the top
bit in a flop beside the slot state. A scan is issued in a cycle without a pop that the re-read
does not take, while ``ctl_scan_enable`` is set and the timeout is not zero, and only when the
slice holds an unused abort grant that the scan at R cannot take, so every scan reaches R with a
grant in hand. The scanner visits slots 0 to 127 in order, one per scan, and advances past free
and done slots too. At R it aborts the slot when it is active and (now - age) modulo
2\ :sup:`17` exceeds the timeout. A due slot therefore stays due for at least 2\ :sup:`16`
ticks, far longer than a pass of the scanner, for every timeout up to 65,535. An abort frees the
slot, uses one grant and sends an ABORT record with port 0, child 0 and the tree and sequence of
the slot's table word. A scan and a contribution never decide in
one cycle, and a slot completed at the previous R is already done, so completion takes priority
over abort. DUP and NACK answers do not renew the age.

A grant is a one-cycle pulse on ``ctl_abort_grant``. The slice registers it and counts at most
two unused grants, and the head gives one only with one of the two abort entries of the slice's
response FIFO reserved for it (section Responses), so abort records never overflow a FIFO while
``rsp_ready`` is low. An entry comes free when its ABORT record leaves, and the new grant then
reaches the slice through the stations, a round trip of about 10 cycles at the farthest pair.
Several slots of one slice that fall due together are therefore aborted two per round trip, about
one every 5 cycles.

A slot that has not changed for 2\ :sup:`21` cycles or more while the scanner was disabled may
look young again, because the age wraps. Slots of an abandoned epoch never complete, since the
head NACKs their contributions, so they are freed only by the scanner.

Tree configuration and epoch change
-----------------------------------

APB writes to a tree entry are staged in two registers and committed by one command, so a
lookup never sees half an entry. A commit is served after three quiet cycles, with no update
reading the copy or writing it. It writes the copy at once, with bits 63 to 61 as zero,
and both SRAM copies in the next cycle. A tree is live from the first commit that enables it until a
core reset, and the live bits sit in flops beside the copy. A commit that keeps the epoch of a
live tree leaves mark and window out of both writes, so that an entry read by software before a
completion and written back cannot move the mark back and make the completed key launchable
again. Any other commit, such as the first after reset, writes the staged mark and window. A commit that has waited 16 cycles stops insertion at
every pair (section Results), so that the updates drain. The reset sweep leaves every tree
disabled. Software enables a tree with its mark at the first sequence minus one and a clear
window.

A commit to a live entry, valid or not, that changes its epoch must set a mark at least 8 past the entry's
current mark in serial arithmetic ((new - old) modulo 2\ :sup:`16` from 8 to 32,767), checked
against the copy. Otherwise the commit completes with ``pslverr`` and writes nothing. Every
sequence that the old epoch can still have outstanding is then at or before the new mark, so a
record of the old epoch never carries a sequence that the new epoch can use, and new-epoch
contributions never share a key with an old-epoch slot. Software stages a clear window with an
epoch change.

Across an epoch change the scanner must be enabled with a nonzero timeout. A contribution of the
old epoch that was already in a slice queue at the commit can still allocate a slot, and so can
an old operation that lost a child. Only the scanner frees such a slot, and until it does, every
new-epoch operation that hashes to it is answered NACK_BUSY.

Arithmetic
==========

Each lane handles 32 bits of the 256-bit vector. The first contribution of an operation passes
through the lane whatever the operation, and every later one is combined with the accumulator.

.. list-table:: Lane rules
   :header-rows: 1
   :widths: 18 82

   * - Type
     - Rule
   * - FP32 inputs
     - A subnormal input is a zero of the same sign.
   * - FP32 sum
     - IEEE 754 addition rounded to nearest even. A nonzero result whose exact magnitude is
       below 2\ :sup:`-126` is a zero with the sign of the exact result. Since both operands
       are multiples of 2\ :sup:`-149`, such a result is exact, so flushing before or after
       rounding gives the same value. An exact zero is -0 only when both operands are -0 after
       flushing, and +0 otherwise. A sum that overflows, in rounding too (0x7F7FFFFF +
       0x73000000), gives an infinity of the result's sign. An infinity plus a finite value or
       plus an infinity of its own sign gives that infinity.
   * - FP32 NaN
     - Any NaN input, or the sum of opposite infinities, gives the single quiet NaN
       0x7FC00000, which is positive.
   * - FP32 min, max
     - A NaN in either operand gives 0x7FC00000, unlike IEEE 754 minNum and maxNum. Otherwise
       the operands are flushed, compared with -0 below +0, and the selected flushed operand is
       returned, never a subnormal pattern (min(0x80000001, 0x00000000) is 0x80000000).
       Operands equal after flushing give their common value.
   * - FP32 first
     - The value canonicalized, a subnormal to a signed zero and any NaN to 0x7FC00000.
   * - BF16
     - Each 32-bit lane holds two BF16 elements, element 2k in bits [32k+15:32k] and element
       2k+1 in bits [32k+31:32k+16]. Both share the operation and the first flag, and each
       follows the FP32 rules on its own with an 8-bit exponent and a 7-bit fraction, rounded to
       BF16 at every add, with quiet NaN 0x7FC0.
   * - INT32 sum
     - Addition modulo 2\ :sup:`32`.
   * - INT32 min, max
     - Signed two's complement comparison.
   * - INT32 first
     - The value unchanged.

An operation code of 3 or a type code of 3 marks the tree as disabled (NACK_TREE), so the lanes
never see one. The lanes compute operation 3 as a sum and type 3 as INT32.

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
made its decisions. The transport engine depends on this order when it handles an ABORT (the
Dushanbe-INR interfaces, section Response port).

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

The ``pclk`` side raises a request only while its synchronized acknowledge of the previous
transfer is low. While its synchronized core-ready flag is low, it completes any transfer in its
first access cycle with ``pslverr`` and sends no request, and it completes a transfer whose
request is up with ``pslverr`` when the flag falls. The ``clk`` side serves a request only while
core ready is high. A table command that it has started is always finished, and if the request
fell in the meantime (a reset of ``presetn`` alone) it is not acknowledged.

A register read of an entry (TREE_CMD 2) uses port 0's copy. Both SRAMs of a copy share one
address and one entry register, so the read takes the read port only in a cycle with no port-0
lookup at all. After 16 cycles of waiting it takes the port anyway, and port 0's beat in stage 2
repeats its lookup in the next cycle. The read sees every table write in flight, and
``table_done`` follows 2 cycles after the read takes the port, so a read is served within 19
core cycles. A commit is served within 30 core cycles: 16 of waiting, then the stop, about six
cycles in which the results already past the stop reach the head, three for their updates, the
three quiet cycles, and ``table_done`` one cycle after the write.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted
asynchronously and released through a two-stage ``inr_reset_sync`` in its own domain. Every
other flop has a synchronous reset, and only control state is reset. The core reset then follows
the broadcast bus east as a synchronous reset. The synchronizer's output resets the head, one
register drives pair 0 and its insertion gate, E1 drives pair 1, its gate and W1, and E2 drives
pairs 2 and 3, their gates and W2. The slices therefore enter and leave reset 1, 2 or 3 cycles
after the head. The outputs that can complete a transfer are gated with their domain's
synchronized reset (``s0_axis_tready``, ``s1_axis_tready``, ``m_axis_tvalid`` and ``rsp_valid``
with the head's, ``pready`` with the bus side's), so they fall as soon as the reset is asserted.

After the core reset ends, the head clears the tree tables in 128 cycles from the first cycle
after it leaves reset, one address of all four SRAMs a cycle, which leaves every tree disabled
with epoch, mark and window zero. No ingress beat is taken until the sweep is done. The
core-ready flag rises when the sweep ends, is registered in ``inr_csr`` and crosses to ``pclk``
through its two-stage synchronizer. Until the ``pclk`` side sees it high, every APB access
completes at once with ``pslverr``.

The bus side leaves reset on the second ``pclk`` edge after ``presetn`` rises. For two more cycles
its synchronizers take fresh samples of the core side, and an access that starts then waits with
``pready`` low.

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
     - ``clk`` side sees the request low (3 ``clk`` cycles), finishes a table command (30
       cycles) and drops its acknowledge (1 cycle), 28 ns
   * - Release through the reset synchronizer
     - 2 ``clk`` edges
     - 2 ``pclk`` edges
   * - Work after the release
     - distribution (3 edges) and the sweep (128 cycles), 108 ns with core ready low
     - refill of the core-ready and acknowledge synchronizers, 2 ``pclk`` edges
   * - Assertion that the logic alone needs
     - 1 ``clk`` cycle
     - 1 ``pclk`` cycle
   * - Minimum assertion
     - 4 ``clk`` cycles, 3.3 ns, under one ``pclk`` cycle
     - 4 ``pclk`` cycles, 40 ns, 48 ``clk`` cycles

The logic of each domain is reset by one cycle of its own clock, because the synchronizer holds
its output low for two edges after the release and every copy of the core reset down the
stations is a delayed copy of that output. The specification keeps the longer figures. The core
reset must last four ``clk`` cycles, so that every ``clk`` flop, the farthest slices included,
takes a reset edge while ``rst_n`` itself is still low, and the length does not rest on the
synchronizer's release. The crossing needs no more, because core ready stays low for at least
130 cycles (108 ns) after the release, longer than the 42.5 ns that the ``pclk`` side needs to
see it low and drop an open request. The APB reset must last four ``pclk`` cycles
(40 ns), so that the ``clk`` side has finished a table command that it had started and dropped its
acknowledge (28 ns at most) while ``presetn`` is still low, and a transfer that starts in the
first cycle after the reset waits only for the refill of the synchronizers. Both clocks must run
during either reset. The figures that the testbench checks at the ports after each reset are
given in the interfaces document.

A reset of ``rst_n`` alone returns the ``clk`` domain to its reset state. Every contribution,
record and result in flight is lost without an answer, every slot is free, every tree is
disabled, and the registers and counters return to their reset values. The ``pclk`` side never
hangs. An APB transfer that the core had not acknowledged completes with ``pslverr`` within three
``pclk`` cycles after the ``pclk`` side sees core ready low. One that it had acknowledged completes
with its own response or with ``pslverr``, depending on its phase. Its effect is erased in either
case. The ``pclk`` domain keeps its state.

A reset of ``presetn`` alone returns the ``pclk`` domain to its reset state and holds ``pready``
low. The transfer in flight ends. If the ``clk`` side had started it, it is finished but not
acknowledged, so a write or a table command may or may not have taken effect. ``presetn`` resets
no register, counter or table entry, and traffic on the streams and the response port is not
affected.

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, ``clk`` and ``pclk`` both
run at 100 MHz and both resets are held high. The design is full scan except the flops of
``inr_sync`` and ``inr_reset_sync``, which are not scanned. Every clock gate takes ``scan_en`` as
its test enable. Chains stay in one clock domain and none is longer than 2,500 flops.

The top has 40 chains. 32 of them are the slices' own chains, four per slice, and pass through
the slice ports unchanged. Seven chains hold the spine's ``clk`` flops and one its ``pclk``
flops. Seven chains hold at most 17,500 flops, and the spine's ``clk`` flops are estimated at
about 20,000 with the response FIFOs, so the chain count is checked against
the first synthesis and raised in ``inr_pkg`` if needed. Until scan insertion, ``scan_out`` is
tied low.

Floorplan
=========

Slice size
----------

The plan's estimate, 34,000 cells at about 0.13 um\ :sup:`2` a cell, gave 4,420 um\ :sup:`2` of
cells and a slice of 108 x 84 um. The first synthesis gave 35,476 cells, and with the scan flops
swapped in they take about 5,660 um\ :sup:`2` (0.16 um\ :sup:`2` a cell), which needs about
8,980 um\ :sup:`2` of rows at the starting utilization of 63%. The five SRAMs are 8.36 x 33.6 um
each, 415 um\ :sup:`2` with a 1.5 um halo. The slice is therefore 119.016 um wide and 97.2 um
high, a whole number of 0.054 um sites and of the 5.4 um strap pitch, and its placed rows are
62.8% full (the Dushanbe-INR run records, section First synthesis and the sizing parameter).
North slices are placed R0 and south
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

The outline follows from these sizes. Its height is two slices, the channel and a row margin at
each edge, 97.2 + 71.82 + 97.2 + 2.16 = 268.38 um. The channel was first laid out at 61.02 um.
Global routing then overflowed by 7,685 tracks, nearly all horizontal and within about 60 um of
station E1, where the bus registers' inputs and outputs, the result merge and the wires into
the slices' pins meet. At 71.82 um the overflow fell to 903 tracks (Top routing, a run record of
this project). The height is a whole number of rows, and it keeps the south slices' supply
straps within 16 nm of the north slices' 5.4 um grid. Its width is the head, four slices, three
plain channels and a 3 um margin, 90 + 4 x 119.016 + 3 x 5 + 3 = 584.064 um. The outline is
584.064 by 268.38 um (156,751 um2), 2.18 to 1. The plain channels between slices are 5 um, within
the 10 um limit.
Pair *p* sits at about x = 90 + 124 *p* um, on the 0.144 um placement grid.

The head was first planned at 50 um. Placed, the spine's 97,000 cells filled it, and global routing
of the top overflowed at its south end and west of E2 (Top global-route congestion, a run record
of this project). At 90 um the head holds the ingress, dispatch and both merges. Its five SRAMs
stand off the channel's band, so that the wires between head and channel keep M2 to M6: the tree
tables against the head's east edge, port 0's pair above the band and port 1's below it, with
their pins facing west into the head, and the copy of the marks west of port 1's pair. The
stream ports take the middle third of the west edge, next to the band. Stations E1 and W1 sit in the channel between pairs 0 and 1,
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
the 45 SRAMs take 54 mW of about 150 mW. As an estimate, 140 stubs of two 8.2 ohm cuts make
0.12 ohm a rail. A slice draws at most 27 mA (150 mW shared by eight slices at 0.7 V), which
costs 3.2 mV, 0.45% of the 0.7 V supply, inside the top's share.

Supply enters from the chip's bumps, one of each rail in every 50 x 50 um tile counted from the
die's origin. Each bump is a 16 um pad over a wide M9 strap of its rail, and the points where the
strap passes under the pad are the top's power sources. M9 may be at most 2 um wide, so each
strap is four fingers of 1.8 um, 1 um apart (10.2 um in all), every 25 um for each rail. With a
single 1.6 um finger, the first whole sign-off run read 5.6% of drop on VDD and 6.1% on VSS at the
top. M8 lands over every second M6 strap of each rail, 1.8 um wide (the widest that a single
cut may meet from below), and meets each finger through a 4 x 4 array of V8 cuts. The landings
of one strap row in neighbouring slices are joined on M8 across the 7 um gap between them, so
that an M9 strap over a gap feeds both slices. The chip's bump map is not yet known, so the pad
centres are taken at (7.33, 9.19) um for VDD and (19.83, 34.19) um for VSS within each tile,
each over the middle of a strap of its rail. Six VDD rows then fit on the 268.38 um die, and
the VSS rows lie halfway between them, since pads of the two rails 12.5 um apart cannot share a
row. The power sources are each finger's centre under a pad, at the pad's centre and 6 um to
either side (flow/power_sources.py). This assumption is to be replaced by the chip's map.

With the kit's power tables counted, the four tree-table register files drew about 9.4 mA a rail
each, a third of the head's current, in one column at the head's east edge. Each file has a macro grid of its own, M5 strap pairs
every 0.54 um over its M4 supply pins, tied to the M6 straps above. The head's M6 and M8 straps
end west of the slices, while the nearest bumps of both rails stand over slices 0 and 4, so each
head strap on M8 runs on over the slice to the east edge of the first M9 finger of its rail,
keeping 1 um from the slices' own M8 wherever the two run side by side for 1.8 um or more. The
top's M5 straps end at least 0.456 um from a slice's pin edge: one M4 track for each of the six
M5 tracks that a strap shadows, two more for the end-of-line keep-out, and the wide-metal
spacing of 0.072 um. With no current drawn by the slices (the sign-off drop check alone, on a
build with the same grid and the kit's tables), the top read 1.77% on VDD and 1.73% on VSS,
worst at the files.

Each SRAM is taken at the estimate of 1.2 mW. The kit's register file view carries placeholder
power tables (1.345 pJ on every edge of both clocks, 6.6 mW a file at 1.2 GHz, accessed or not),
and the sign-off power check adds the estimate to the view's own power, so sign-off reads the
file's power from a view without those tables (``make macro-views``). A slice then draws
16.9 mW, and the engine about 197 mW. The slices' pins read 1.21% on VDD in the sign-off check,
which draws each slice's current at one node, and the top's own cells 1.86% on VSS, against the
top's 2% share; with each slice's current at its stubs the slices' pins read 0.50% and 0.59%.
With the slice's own 0.72% the block stays within 3% a rail. These are estimates that rest on
the SRAM estimate. With the kit's tables counted as well, each slice drew 49.9 mW and the top read
3.51% and 4.27% (release 1.0). The record Top grid gives the runs.

Size
====

The requirements estimate a slice of about 34,000 cells with five SRAMs and a spine of about
30,000 cells with four SRAMs, about 300,000 cells and 44 SRAMs as placed. The built engine has
45 SRAMs and 416,850 standard cells as routed, against 357,151 as synthesized (fill, decap and
tap cells aside in both, release build of commit 02cf5c7).

.. list-table:: Planned and built size
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Planned cells
     - Synthesized
     - Routed
     - SRAMs
   * - ``inr_slice``
     - 34,000
     - 36,431
     - 41,707
     - 5
   * - ``inr_top`` (spine)
     - 30,000
     - 65,703
     - 83,194
     - 5
   * - Engine
     - 302,000
     - 357,151
     - 416,850
     - 45

The slice is within 8% of its estimate at 8 lanes. Its queue's list of slots in order and the
pick around the interlock (section Throughput) added about 1,700 synthesized cells in release
1.4. ``LANES`` stays at 8, since at 4 a slice
takes one contribution every two cycles and the engine would no longer sustain one contribution
a cycle in each slice.

The spine is about 66,000 cells against the 30,000 planned. Its 16,424 registers are nearly all
storage that the first estimate counted too low. In the release build of commit 3e7fd70 the
response merge held 5,234 of them (eight
slice FIFOs of 18 records and two head-answer FIFOs of 4), the result merge 3,488 (the egress
FIFO of eight results, the live bits of the copy of the marks and the mark-update pipeline),
dispatch 2,005 (eight queue shadows and the release FIFO), the four stations 2,403 (both
broadcast buses, the result bus and the response wires) and the two ingress ports 1,222. Each
register brings its write-enable and read multiplexers with it, and each slice FIFO of the
response merge has two read ports, since a beat can take two records of one source (section
Responses). The sixteen entries for contributions, the two for aborts and the second read port
added about 13,000 synthesized cells to the spine of release 1.2 (47,783), and the four entries
that each slice FIFO later gained for the merge backlog (section Responses) add 1,024 registers.

The spine has a fifth SRAM for the copy of the marks. Mark updates read epoch, mark and window
of the completed tree from that copy, so that they need no read port of the tree tables, which
the lookups use in every cycle. In flops the copy was 8,448 registers behind a 256-way
multiplexer, about 20,000 cells that spread along the spine channel and overflowed its global
routing (Top global-route congestion, a run record of this project). In one 128 x 64 SRAM, two
trees a word, it takes about 1,000 cells of logic instead.

The growth from synthesis to the routed layout is mostly repair. In release 1.1 (commit dff7b6c)
hold buffers were 44,630 of the engine's 417,896 routed cells, and 2,686 of each slice's 4,366
lay on scan shift paths, where each flop's output drives the next flop's scan input directly. The
chains are now ordered again after the clock tree by clock leaf, the slice's hold budgets follow
the routed layouts, both levels repair hold to 5 ps on the routed wires and the top leaves
misses of up to 30 ps before routing to that repair, which leaves 11,846 hold cells in the release build of commit 02cf5c7 (run
records Scan chain order after the clock tree, Slice hold budgets from the routed layouts, Hold
repair margin and the remaining hold cells, and Port budget reference on the routed top). Design repair in placement is the largest
class, mostly the repeaters of the spine channel's buses at the top, then setup repair after the
tree, and port buffers sit on every pin of the slice. The table below is written by ``flow/size_report.py`` from each level's synthesized
netlist, its floorplan, placed and final DEF and the flow's logs. A cell
counts in the class of its instance name and of the first stage whose DEF contains it, and
synthesized cells that repair removed or rebuilt count against the total.

.. generated by flow/size_report.py from release build of commit 02cf5c7

.. list-table:: Standard cells from synthesis to the routed layout (release build of commit 02cf5c7)
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Class
     - Slice
     - 8 slices
     - Spine
     - Engine
   * - synthesized standard cells
     - 36,431
     - 291,448
     - 65,703
     - 357,151
   * - synthesized cells removed or rebuilt by repair
     - -1,149
     - -9,192
     - -2,495
     - -11,687
   * - tie cells
     - 320
     - 2,560
     - 55
     - 2,615
   * - scan stitch buffers
     - 0
     - 0
     - 0
     - 0
   * - port buffers (placement)
     - 1,065
     - 8,520
     - 851
     - 9,371
   * - setup repair before placement
     - 4
     - 32
     - 68
     - 100
   * - design repair in placement (slew, load, fanout, timing-driven)
     - 1,968
     - 15,744
     - 11,441
     - 27,185
   * - clock tree buffers and inverters
     - 290
     - 2,320
     - 467
     - 2,787
   * - design repair after global route
     - 0
     - 0
     - 559
     - 559
   * - setup repair after the tree (rebuffer, remap, split, clone)
     - 1,467
     - 11,736
     - 5,187
     - 16,923
   * - hold buffers and delay cells
     - 1,311
     - 10,488
     - 1,358
     - 11,846
   * - routed standard cells
     - 41,707
     - 333,656
     - 83,194
     - 416,850
   * - taps and end caps
     - 2,011
     - 16,088
     - 5,988
     - 22,076
   * - fill and decap cells
     - 35,778
     - 286,224
     - 214,281
     - 500,505

.. inr_slice: 6,629 scan flops routed, 1,311 hold buffers inserted in all repairs
.. inr_top: 16,424 scan flops routed, 1,358 hold buffers inserted in all repairs

Sizing parameter
================

The sizing parameter is ``LANES`` in ``inr_pkg``, the number of 32-bit add lanes per slice.
It is planned at 8, and the requirements accept 4 to 8. At 8 lanes a contribution's 256 bits pass
in one cycle. At 4 a slice would take one contribution every two cycles and the block would
shrink by about a third. Only 8 is built. The slice checks at elaboration that ``LANES`` is 8,
and the parameter is never overridden at instantiation.

Model checking
==============

The slot protocol and the slice pipeline were model-checked in Murphi before their RTL was
written, in two models at the smallest size at which requests collide. The model checker is
Rumur 2025.02.02, whose generated C is compiled with ``-O2 -mcx16``. Runs that must pass use four
threads, and runs that must fail use one, so that their traces are the shortest and the same on
every run. Deadlock detection is off, and progress is checked instead by a liveness property
(from every state, every current operation can still complete and every slot and queue can
drain). ``make model`` runs all 34 runs in series outside CI, in about 2,600 s on a machine loaded
by a layout run. A
run fails when it finds an error where none is expected, when it misses the expected error, or
when it runs past the limit of five minutes. The states and times in the tables below are from
runs in series on that machine, so the times vary with its load. Each counterexample is written
as a testbench case in the document Model-checking counterexamples, sections Slot protocol (P1
to P6) and Pipeline (Q1 to Q16), and the Dushanbe-INR design review names the testbench runs
and assertions that cover them.

Slot-protocol model
-------------------

The message model holds one tree with two children, child *c* sending on ingress port *c*, and two
slots in different slices, so results reach the head out of order. It has three sequences: S1
and S2 in epoch 0, and one in epoch 1 whose number is the new mark plus one. Its actors are these:

* The transport engine keeps a state for each operation and child, sends, and retries on
  NACK_BUSY and NACK_EPOCH. It may resend once on a timeout while a copy is in flight, resends
  every child of an aborted operation, and after the epoch change abandons the old operations and
  discards every record whose sequence matches no current operation.
* The head has one ingress register per port, the lookup with its answers, a queue of two per
  slice, the response reservation, the mark update as a read of the copy of the marks followed by a write
  of both copies, the drop on an epoch mismatch, and the release through oldest-first dispatch.
* Each slot is free, active or done with key, epoch and arrival bitmap, has a response FIFO of
  two records and can be aborted by the scanner.
* Software makes one epoch change, with the new mark eight past the old one and a clear window.

The ingress port, the slice queue and the slice response FIFO keep their order, and records and
results of different sources may arrive in any order. A message that a state does not expect is
an error. The model checks these properties:

* no response FIFO, slice queue or result FIFO overflows, and a release always finds its slot
  done
* no slot is allocated for an operation that has completed, no operation completes twice, and
  no result falls outside the window or is applied twice
* the mark never moves backwards, at an update or at the epoch commit
* LATE is given only for a sequence completed in the contribution's epoch, and the engine never
  takes a record as the answer of another operation
* mark and window cover every applied result of the current epoch and nothing else, and a slot
  holds only a key that hashes to it
* liveness, as above

Every cover point is reached: head LATE, head NACK_EPOCH, DUP, a busy slot, LATE from a done
slot, the abort of a current operation, a result out of order and a dropped update.

.. list-table:: Slot-protocol runs
   :header-rows: 1
   :widths: 30 28 12 8 22

   * - Run
     - Change
     - States
     - Time
     - Result
   * - ``slot_protocol``
     - none
     - 2,038,343
     - 37 s
     - no error, liveness holds
   * - ``slot_protocol_collide``
     - S1 and S2 share one slot
     - 1,730,426
     - 36 s
     - no error, liveness holds
   * - ``slot_protocol_no_flop_copy``
     - updates read the SRAM entry
     - 92,735
     - 1 s
     - applied results not covered by the mark (P1)
   * - ``slot_protocol_commit_during_update``
     - a commit does not wait for an update in flight
     - 3,824
     - under 1 s
     - mark moved backwards (P2)
   * - ``slot_protocol_drop_without_release``
     - a dropped update sends no release
     - 1,326,342
     - 83 s
     - liveness fails (P3)
   * - ``slot_protocol_abort_without_grant``
     - aborts without a grant
     - 953
     - under 1 s
     - response FIFO overflow (P4)
   * - ``slot_protocol_epoch_reuses_sequences``
     - an epoch change may keep the mark
     - 567
     - under 1 s
     - a record taken for another operation (P5)
   * - ``slot_protocol_no_scanner``
     - no scanner
     - 326,815
     - 16 s
     - liveness fails (P6)

Each of the five rules that the second design review added is therefore needed, and together
they are sufficient at this size: the copy of the marks, the commit that waits for an update, the release
of a dropped update, the abort grant and the epoch change that moves the mark eight on. The
model's writer had to decide what the plan left open:

* The real hash never puts two sequences of one tree within the window into one slot, because
  they differ in ``seq[2:0]``, so the model's collision stands for another tree's operation, or a
  sequence 1,024 apart, that holds the slot.
* The engine may resend while an answer is still outstanding, and resends every child after an
  ABORT.
* A grant is taken in the cycle of the abort, from a free and unreserved response entry, so a
  grant held for many cycles is not explored.
* At most one mark update is in flight, and the next one waits for its write or bypasses it.
* The epoch commit sets the mark to exactly the old mark plus eight, the minimum.
* A release that meets a slot that is not done is an error, so the RTL's case of a release with
  no effect is never reached.

The model leaves out the serial 16-bit arithmetic (sequences are small integers without wrap),
the head-answer FIFOs (head answers go straight to the engine, which covers a subset of the
orders), NACK_TREE, the child-set check, parent, operation and type. It allows at most one
timeout resend and one abort of a current-epoch operation per run, though aborts of stale slots
are unlimited. Liveness is "can still complete", not "will complete", so starvation is not
checked, and in particular not that of an update waiting for an idle SRAM read, which is the
other reason for the copy of the marks. A third sequence in epoch 0 gave 21 million states, and the
liveness proof did not finish within the five-minute limit. The model therefore has two
sequences in epoch 0, and the collide run covers the collision within one epoch instead.

The model found that the rules hold as the plan states them, and three rules that the
specification now states:

* Across an epoch change the scanner must be enabled with a nonzero timeout, because a stale
  allocation of the old epoch is freed only by the scanner (section Tree configuration and epoch
  change).
* An ABORT voids every ACK of its operation, so the transport engine must resend every child of
  it. This is safe only because the records of one source keep their order, so every earlier ACK
  comes ahead of the ABORT (section Ordering, and the interfaces document, section Response
  port).
* The engine matches records on port, tree, child and sequence only, which the epoch rule makes
  unambiguous across an epoch change.

Pipeline model
--------------

The pipeline model advances every register together in one rule a cycle. On the head side it has
a lookup stage per port, with a covered set standing in for mark and window, the queue shadow in
launch time (entries, count and last popped slot), the room check, one launch register per bus
with a release field, and the head-merge register, at whose end the mark is written and the
release dated at that write enters the launch register. The room check serves a pending release,
then the ports oldest first (port 0 at equal age), then a new release, and in any cycle the
pending release may instead wait behind the ports. On the slice side it has
the six-entry queue with its write order and pop rule, the stages Q, R, D, A and W, the register
after W and the table register after D, the result FIFO, the held flags with the registers that
follow them (any held, the next slot to re-read, a completion held in the previous cycle, the
count of completions written while results are held and the round-robin pointer), the re-read,
which passes R, D, A and W like a first contribution, and a scanner abort. Each cycle the
environment may offer any contribution on each port (the first send of each child and one retry
per run), a take of the FIFO head by the result bus, a scan, a gap for the next cycle, in which
the queue and its shadow pop nothing, and whether a pending release yields to the ports. Each accumulator word is
modelled as the operation tag and the ordered list of children added, so a contribution added
twice, lost or added out of order, and every wrong or stale bypass, is visible. Each
contribution is stamped at acceptance with its place among the contributions to its slot.

The queue and the shadow follow the pop rule of section Throughput, and the completions and
re-reads follow the rules of section Held results. Switches select the earlier rules, in which
the queue pops its head entry alone and every completion waits behind a held result, and remove
each stall, bypass and ordering rule in turn.

The model checks these properties:

* the slice queue never overflows
* the shadow equals the queue in count, every entry and the last popped slot, so the order of
  decisions is the order of dispatch
* the decisions on each slot follow acceptance order: when a contribution is popped, no older
  contribution to its slot is still queued, launched or in lookup
* every accumulator write holds exactly the contributions decided so far for its slot, once and
  in order, and a result holds every child
* no phantom allocation, no contribution matched to another operation, and no own contribution
  answered busy
* LATE only after completion, and the mark never covers an unfinished operation
* a release finds its slot done and its result not held, the result FIFO never overflows, and
  a re-read returns the finished result of its slot
* no result is sent twice
* between two re-read issues at most one completion enters the result FIFO while a held flag is
  set, counted by a register that exists only in the model (under the earlier hold rule, no
  completion enters while a result is held)
* liveness, in that the whole pipeline can drain and no slot stays done or held

Every cover point is reached: the interlock bubble, a pop that passes the head entry (in the
two-slot and held runs), a queue holding four entries (full in the short-queue runs), every
bypass, a busy slot (in the shared-slot runs), LATE from a done slot, a scanner abort, a lookup
in the cycle of its own mark write and head LATE (in the runs with a retry and an abort), a held
re-read (in the two-slot and held runs), two results held at once, a completion that passes a
held result and a re-read that passes a lower held slot (with a third operation and a FIFO of
one), a completion held at the pass limit (with a fourth operation), a completion held behind a
held result (under the earlier hold rule), and a release launched together with both ports.

.. list-table:: Pipeline runs
   :header-rows: 1
   :widths: 30 28 12 8 22

   * - Run
     - Change
     - States
     - Time
     - Result
   * - ``pipeline``
     - S1 and S2 share one slot
     - 239,346
     - 94 s
     - no error, liveness holds
   * - ``pipeline_slots``
     - S1 and S2 in two slots, with results out of order and a held re-read
     - 541,370
     - 275 s
     - no error, liveness holds
   * - ``pipeline_short_queue``
     - queue of two, so that dispatch stalls
     - 192,140
     - 67 s
     - no error
   * - ``pipeline_slots_short_queue``
     - both
     - 481,504
     - 200 s
     - no error
   * - ``pipeline_held``
     - S1 and S2 in two slots and a third operation in a third, without retry or abort
     - 578,876
     - 206 s
     - no error, liveness holds
   * - ``pipeline_held_deep``
     - as ``pipeline_held``, with a result FIFO of two
     - 562,860
     - 186 s
     - no error, liveness holds
   * - ``pipeline_held_four``
     - as ``pipeline_held``, with a fourth operation in a fourth slot, each port sending the
       operations in order
     - 372,455
     - 185 s
     - no error, liveness holds
   * - ``pipeline_slots_head_pop``
     - as ``pipeline_slots``, under the earlier pop rule (head entry alone) in the slice and the
       shadow
     - 541,346
     - 277 s
     - no error
   * - ``pipeline_held_behind``
     - as ``pipeline_held``, under the earlier hold rule (every completion waits behind a held
       result)
     - 578,684
     - 219 s
     - no error
   * - ``pipeline_no_interlock``
     - no interlock, so the slice and the shadow pop the oldest entry whatever its slot
     - 162,910
     - 28 s
     - accumulator check fails (Q1)
   * - ``pipeline_no_lane_bypass``
     - no bypass at distance 2
     - 164,704
     - 31 s
     - accumulator check fails (Q2)
   * - ``pipeline_no_write_bypass``
     - no bypass at distance 3
     - 185,370
     - 39 s
     - accumulator check fails (Q3)
   * - ``pipeline_no_after_write_bypass``
     - no bypass at distance 4
     - 208,826
     - 41 s
     - accumulator check fails (Q4)
   * - ``pipeline_no_table_after_write_bypass``
     - no operation-table bypass from the previous D write
     - 33,592
     - 4 s
     - contribution applied twice (Q5)
   * - ``pipeline_shadow_without_interlock``
     - the shadow does not predict the interlock
     - 5,930
     - under 1 s
     - shadow differs from the queue (Q6)
   * - ``pipeline_release_first``
     - the slice queues the release ahead of the buses
     - 230,764
     - 52 s
     - phantom allocation (Q7)
   * - ``pipeline_release_before_write``
     - the release launched one cycle before the mark write
     - 226,444
     - 49 s
     - phantom allocation (Q8)
   * - ``pipeline_shadow_without_gap``
     - the shadow pops in the cycle of a gap
     - 980
     - under 1 s
     - shadow differs from the queue (Q16)
   * - ``pipeline_held_clear_at_return``
     - as ``pipeline_held_deep``, and the held flag clears when the re-read word returns
     - 563,071
     - 74 s
     - result sent twice (Q9)
   * - ``pipeline_shadow_head_pop``
     - as ``pipeline_slots``, and the shadow predicts the earlier pop rule while the slice passes
       the head entry
     - 7,024
     - 1 s
     - shadow differs from the queue (Q12)
   * - ``pipeline_pop_youngest``
     - the slice and the shadow pop the youngest entry whose slot differs from the last pop
     - 3,506
     - under 1 s
     - decisions on a slot out of acceptance order (Q13)
   * - ``pipeline_reread_ignores_write``
     - as ``pipeline_held``, and the re-read's room check does not count a completion at W
     - 570,516
     - 74 s
     - result FIFO overflow (Q14)
   * - ``pipeline_held_four_unlimited``
     - as ``pipeline_held_four``, without the limit on completions that pass held results
     - 261,311
     - 53 s
     - pass limit exceeded (Q15)
   * - ``pipeline_completion_passes_held``
     - as ``pipeline_held_behind``, a completion is held only when the FIFO is full, and the
       check that no completion passes a held result is off
     - 566,021
     - 72 s
     - result FIFO overflow (Q10)
   * - ``pipeline_held_without_recent``
     - as ``pipeline_held_behind``, and the hold rule does not see the completion held in the
       previous cycle
     - 438,917
     - 54 s
     - completion passes a held result (Q11)
   * - ``pipeline_no_table_write_bypass``
     - no operation-table bypass from the D write of the same cycle
     - 239,346
     - 98 s
     - no error, the bypass is redundant

The queue-overflow assertion was also seen to fail on a room check that counted one entry too
many, which overflowed the queue of two after four cycles. The model's writer had to decide what
the plan left open:

* The slice is at pair 0 without stations, since the stations delay every bus and every return
  alike and change no order.
* The ingress register is left out. A beat that cannot launch stays in the lookup stage and
  repeats its lookup, so its lookup cycle is the cycle in which it leaves.
* The head merge holds a result for one cycle and writes the mark at its end. Lookups in that
  cycle see the old mark, and later ones the new mark through the bypass.
* At most one release goes in a cycle. Whether a pending release goes ahead of the ports or
  waits behind them is a free choice in every cycle, which covers the plan's rule whatever its
  thresholds.
* A gap is a free choice in every cycle, decided a cycle ahead as the head decides it, which
  covers the head's requests, ages and withholds.
* The result bus takes the FIFO head and W writes behind it in the same cycle. As in the slice, a
  completion counts the FIFO as it was at the start of the cycle, even if the bus takes the head
  in that cycle, and any write into a FIFO that was full then is an overflow.
* Results count as held while the register of any held flag is set or a completion was held in
  the previous cycle.
* A re-read's room check counts any completion at W, even one that is held in that cycle.
* A completion that enters the FIFO in the cycle of a re-read issue counts against the interval
  before the issue, because the issue clears the count in that cycle. At most one completion
  therefore enters between two issues.
* The re-read goes before the scanner in an empty cycle. Held results are re-read round robin
  over the model's two to four slots, from the slot after the one last re-read, which stands for
  the slice's 128.
* The scanner decides from the state flops at R, any active slot may time out, and completion
  wins because a slot completed at the previous R is already done.
* The room check lets a full queue be written in a cycle in which it pops, as the RTL does
  (section Dispatch).
* The SRAMs start as zero words.

The model leaves out the stations, the ingress register, the other slices and the result-bus turns
(a take is a free choice), epochs, NACK_EPOCH, NACK_TREE and the mark arithmetic (the message model
checks it), response records and their FIFOs, ``rsp_ready``, abort grants, ``sts_idle_request``
and the head's answer to it (a gap is a free choice), age stamps and timeouts, and the mode with
four lanes. The shared-slot and two-slot runs have two
operations of two children, at most one retry and one abort per run, and a result FIFO of one
entry, so that two slots can fill it. The held runs (every run with held in its name) add a third
operation of two children in a slot of its own and have no retry, no abort, no gap and no
release that yields, since with the last two the first held run passed five minutes at 1.6
million states. With a FIFO of one
they hold two results at once, and with the slice's FIFO of two they hold one result behind two
full entries. With a FIFO of two and three operations no completion can pass a held result, so
``pipeline_held_deep`` sees the present hold rule only in the re-read's room check. Three
operations with the retry and the abort passed 15 million states and ran past five minutes, so
the configurations run separately. Only a fourth operation lets a second completion meet the
limit on passing a held result, and the four-operation runs keep within five minutes because
each port sends its operations in order and there is no retry and no abort.

Two children cannot show the rounding order of an FP32 sum, so order is checked structurally, as
decision order against dispatch order and acceptance order, and accumulator contents against
the decision list. Liveness is "can drain", so no bound on the wait of a held result is checked.
Scaled to the model, the bound of section Held results is the FIFO depth, a re-read of each
other slot and one completion before each re-read, its own included, which is eight results in
the four-operation run, and that run has only three other results. The model lets two beats to
one slice launch in one cycle whatever their age, where the plan sends them together only when
port 0's is the older, but no run reaches a cycle in which port 1's is the older.

The model found these rules, each now stated in its section:

* Every accumulator bypass of section Pipeline and latency is needed, and together with the
  interlock they are sufficient. The operation-table bypass from the previous D write is
  needed, and the one from the D write of the same cycle is redundant for contributions and
  releases under the interlock. It is kept for the scanner's reads of the age stamp, which the
  model abstracts.
* Slot state must be in flops updated at the end of R, so that a decision at distance 2 sees it
  without a bypass.
* The release must enter the launch register no earlier than the end of its mark-write cycle,
  and the slice must queue it behind both buses' contributions of that cycle. Breaking either
  gives a phantom allocation (section Releases).
* The shadow must apply the slice's pop rule to every entry, releases included, and so predict
  both the interlock and the pop that passes an interlocked head entry (section Dispatch).
  Predicting the head entry alone fails as soon as the slice passes it. The model's shadow is
  written at the launch. The RTL writes it a cycle later from the launch register and counts
  that cycle's launches as queued, which gives the same pops. The model was not changed for
  this.
* A pop that passes entries must take the oldest entry of another slot, not any such entry, or
  two entries of one slot written in one cycle are decided out of acceptance order (section
  Throughput).
* The held flag must clear when the re-read is issued. With the slice's FIFO of two, a flag that
  clears when the word returns lets the next empty cycle re-read the slot again, and the result
  is sent twice. With a FIFO of one the re-read room alone prevents this.
* A completion's room must count the re-reads on their way, or a completion that reaches W while
  a re-read is at R, D or A takes the FIFO entry that the re-read counted on, and the re-read
  overflows the FIFO. The model found this under the earlier hold rule, with the hold behind held
  results removed.
* A re-read's room must count a completion at W, or a completion written beside the re-read's
  issue takes its entry, and the re-read overflows the FIFO (section Held results).
* The completions that pass held results must be limited, or more than one enters the FIFO
  between two re-reads, and the wait of a held result has no bound. The held summary is a
  register one cycle behind the flags, so results must also count as held in the cycle after a
  completion was held. Under the earlier hold rule, a summary without that cycle let the next
  completion pass the held result.
* The shadow must leave out the pop of a gap's cycle exactly as the slice does, or it pops an
  entry that the queue keeps and counts a free entry too many (section Empty cycles). With gaps
  in any cycle and releases that yield to the ports in any cycle, every other check passes.
* The earlier pop rule and the earlier hold rule also pass every check at this size.
