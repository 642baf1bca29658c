=======================
Dushanbe-INR interfaces
=======================

``inr_top`` takes contributions on two AXI4-Stream ingress ports, answers each of them with a
32-bit record on the response port, sends each completed operation's reduced vector on one
AXI4-Stream egress port and is configured over APB3. The answer to each contribution, the
arithmetic of the results and the order in which contributions are applied are specified in the
Dushanbe-INR design plan, sections Slot protocol, Arithmetic and Ordering.

Top-level ports
===============

.. list-table:: ``inr_top`` ports
   :header-rows: 1
   :widths: 20 7 7 9 8 49

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``s0_axis_tvalid``
     - 1
     - in
     - west
     - ``clk``
     - ingress port 0, a contribution is offered
   * - ``s0_axis_tready``
     - 1
     - out
     - west
     - ``clk``
     - ingress port 0 can take a beat
   * - ``s0_axis_tdata``
     - 256
     - in
     - west
     - ``clk``
     - contribution data, eight FP32, sixteen BF16 or eight INT32 values
   * - ``s0_axis_tuser``
     - 64
     - in
     - west
     - ``clk``
     - contribution header (ingress TUSER)
   * - ``s1_axis_*``
     - as port 0
     - as port 0
     - west
     - ``clk``
     - ingress port 1
   * - ``m_axis_tvalid``
     - 1
     - out
     - west
     - ``clk``
     - a result is offered
   * - ``m_axis_tready``
     - 1
     - in
     - west
     - ``clk``
     - the switch core can take a result
   * - ``m_axis_tdata``
     - 256
     - out
     - west
     - ``clk``
     - reduced vector, laid out as the ingress data
   * - ``m_axis_tuser``
     - 64
     - out
     - west
     - ``clk``
     - result header (egress TUSER)
   * - ``rsp_valid``
     - 1
     - out
     - south
     - ``clk``
     - a beat of one or two records is offered
   * - ``rsp_ready``
     - 1
     - in
     - south
     - ``clk``
     - the transport engine can take a beat
   * - ``rsp_data``
     - 64
     - out
     - south
     - ``clk``
     - first record in [31:0], second in [63:32]
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - north
     - ``pclk``
     - APB3 select, enable and direction
   * - ``paddr``
     - 12
     - in
     - north
     - ``pclk``
     - byte address
   * - ``pwdata``
     - 32
     - in
     - north
     - ``pclk``
     - write data
   * - ``prdata``
     - 32
     - out
     - north
     - ``pclk``
     - read data, valid in the cycle that completes a read without error, 0 otherwise
   * - ``pready``
     - 1
     - out
     - north
     - ``pclk``
     - high only in the last cycle of an access phase
   * - ``pslverr``
     - 1
     - out
     - north
     - ``pclk``
     - error response, valid with ``pready``, 0 otherwise
   * - ``clk``
     - 1
     - in
     - north
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - 1
     - in
     - north
     - none
     - core reset, active low, asynchronous
   * - ``pclk``
     - 1
     - in
     - north
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - north
     - none
     - APB reset, active low, asynchronous
   * - ``scan_en``
     - 1
     - in
     - north
     - none
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - 40
     - in
     - north
     - ``clk``, chain 39 ``pclk``
     - scan chain inputs, used in ``shift`` only
   * - ``scan_out``
     - 40
     - out
     - north
     - ``clk``, chain 39 ``pclk``
     - scan chain outputs, tied low before scan insertion

Chains 0 to 31 are the slices' chains (slice *s* has chains 4 *s* to 4 *s* + 3), chains 32 to 38
hold the spine's ``clk`` flops and chain 39 its ``pclk`` flops.

.. list-table:: External delays in ``func``
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Input and output delay
   * - ``s0_axis_*``, ``s1_axis_*``, ``m_axis_*``
     - ``clk``
     - 333 ps
   * - ``rsp_*``
     - ``clk``
     - 417 ps
   * - APB
     - ``pclk``
     - 4 ns

Ingress streams
===============

A beat is taken at a rising edge of ``clk`` at which ``tvalid`` and ``tready`` are both high, and
each beat is one contribution. ``tready`` does not depend on ``tvalid``. The data holds eight
32-bit elements (FP32 or INT32), element *k* in bits [32k+31:32k], or sixteen BF16 elements,
element 2k in [32k+15:32k] and element 2k+1 in [32k+31:32k+16].

.. list-table:: Ingress TUSER
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - tree
     - aggregation tree, 0 to 255
   * - [15:8]
     - epoch
     - configuration epoch of the tree that the sender assumes
   * - [31:16]
     - seq
     - sequence number of the operation within the tree
   * - [35:32]
     - child
     - index of the contributing child, 0 to 15
   * - [63:36]
     - reserved
     - ignored

Egress stream
=============

A result is one beat, taken at a rising edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are
both high. Once ``m_axis_tvalid`` is high, it stays high and data and TUSER hold until the beat is
taken, except at a core reset.

.. list-table:: Egress TUSER
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - tree
     - tree of the operation
   * - [15:8]
     - epoch
     - epoch of the operation's slot
   * - [31:16]
     - seq
     - sequence number of the operation
   * - [39:32]
     - parent
     - parent port from the tree entry read by the completing contribution
   * - [41:40]
     - op
     - operation, 0 sum, 1 min, 2 max
   * - [43:42]
     - dtype
     - data type, 0 FP32, 1 BF16, 2 INT32
   * - [63:44]
     - reserved
     - zero

Response port
=============

A beat is taken at a rising edge at which ``rsp_valid`` and ``rsp_ready`` are both high. Once
``rsp_valid`` is high, it stays high and ``rsp_data`` holds until the beat is taken, except at a
core reset. A beat carries one or two records. Two records come from two different sources, or
from one source when no other has a record waiting, the earlier of them in [31:0].
The record in [31:0] is never empty while ``rsp_valid`` is high, and a beat with one record has
kind 0 in [63:32].

.. list-table:: Response record
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - kind
     - answer, as below
   * - [3]
     - port
     - ingress port of the contribution, 0 for an abort
   * - [11:4]
     - tree
     - tree of the contribution or of the aborted slot
   * - [15:12]
     - child
     - child of the contribution, 0 for an abort
   * - [31:16]
     - seq
     - whole sequence number of the contribution or of the aborted slot

.. list-table:: Record kinds
   :header-rows: 1
   :widths: 8 18 20 54

   * - Code
     - Kind
     - Given by
     - Meaning
   * - 0
     - empty
     -
     - no record in this half of the beat
   * - 1
     - ACK
     - slice
     - the contribution was added, or allocated its operation
   * - 2
     - DUP
     - slice
     - the child had already contributed, nothing was added
   * - 3
     - LATE
     - head or slice
     - the operation has already completed
   * - 4
     - NACK_BUSY
     - head or slice
     - the sequence is more than eight past the mark, or the slot holds another operation
   * - 5
     - NACK_EPOCH
     - head
     - the epoch differs from the tree's
   * - 6
     - NACK_TREE
     - head
     - the tree is disabled or illegal, or the child is not in its child set
   * - 7
     - ABORT
     - slice
     - the scanner aborted the operation named by tree and seq

Outside a core reset, every accepted ingress beat gets exactly one record of kind 1 to 6 with its
port, tree, child and sequence. Every abort gets exactly one ABORT record. No other record is sent.
A record carries no epoch, so the transport engine discards records of contributions that it sent
in an earlier epoch, and matches the others on port, tree, child and sequence only. Every completed
operation gives exactly one result. After the contribution that completes an operation, every
contribution with its key and the tree's current epoch is answered LATE.

An ABORT voids every ACK of the aborted operation, so the transport engine must send every child
of it again, acknowledged or not. This is safe because the records of one slice leave in the order
of its decisions, so every ACK of the aborted operation reaches the engine ahead of its ABORT, and
every ACK after it belongs to a new allocation.

APB
===

The port follows APB3. A transfer has a setup cycle (``psel`` high, ``penable`` low) and an access
phase (``psel`` and ``penable`` high) that ends in the cycle with ``pready`` high. An access to a
register other than TREE_CMD has at most four wait states, and every access ends within 12
``pclk`` cycles of the start of its access phase. While the core is not ready (in and after a core
reset, until the end of the table sweep is seen on ``pclk``) every transfer completes in its first
access cycle with ``pslverr`` and has no effect. The testbench checks that rule for transfers whose
setup cycle begins 4 ``pclk`` cycles or more after the assertion of ``rst_n`` and after the release
of ``presetn``, since a transfer in the cycles just after a reset can wait for the synchronizers
first (section Resets at the ports). A transfer that completes with ``pslverr`` has no effect.
Accesses are 32 bits at addresses that are multiples of four, and the address is decoded on all
12 bits.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits and meaning
   * - 0x000
     - ID
     - RO
     - 0x494E5201
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] scanner enable. Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - [0] core ready, which reads 1 whenever a read succeeds. [1] a staged entry is not yet
       committed, set by a write to TREE_LO or TREE_HI and cleared by a TREE_CMD that completes
       without error. A refused commit leaves it set.
   * - 0x00C
     - TIMEOUT
     - RW
     - 0x00000000
     - [15:0] scanner timeout in units of 16 ``clk`` cycles, 0 meaning never. Other bits read 0.
   * - 0x010
     - TREE_INDEX
     - RW
     - 0x00000000
     - [7:0] tree that TREE_CMD acts on. Other bits read 0.
   * - 0x014
     - TREE_LO
     - RW
     - 0x00000000
     - staged entry bits [31:0]
   * - 0x018
     - TREE_HI
     - RW
     - 0x00000000
     - staged entry bits [63:32]
   * - 0x01C
     - TREE_CMD
     - WO
     -
     - 1 commits TREE_HI and TREE_LO to tree TREE_INDEX. 2 reads tree TREE_INDEX into TREE_LO
       and TREE_HI. The transfer completes when the table access is done. A commit that keeps
       the epoch of a live tree leaves its mark and window as they are (below).
   * - 0x040
     - COUNT_BEAT0
     - RO
     - 0x00000000
     - beats accepted on ingress port 0
   * - 0x044
     - COUNT_BEAT1
     - RO
     - 0x00000000
     - beats accepted on ingress port 1
   * - 0x048
     - COUNT_RESULT
     - RO
     - 0x00000000
     - results taken on ``m_axis``
   * - 0x04C
     - COUNT_ACK
     - RO
     - 0x00000000
     - ACK records taken on ``rsp_data``
   * - 0x050
     - COUNT_DUP
     - RO
     - 0x00000000
     - DUP records taken
   * - 0x054
     - COUNT_LATE
     - RO
     - 0x00000000
     - LATE records taken
   * - 0x058
     - COUNT_NACK
     - RO
     - 0x00000000
     - NACK_BUSY, NACK_EPOCH and NACK_TREE records taken
   * - 0x05C
     - COUNT_ABORT
     - RO
     - 0x00000000
     - ABORT records taken

The counters are 32 bits and wrap. A counter counts an event 2 ``clk`` cycles after it, and a
counter read returns the count of one cycle during the access, so it is exact when the block is
idle.

.. list-table:: Transfers that complete with ``pslverr``
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Effect
   * - any transfer while the core is not ready
     - none
   * - an address that is not in the map, or not a multiple of four
     - none
   * - a write to ID, STATUS or a counter
     - none
   * - a read of TREE_CMD, or a write of a value other than 1 or 2 to it
     - none
   * - a commit to a live entry, valid or not, that changes its epoch with a mark less than 8
       past the entry's current mark, or more than 32,767 past it, modulo 2\ :sup:`16`
     - none, the entry is unchanged

.. list-table:: Tree-table entry
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - the tree is enabled
   * - [2:1]
     - op
     - 0 sum, 1 min, 2 max, 3 illegal (the tree is treated as disabled)
   * - [4:3]
     - dtype
     - 0 FP32, 1 BF16, 2 INT32, 3 illegal (the tree is treated as disabled)
   * - [12:5]
     - epoch
     - current epoch
   * - [28:13]
     - child_set
     - bit *c* set when child *c* contributes
   * - [36:29]
     - parent
     - parent port, copied to the egress TUSER
   * - [52:37]
     - mark
     - completed mark, every sequence at or before it is complete
   * - [60:53]
     - window
     - bit *i* set when sequence mark + 1 + *i* is complete
   * - [63:61]
     - reserved
     - written as zero, ignored

A tree is live from the first commit that enables it until a core reset. A commit that keeps the
epoch of a live tree writes every field but mark and window, which keep the values that the
completions of that epoch gave them, so a read-modify-write of an entry never moves its mark
back. Any other commit writes the staged entry whole. Software therefore sets a new mark by
changing the epoch, which a live tree accepts only with a mark 8 to 32,767 past its own.

Slice ports
===========

Every ``inr_slice`` port is on the slice's channel edge (its south edge in its own frame), inputs
on the west part and outputs on the east part. Outputs are driven from registers, and inputs come
from the head's or a station's registers except ``ctl_res_free``, which the top makes from the
passing result bus in the same cycle. ``slice_id`` is tied at the top.

.. list-table:: ``inr_slice`` ports
   :header-rows: 1
   :widths: 20 7 6 10 7 50

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - west part
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - west part
     - ``clk``
     - synchronous reset from the distribution through the stations
   * - ``slice_id``
     - 3
     - in
     - west part
     - none
     - constant, 0 to 3 for N0 to N3, 4 to 7 for S0 to S3, pair *p* holding slices *p* and
       *p* + 4
   * - ``in0_bus``
     - 346
     - in
     - west part
     - ``clk``
     - broadcast bus of ingress port 0 at this slice
   * - ``in1_bus``
     - 346
     - in
     - west part
     - ``clk``
     - broadcast bus of ingress port 1 at this slice
   * - ``ctl_timeout``
     - 16
     - in
     - west part
     - ``clk``
     - scanner timeout in units of 16 cycles, 0 never
   * - ``ctl_scan_enable``
     - 1
     - in
     - west part
     - ``clk``
     - scanner enable
   * - ``ctl_res_free``
     - 1
     - in
     - west part
     - ``clk``
     - the result-bus slot passing this slice is free for it in this cycle
   * - ``ctl_res_stop``
     - 1
     - in
     - west part
     - ``clk``
     - the head forbids insertion in this cycle
   * - ``ctl_abort_grant``
     - 1
     - in
     - west part
     - ``clk``
     - one-cycle pulse granting one abort
   * - ``rsp_valid``
     - 1
     - out
     - east part
     - ``clk``
     - a record is offered, taken in the same cycle without a ready
   * - ``rsp_record``
     - 32
     - out
     - east part
     - ``clk``
     - response record
   * - ``res_bus``
     - 311
     - out
     - east part
     - ``clk``
     - head entry of the result FIFO, valid while the FIFO is not empty
   * - ``sts_result_waiting``
     - 1
     - out
     - east part
     - ``clk``
     - the result FIFO is not empty
   * - ``sts_idle_request``
     - 1
     - out
     - east part
     - ``clk``
     - asks the head for empty queue cycles (design plan, section Empty cycles)
   * - ``sts_busy``
     - 1
     - out
     - east part
     - ``clk``
     - a slot is active or done
   * - ``scan_en``
     - 1
     - in
     - west part
     - ``clk``
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - 4
     - in
     - west part
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - east part
     - ``clk``
     - scan chain outputs, tied low before scan insertion

A slice takes a contribution from a bus when the bus's valid bit of its ``slice_id`` is set, and a
release when ``in0_bus`` has ``release_valid`` set and ``release_slice`` equal to its
``slice_id``. In one cycle it queues bus 0's contribution, then bus 1's, then the release. Releases
are carried on ``in0_bus`` only. On ``in1_bus`` the same fields carry a gap: with
``release_valid`` set and ``release_slice`` equal to its ``slice_id``, the slice pops nothing from
its queue in the next cycle, and ``release_slot`` is ignored. It pops its result FIFO at the edge of
a cycle in which ``res_bus`` is valid, ``ctl_res_free`` is high and ``ctl_res_stop`` is low, and
the result is then on the bus. The head reserves one of the twenty entries that a slice's
response FIFO keeps for contributions for every contribution it launches, and one of the two that
it keeps for abort records for every grant it gives. It gives a grant only while the slice's
unused grants and its abort records not yet sent number fewer than two. Each launched contribution yields exactly one record, a release none.

.. list-table:: Broadcast bus word
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [345:338]
     - valid
     - bit *s* set when the contribution is for slice *s*, at most one bit set
   * - [337:331]
     - slot
     - slot within the slice, idx[9:3]
   * - [330:323]
     - tree
     - from the ingress TUSER
   * - [322:315]
     - epoch
     - from the ingress TUSER
   * - [314:299]
     - seq
     - from the ingress TUSER
   * - [298:295]
     - child
     - from the ingress TUSER
   * - [294:279]
     - child_set
     - from the tree entry
   * - [278:271]
     - parent
     - from the tree entry
   * - [270:269]
     - op
     - from the tree entry
   * - [268:267]
     - dtype
     - from the tree entry
   * - [266:11]
     - data
     - contribution data
   * - [10]
     - release_valid
     - a slot release is carried (``in0_bus``), or a gap (``in1_bus``)
   * - [9:7]
     - release_slice
     - slice of the released slot, or the slice that gets the gap
   * - [6:0]
     - release_slot
     - released slot; zero on ``in1_bus``

.. list-table:: Result bus word
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [310]
     - valid
     - a result is carried
   * - [309:307]
     - slice
     - slice that completed the operation
   * - [306:300]
     - slot
     - slot of the operation
   * - [299:292]
     - tree
     - egress TUSER tree
   * - [291:284]
     - epoch
     - egress TUSER epoch
   * - [283:268]
     - seq
     - egress TUSER seq
   * - [267:260]
     - parent
     - egress TUSER parent
   * - [259:258]
     - op
     - egress TUSER op
   * - [257:256]
     - dtype
     - egress TUSER dtype
   * - [255:0]
     - data
     - reduced vector

.. list-table:: Operation-table word (inside the slice)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - tree
     - key
   * - [23:8]
     - seq
     - key
   * - [31:24]
     - epoch
     - epoch of the operation
   * - [47:32]
     - arrival
     - Children received while the slot is active. While it is done, parent in [39:32], op
       in [41:40] and dtype in [43:42].
   * - [63:48]
     - age
     - age counter at the last ACK

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - two contributions to one slot in one cycle, one on each port
     - Both are checked against the tree table as it stood in their lookup cycles. Port 0's is
       decided first and port 1's later, against the slot as port 0's left it. With one
       key on a free slot they give ACK then ACK (another child), ACK then DUP (the same child) or
       ACK then LATE (port 0's completed the operation). With two keys on a free slot they give
       ACK then NACK_BUSY.
   * - a contribution and the release of one slot
     - A contribution accepted after the one that completed the operation and before the
       handshake of its result on ``m_axis`` meets the slot done (LATE for the operation's key,
       NACK_BUSY for another) or released. One accepted at that handshake, or later while the
       release waits for room in the slice's queue, can still meet the slot done. With the block
       otherwise idle, one accepted a cycle after the handshake meets it released. A retry of the
       completed key is answered LATE in every case, by the slice or by the head.
   * - a contribution and an abort of one slot
     - The slice decides them in some order, and the records of the slice show it. A contribution
       whose record precedes the ABORT record belonged to the aborted operation. One whose record
       follows it met a free slot and, if the head passed it, allocated a new operation.
   * - completion and abort of one slot in one cycle
     - Completion wins. The result is sent and no ABORT record is sent for the operation.
   * - a mark update and an APB commit of one tree
     - An update that has started writes first, then the commit writes the staged entry, whole
       or without mark and window as the section APB gives. Results that reach the head after the
       commit update the committed entry if their epoch matches it, whether it is valid or not,
       and are dropped otherwise. Their slots are released in both cases.
   * - a mark update and a lookup of one tree
     - A lookup sees every update whose copy write came in an earlier cycle. A contribution
       accepted at or after the handshake of a result on ``m_axis`` sees that result's update.
   * - an APB commit and a lookup of one tree
     - A lookup sees the old or the new entry whole, never a mix. A contribution accepted after
       the commit's ``pready`` sees the new entry.
   * - an APB read (TREE_CMD 2) and a lookup
     - The read uses port 0's copy, and port 0's lookups go first. The read takes a cycle with no
       port-0 lookup in either SRAM of that copy. After 16 cycles of waiting it takes the read
       port anyway, and port 0's lookup of that cycle is made again one cycle later, so port 0
       loses one cycle and every beat still sees its own entry. The read returns the entry with
       every write in flight at its read cycle.
   * - APB accesses and traffic
     - A write to CTRL or TIMEOUT has reached every slice when its ``pready`` rises. A counter
       read returns the count of one cycle during the access.
   * - results and responses of different operations
     - Their order is free, and so is the order of a result and the record of its completing
       contribution.
   * - records of one source
     - The records of one slice leave in the order of its decisions, and the head's answers to
       one port leave in the order of acceptance. Records of different sources may interleave in
       any order.
   * - two records in one beat
     - The order of two records of different sources is free. Two records of one source are in
       the order of its decisions.

Backpressure never loses a record or a result. With ``rsp_ready`` low, launches and abort grants
stop as the response FIFOs fill, and then the ingress ports stall. With ``m_axis_tready`` low, the
egress FIFO fills, the result bus stops, the slices' result FIFOs fill, and further completions
stay in their accumulators with their slots done until they can leave, while the ingress goes on.
Once the slices' result FIFOs are full, held results stall no port beyond a request raised
before, since a slice asks for empty cycles for them only while its result FIFO has room. While ``m_axis`` takes results, a busy slice
with a held result raises its idle request after four cycles of room without a re-read. The head
answers with gaps, cycles in which the slice pops nothing, and pauses the slice's input only when
the request lasts 12 cycles or the slice was paused within the last 64 (design plan, section
Empty cycles). Its held results leave round robin by slot, each after at most 259 other results
of its slice.

Resets at the ports
===================

The minimum length of each reset is derived in the design plan, section Resets, and the
testbench applies each reset at that length. Both clocks run during either reset.

.. list-table:: Ports around a core reset (``rst_n``)
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``s0_axis_tready``, ``s1_axis_tready``
     - Low from the assertion, without waiting for an edge.
     - Low through ``clk`` edge 130 and high from edge 131 (table below).
   * - ``m_axis_tvalid``, ``rsp_valid``
     - Low from the assertion. What was in flight is lost.
     - Low until new traffic produces a result or record.
   * - APB
     - An open transfer completes as the design plan, section Resets, gives for a reset of
       ``rst_n`` alone, and the core's registers, counters and tree table are reset.
     - Transfers complete with ``pslverr`` until core ready is seen on ``pclk`` (table below).

After a core reset every tree is disabled and not live with epoch, mark and window zero, every
slot is free, and every register and counter holds its reset value. A transfer that completed
without error is never undone except by a later core reset.

.. list-table:: Ports around an APB reset (``presetn``)
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - While ``presetn`` is low
     - After ``presetn`` rises
   * - ``pready``, ``pslverr``, ``prdata``
     - ``pready`` is low from the assertion, and ``pslverr`` and ``prdata`` from the next ``pclk``
       edge. An open transfer ends, and a write or table command may or may not have taken
       effect.
     - Low through ``pclk`` edge 5, while the synchronizers refill (table below). A transfer
       started in the first cycle after the rise is then served normally, and so is a transfer
       whose setup cycle fell inside the reset and that is still on the bus.
   * - streams and response port
     - Not affected.
     - Not affected.

The first transfer after a reset comes at a fixed edge. Edges are counted from the release:
edge 1 is the first rising edge of the reset's own clock after the reset pin rises. The release
must keep the synchronizer's recovery and removal times from that edge for the count to hold,
and the testbench keeps it 5 ps clear of every rising edge.

.. list-table:: First transfers after a reset
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Port
     - First transfer
   * - ``rst_n``
     - ``s0_axis``, ``s1_axis``
     - ``tready`` is high on both ports from ``clk`` edge 131, so the first beat is taken at
       edge 132. The two-stage synchronizer releases the head after edge 2, the sweep clears one
       address of every tree-table SRAM at each of edges 3 to 130, and the ingress register
       takes core ready at edge 131.
   * - ``rst_n``
     - ``m_axis``, ``rsp``
     - ``m_axis_tvalid`` and ``rsp_valid`` stay low until a beat taken at edge 132 or later gives
       a result or a record.
   * - ``rst_n``
     - APB
     - Core ready is registered in the register block at ``clk`` edge 131 and passes the
       two-stage synchronizer on the ``pclk`` side at the next two ``pclk`` edges. A transfer
       whose setup cycle ends at the third ``pclk`` edge after ``clk`` edge 131 or later is
       served, and one whose setup cycle ends earlier completes with ``pslverr``. A ``pclk``
       edge that falls within the synchronizer's resolution time of ``clk`` edge 131 can count
       as the first or not, so in silicon the boundary can move one ``pclk`` edge later.
   * - ``presetn``
     - APB
     - The two-stage synchronizer releases the bus side after ``pclk`` edge 2, and the bus side
       waits two more edges for its core-ready and acknowledge synchronizers to refill. It
       first decides on a transfer at edge 5. A transfer that it refuses then completes at edge
       6, one that it serves completes later, and none completes before edge 6.
   * - ``presetn``
     - streams, response port
     - Not affected.

Data outputs (``m_axis_tdata``, ``m_axis_tuser``, ``rsp_data``) are undefined while their valid is
low. Every control output (``tready``, ``tvalid``, ``rsp_valid``, ``pready``, ``pslverr``) is
known from the first edge of either reset.

Latencies and rates
===================

Every figure is counted in ``clk`` edges. A beat's edge is the rising edge at which its handshake
happens.

.. list-table:: Measured figures
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - Limit
     - Measurement
   * - response latency
     - at most 14
     - From the edge of a contribution's ingress beat to the edge of the ``rsp_data`` beat that
       carries its record, with the block otherwise idle and ``rsp_ready`` and
       ``m_axis_tready`` held high. The latency run measures it for a contribution to every one
       of the eight slices and for each head answer, and reports the worst. The design plan,
       section Pipeline and latency, derives the expected figure.
   * - result latency
     - at most 17
     - From the edge of the ingress beat that completes an operation to the edge of its
       ``m_axis`` beat, under the same conditions and over the same slices, reporting the
       worst.
   * - sustained rate
     - at least 2, 16,000 beats
     - Both ports hold ``tvalid`` high with contributions whose keys hash uniformly, to trees
       with child sets of 3 to 16, 64 operations open over 24 trees and the slices chosen
       uniformly, with the scanner enabled and no operation due, and ``rsp_ready`` and
       ``m_axis_tready`` are held high. After 1,000 cycles of warm-up, the beats taken on both
       ports in each window of 8,000 cycles, divided by its length. The run prints the rate to
       six decimals with the beats and cycles beside it, so that a count one beat short (15,999
       beats, 1.999875) shows. Every beat counts, whatever its answer, and the run also prints
       the stalled port cycles and the share of each kind.
   * - slice rate, distinct slots
     - 1.00
     - The scanner is disabled, both ports hold ``tvalid`` high, and every contribution passes
       the head checks and hashes to one slice, no slot recurring within eight consecutive
       contributions, and no operation completes before the window ends, since each completion
       brings a release into the slice's queue. The beats taken in a window of 1,024 cycles that
       starts 64 cycles after the first beat must number at least 1,023.
   * - slice rate, one slot
     - 0.50
     - As above with every contribution naming one slot. The window must hold 511 to 513 beats.
   * - abort time
     - 16 T to 16 (T + 1) + 160
     - With TIMEOUT set to T and the scanner enabled, no ABORT for a slot comes before 16 T
       cycles after the beat of the last contribution answered ACK for it. DUP and NACK answers
       do not renew the age. With the block otherwise idle and ``rsp_ready`` high, the ABORT
       record's beat comes within 16 (T + 1) + 160 cycles of that beat. With the slot's slice
       taking one contribution every second cycle and the block otherwise idle, it comes within
       16 (T + 1) + 400 cycles, because the scanner then reads one slot in every second
       cycle. With the slot's slice taking a contribution in nearly every cycle, whatever the
       pattern of its empty cycles, and ``rsp_ready`` high, it comes within 16 (T + 1) + 18,500
       cycles (design plan, section Empty cycles). These bounds hold for every T from 1 to
       65,535, for a slot that is the only one of its slice due. Each other slot of the slice
       due in the same pass can add about 5 cycles, the share of one grant round trip (design
       plan, section Aborts).
