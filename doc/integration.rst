=================================
Dushanbe-INR integration notes
=================================

Dushanbe-INR is delivered to chip integration as one hard block, ``inr_top``, which holds the
spine and eight placed copies of the hardened partition ``inr_slice``. Its ports, registers and
behaviour are given in the Dushanbe-INR interfaces document, and its floorplan and clocking in
the Dushanbe-INR design plan, sections Floorplan, Clocks and crossings, and Resets. The long buses
are documented in the Dushanbe-INR bus plan and the slice's budgets in the Dushanbe-INR slice port
budgets document. Figures below name the run that made them, all from release 1.5, the build of
commit 02cf5c7 from a clean checkout, unless stated otherwise.

Hand-off views
==============

``make handoff`` collects the views of one build under ``build/handoff/``. It depends on the
routed slice, the slice's views and the routed top, and rebuilds none of them when they are
current. ``make handoff-files`` does the packaging alone and fails when any view is missing.
The top's GDS already contains the eight slices, so the slice's own GDS, abstract and views
are needed only where the partition is read on its own.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 12 14 44

   * - File
     - Level
     - Corner or mode
     - Use
   * - ``gds/inr_top.gds``
     - top
     -
     - layout of the block with the slices merged, streamed into the chip
   * - ``gds/inr_slice.gds``
     - slice
     -
     - layout of the partition
   * - ``lef/inr_top.lef``
     - top
     -
     - abstract for chip placement and routing: pins, outline and obstructions on M1 to M9
   * - ``lef/inr_slice.lef``
     - slice
     -
     - abstract of the partition, obstructions on M1 to M6
   * - ``lib/inr_top_slow.lib``, ``lib/inr_slice_slow.lib``
     - each
     - SS, 0.63 V, 100 C
     - timing model for setup at the ports
   * - ``lib/inr_top_fast.lib``, ``lib/inr_slice_fast.lib``
     - each
     - FF
     - timing model for hold at the ports
   * - ``netlist/inr_top.v``, ``netlist/inr_slice.v``
     - each
     -
     - routed netlists, with ``inr_slice`` a module of its own, for flat timing, LVS and
       gate-level simulation
   * - ``spef/inr_top_SS.spef``, ``spef/inr_slice_SS.spef``
     - each
     - SS
     - parasitics of the sign-off extraction; a slice's file is read once for each instance
   * - ``spef/inr_top_FF.spef``, ``spef/inr_slice_FF.spef``
     - each
     - FF
     - as above, for hold
   * - ``sdc/inr_top_func.sdc``, ``sdc/inr_slice_func.sdc``
     - each
     - ``func``
     - constraints of the functional mode, ``scan_en`` held at 0
   * - ``sdc/inr_top_shift.sdc``, ``sdc/inr_slice_shift.sdc``
     - each
     - ``shift``
     - constraints of scan shift, every clock at 100 MHz and ``scan_en`` held at 1
   * - ``MANIFEST``
     -
     -
     - size and SHA-256 of every file, the source commit and the sign-off run of each level

The kit has a single set of extraction rules, so the SS and FF files of a level hold the same
parasitics. Both are given so that the timing of each corner reads a file of its own name.

Each mode's SDC is the level's constraints file with ``SIGNOFF_MODE`` set ahead of it, as the
sign-off configurations set it. The constraints take the mean clock arrival at the registers
from the sign-off command's SDC helper, which the chip's timer must also read. The timing
models are written one corner a session from the routed database and the flow's extraction,
with the functional clocks, ``scan_en`` left free and no drivers on the input ports, so that the
chip's own drivers apply. The top's models are written with the slices timed by the copies of
their views that hold each port to its budget, as the top was built, so paths through a slice
read its budget rather than its own slack. Each level's typical model is written as well, the
top's from the slice's own typical model, since no budget-held copy exists at typical; sign-off
judges timing only at SS and FF, so the typical models stay in the build and are not handed off.
Note that a timing model leaves out path exceptions given with
``-through`` or ``-to``, so it can be tighter than the block. The timing of record is flat
timing with the netlists, the SPEF of each corner and the SDC of each mode.

The manifest names the sign-off run of each level by the verdict, version, date and commit of
its report (``none`` for a field that the report lacks, or for a level with no report), and
says whether the files that the run judged, by the digests that the report keeps, are those of
this build. A manifest that ends with ``INCOMPLETE`` lists a view that is missing or empty,
and that hand-off must not be used.

Pins
====

Ingress and egress are on the west edge, the response port on the south edge and APB, clocks,
resets and scan on the north edge, all within the head's 90 um at the west end. The response
port lies inside the western third of the south edge, as the requirements ask. The pins are
rectangles of 0.084 by 0.024 um on M4 and M5 and 0.069 by 0.032 um on M6 at the die's edge. The
table is generated from the routed DEF by ``make release-docs`` (``flow/bus_routes.py``).

.. include:: pins.rst

The external delays that the block's constraints assume at these pins are given in the
Dushanbe-INR interfaces document, section Top-level ports.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns (100 MHz)
     - streams, response port, every register, counter and table, the slices
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - the APB handshake alone

``clk`` and ``pclk`` are asynchronous to each other, and the chip need not align them. Every register is on ``clk`` and is reached from APB through a four-phase request
and acknowledge whose two signals cross through two-stage synchronizers. Each stream and the
response port are timed to ``clk`` at the pin, and APB to ``pclk``. The clock tree of ``clk``
inside the block reaches the slices' ``clk`` pins about 190 to 235 ps after the port at SS (the
budget check of the release layout, in the Dushanbe-INR slice port budgets document), and the
port budgets of the slices count from that tree. The top's tree balances each slice by the mean
clock arrival over the slice's registers, about 228 ps after its ``clk`` pin at SS and 125 ps at
FF, so that the slices' registers and the head's take the clock within about 25 ps of each other
at SS, and the port budgets of the block count from the mean over all of them. A chip that
rebuilds the top's tree must balance the slices the same way, not by the slice view's longest
internal clock path.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is active low, may
be asserted asynchronously and is released through a two-stage synchronizer in its own domain.
The core reset then follows the broadcast bus east as a synchronous reset, so the slices enter and
leave reset one to three cycles after the head. Both clocks must run while either reset is
asserted. The release must keep the synchronizer's recovery and removal times from the first
rising edge of its clock.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum assertion
     - Effect of this reset alone
   * - ``rst_n``
     - 4 ``clk`` cycles (3.3 ns)
     - The ``clk`` domain returns to its reset state. Every contribution, record and result in
       flight is lost without an answer, every slot is free, every tree is disabled with epoch,
       mark and window zero, and the registers and counters return to their reset values.
       ``s0_axis_tready``, ``s1_axis_tready``, ``m_axis_tvalid`` and ``rsp_valid`` fall at the
       assertion. After the release the tree tables are swept for 128 cycles, and ``tready`` is
       high from ``clk`` edge 131. An APB transfer that the core had not acknowledged completes
       with ``pslverr`` within three ``pclk`` cycles after the APB side sees core ready low, and
       one that it had acknowledged completes with its own response or with ``pslverr``. Its
       effect is erased in either case, and APB transfers complete with ``pslverr`` until core
       ready is seen on ``pclk``. The ``pclk`` domain keeps its state.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - The ``pclk`` domain returns to its reset state and ``pready`` is held low. The transfer in
       flight ends, and a write or table command that the core had started is finished but not
       acknowledged, so it may or may not have taken effect. No register, counter or table entry
       is reset, and the streams and the response port are not affected. The first transfer after
       the release is decided at ``pclk`` edge 5.

Each length covers the distribution of the reset to its last flip-flop and the handshake that it
must clear in the other domain, as derived in the design plan, section Resets. The ports' figures
after each reset are given in the interfaces document, section Resets at the ports.

Software rules
==============

Software must enable a tree with its mark at the first sequence minus one, change a tree's
epoch before its operation, data type or child set, keep the scanner enabled with a nonzero
timeout across an epoch change, and start the new epoch's sequences at least 8 past the old
mark. A commit that keeps the epoch of a tree that has been enabled in it keeps the tree's mark
and window (interfaces, section APB), so a new mark takes a new epoch. The transport engine must resend every child of an operation that is answered ABORT.

Slice port budgets
==================

Every port of ``inr_slice`` but its clock, ``slice_id`` and its scan ports carries a budget that
counts from the mean clock arrival at the slice's registers. The budgets, their reference, the
worst of the eight placed contexts and the slack on both sides of the boundary are given in the
Dushanbe-INR slice port budgets document. The chip sees none of these ports, and needs the
budgets only to reuse the slice elsewhere.

Physical
========

The outline is 584.064 by 268.38 um (156,751 um2). The block routes signals on M1 to M7 and
carries its grid on M8 and M9, so the chip may route over it only on the reserved M7 tracks. The
slices inside use M1 to M6.

Reserved M7 tracks
------------------

On M7 the block makes signal tracks only on two tracks in three and leaves every track whose
index is divisible by three (x = 0.016 + 0.064 *n* um from the die's origin) to the chip's buses.
No shape of the block, supply included, comes within 0.048 um of the centre of such a track, so
the chip may place a minimum-width (0.032 um) wire on each of them over the whole block. The
reserved-track check of the routed top passes, and the count of M7 tracks that the top's own
wires take is given in the Dushanbe-INR bus plan, section Reserved M7 tracks.

Supply
------

The block has one supply net of each rail, ``VDD`` and ``VSS``, which it takes on its M9 straps.
Each strap is four fingers of 1.8 um, 1 um apart (10.2 um in all), running north-south from
y = 1.08 to 267.3 um, and the straps of each rail repeat every 25 um, 23 of each rail across the
die (routed DEF of release 1.5). M8 runs east-west under them, joined across the gaps between
slices, and reaches the slices' M6 supply pins through single-cut M7 stubs that keep clear of the
chip's tracks.

The block assumes one bump of each rail in every 50 by 50 um tile, counted from the die's
origin, each a 16 um pad over a strap of its rail, with the VDD pad centre at (7.33, 9.19) um and
the VSS pad centre at (19.83, 34.19) um within each tile, so that six rows of VDD bumps and five
of VSS bumps lie on the die. The points where a strap passes under the pad are the block's power
sources. The chip's bump map is not yet known, and the drop must be read again on it.

.. list-table:: Static drop by level, against the 3% per rail of the requirements
   :header-rows: 1
   :widths: 16 12 42 30

   * - Level
     - Share
     - Measured
     - Run
   * - slice
     - 1%
     - 0.73% on VDD (5.1 mV) and 0.74% on VSS, each slice at its own 17.4 mW
     - whole sign-off run of the slice
   * - top
     - 2%
     - 1.24% on VDD and 1.51% on VSS, each slice's power at one node, the top's own cells 1.04%
       and 0.98%; 0.51% and 0.59% at the slices' pins with each slice's current at its own
       stubs
     - whole sign-off run of the top; ``make ir-spread`` on the powers of both whole runs
   * - both
     - 3%
     - up to 2.25% (1.51% and 0.74%, added) as the sign-off check reads it, 1.33% (0.59% and
       0.74%) at the slices with the current at the stubs
     - the runs above

The figures are estimates. Each of the 45 SRAMs is taken at the specification's 1.2 mW, since
the kit's register file model carries only placeholder power tables. Sign-off reads the file's
power from a view without those tables (``make macro-views``) and adds the estimate. The engine
then draws about 209 mW. With the kit's tables it drew 493.5 mW and missed the top's share
(release 1.0). The worst point is on VSS, with 0.45% left to the top's share; the channel's north
VSS strap has its own M8 landing. If the SRAMs' real power is
higher than the estimate, the drop must be read again with it.

Register files
==============

The 45 SRAMs are the kit's ``fakeregfile_128x64``, whose only timing view is typical: 218 ps from
clock to read data, and 50 ps of setup and 50 ps of hold at every pin, slew and load. The block
scales the view's delays by the kit's own spread between corners, taken from its standard
cells: 1.60 at SS and 0.67 at FF, each with the 5% derate included (Register file derate, in the
project's run records). The block therefore closes with the timing below, which the chip's
memory must meet. Every timing figure that a path to or from a register file sets is an estimate
that rests on the typical view.

.. list-table:: Register file timing that the block closes with
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Corner
   * - clock to read data, latest
     - 348.8 ps
     - SS, 0.63 V, 100 C
   * - clock to read data, earliest
     - 146.1 ps
     - FF
   * - setup of address, data and enables
     - 50 ps
     - SS
   * - hold of address, data and enables
     - 50 ps
     - FF

With this timing the paths launched from a file meet setup at SS by 30.6 ps in the slice and
14.4 ps at the top, and the paths captured at a file meet hold at FF by 24.5 and 22.9 ps
(``make regfile-timing`` on the release build, sign-off extraction).

Scan
====

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, with ``scan_en`` high
in the ``shift`` mode and low in ``func``. Every chain but the last is on ``clk``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - flip-flops
     - length
   * - 0 to 31
     - slice *s* holds chains 4 *s* to 4 *s* + 3, each wired from its top port to the slice pin
       and back with no spine flip-flop
     - 1,657 or 1,658
   * - 32 to 38
     - the spine's 15,057 flip-flops on ``clk``
     - 2,151
   * - 39
     - the APB unit's flip-flops on ``pclk``
     - 84

The flip-flop counts are those of the routed DEFs (15,141 scan flip-flops in the spine, 6,629 in
each slice), and the shift simulation through every chain of both routed netlists passed in the
release run. The spine's seven chains are the longest and set the
shift time, 2,151 cycles at 100 MHz. Every
flip-flop inverts its data along the chain, because the scan flops of the kit have only an
inverted output. Synchronizer and reset-synchronizer stages are not on any chain. Every clock
gate takes ``scan_en`` as its test enable. Both resets are held high while shifting.

What the chip must provide
==========================

* ``clk`` at 1.2 GHz and ``pclk`` at 100 MHz in the functional mode, both at 100 MHz in scan
  shift, and both running during either reset.
* ``rst_n`` low for at least 4 ``clk`` cycles and ``presetn`` low for at least 4 ``pclk``
  cycles, each released clear of its synchronizer's recovery and removal times.
* ``scan_en`` at 0 in the functional mode and at 1 in shift, with the scan inputs driven and the
  outputs sampled only while shifting.
* The stream, response and APB partners with the external delays of the interfaces document at
  most, on the edges given above.
* One bump of each rail in every 50 by 50 um tile over the block's M9 straps, VDD centred at
  (7.33, 9.19) um and VSS at (19.83, 34.19) um within each tile, or a bump map that the block's
  drop is read again against. The drop shares are met on this map with each SRAM at the
  specification's 1.2 mW estimate.
* No chip wire over the block except on the reserved M7 tracks, at minimum width, and nothing on
  M8 or M9 over the block.
* A chip-level timer that reads the sign-off command's SDC helper with the block's constraints,
  since they take the mean clock arrival at the registers from it.
