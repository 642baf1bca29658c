======================
Dushanbe-INR bus plan
======================

Every long bus of ``inr_top`` runs in the spine channel, the 71.82 um strip between the north and
south rows of slices. The head at the west end launches the two broadcast buses and the control
east, and receives the result bus, the eight response returns and the status from the east. Two
pipeline stations stand in each direction, in the spine channel where it passes the gap between
pairs 0 and 1 (E1 and W1) and the gap between pairs 1 and 2 (E2 and W2), as the Dushanbe-INR
design plan sets out in its sections Pipeline and latency and Channel and outline. Every slice has
all of its pins on its channel edge, so no bus crosses a slice and none needs a feedthrough.

This first draft rests on the routed top and slice. Lengths and repeater counts are taken from
the routed database and netlist, and the slack tables come from the flat timing of both routed
levels on the sign-off command's extraction. All of them are generated. The top's routing still
leaves 129 router violations along the south slices' pin edges, so the figures stand until it
routes clean.

Buses
=====

Pair *p* holds the north slice *p* and the south slice *p* + 4. Widths are in wires at the slice
pins.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 36 30

   * - Bus
     - Wires
     - Direction
     - Route and registers
     - Destinations
   * - ``in0_bus``
     - 346
     - east
     - launch register (stage 3), E1 (stage 4), E2 (stage 5)
     - pair 0 from the launch register, pair 1 from E1, pairs 2 and 3 from E2
   * - ``in1_bus``
     - 346
     - east
     - as ``in0_bus``
     - as ``in0_bus``; the 11 release wires are tied at the head, since releases go only on
       bus 0
   * - ``ctl_timeout``, ``ctl_scan_enable``
     - 17
     - east
     - shared by all slices, a register in E1 and in E2
     - as the broadcast buses
   * - ``ctl_res_stop``
     - 1 per slice
     - east
     - one stop per pair from the head, E1 carries three and E2 two
     - both slices of the pair
   * - ``ctl_abort_grant``
     - 1 per slice
     - east
     - one grant per slice, E1 carries six and E2 four
     - its slice
   * - ``rst_n`` (core reset)
     - 1
     - east
     - a register at the head for pair 0, E1, E2
     - as the broadcast buses
   * - ``res_bus``
     - 311
     - west
     - started empty at pair 3, gates at every pair, W2, W1
     - the head's egress FIFO
   * - ``ctl_res_free``
     - 1 per slice
     - local
     - made at each pair's gate from the passing result bus and the pair's turn
     - both slices of the pair
   * - ``rsp_valid``, ``rsp_record``
     - 33 per slice
     - west
     - slices 2, 3, 6 and 7 through W2 and W1, slices 1 and 5 through W1, slices 0 and 4 straight
       to the head without a register
     - the slice's response FIFO at the head
   * - ``sts_result_waiting``, ``sts_idle_request``
     - 2 per slice
     - west
     - as the response returns, with pair 0 registered at the head
     - dispatch and the result merge

``sts_busy`` has no user at the head yet, and its pins are left open. The scan chains and
``scan_en`` come from the north edge through the plain channels between slices and are not spine
buses.

Stations
========

E1 and E2 are ``inr_station_east``, which holds one ``inr_station_bus`` for each broadcast bus and
registers the control and the core reset beside them. A broadcast bus register clocks its 337
payload bits through a clock gate only in cycles in which the bus carries a contribution or a
release, and keeps its nine valid bits under reset. W2 and W1 are ``inr_station_west``, which
registers the result bus (its payload again behind a clock gate), the response records and
valids, and the status, for four slices in W2 and six in W1. The result bus has no other
register between pair 3 and the head, and ``inr_res_gate`` at each pair inserts a slice's result
into an empty slot through gates alone.

The placement holds each station's flops during global placement in a box of the spine channel
beside the gap between the two pairs, eastbound stations east of the gap's centre line and
westbound ones west of it, 11 um wide and as high as the channel less 2 um at each row. The logic
between them is placed freely. The table below is generated from the routed database, together
with the positions of the slice pin groups along each slice's channel edge.

.. include:: bus_segments.rst
   :end-before: .. repeaters

Layers
======

The top routes its signals on M2 to M7, and M8 and M9 carry the power grid. The channel's buses
run east-west on the horizontal layers M4 and M6, with M2 for short connections, and drop to the
slice pins on M5. The slice has its pins two tracks apart on M3 and M5, in the groups of the table
above; one track apart, the top's router found more nets than tracks along the slices' edges. The router can
take M3, M5 and M7 for the north-south jogs inside the channel. M7 is vertical, and the top uses
only the two tracks of each three that the chip does not own, at minimum width. The grid's M7
parts are single-cut stubs on one free track of every second group, so they never cover a reserved
track. The slices route on M1 to M6, so a top-level wire can pass over a slice only on M7. The
plan places no bus there. The check of the routed top's M7 (flow/check_tracks.py) finds no shape
on a chip track, but no check yet counts top-level wires over the slices.

The plan sizes the channel for 1,325 wires at its west end on M4 and M6, 61% of their tracks, and
because the result bus is shared, no segment further east carries more (the Dushanbe-INR design
plan, section Channel and outline). Routed at that height (61.02 um), the channel overflowed
around E1, where each station's 36 um of registers add their own inputs and outputs to the
passing buses, so it is now 71.82 um.

Repeaters
=========

Repeaters are the buffers and inverters that synthesis and the layout's repair put on the bus
nets. The tables give, for each segment, the buffers and inverters that lie on some path between
its two ends in the routed top netlist. Where an end is a head unit, the count includes that
unit's input buffering (for example the fan-out of a response record to the twelve entries of
its FIFO), so those rows are upper bounds for the bus itself. The slices' own port buffers are
not counted. A cell on the paths of two segments of one bus is counted once in the bus total
below.

.. include:: bus_segments.rst
   :start-after: .. repeaters
   :end-before: .. segments

Feedthroughs
============

None are planned. Each slice has every pin on its channel edge, each bus reaches a slice only
from the channel, and the head sits west of all slices. The plain channels between slices are
5 um wide and carry only scan and clock connections, so no bus passes through or between slices.

Segment lengths and slack
=========================

A segment runs from the registers or slice pins that drive it to the registers or slice pins that
it feeds. Its length is the Manhattan distance from the centre of the driving group to the centre
of each receiving slice's pin group or of the receiving registers, the largest over the slices
that it serves. Lengths are from the routed DEF. Segments of more than 200 um are E2 to pair 3
on both broadcast buses and the control, pair 3 to W2 on the result bus, the response returns
and the status, W1 to the head on the response returns, and slices 0 and 4 to the head, whose
responses reach the head's FIFOs without a station.

The slack of a segment is its worst path in the flat timing of both levels, setup at the slow
corner and hold at the fast corner, in the functional mode. A path is counted when it starts at
the segment's driving registers (or inside the driving slice) and passes its pins into the
receiving registers (or into the receiving slice), so a slice end includes the slice's own logic
behind its pin. Scan inputs of the receiving registers are left out, because the chains join many
of them to each other. The ``ctl_res_free`` rows take every path that reaches those pins. Because
the result bus has no register between pair 3 and W2, the free signal of pair 2 depends on pair
3's insertion in the same cycle, and its worst path runs from a result FIFO of pair 3 through both
gates into the output FIFO of a pair-2 slice. Only the flat timing sees such a path whole.

The flat timing links the top's netlist with the slice's own netlist under all eight instances,
annotates the top's SPEF and the slice's SPEF on every copy, reads the top's constraints in the
mode under test, and propagates the clocks. It fails on negative slack that the sign-off pending
list does not name, on a missing input, on a driver without parasitics and on any unexpected
warning. On the routed levels every segment meets setup and hold: the worst setup is 10.0 ps inside
a slice and 15.7 ps in the spine, and the worst hold 6.4 ps. Before routing, a development
reading with each level's placement estimate and ideal clocks had five segments missing setup at
the slow corner:

.. list-table:: Segments with negative setup slack under placement estimates, before routing
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Length (um)
     - Setup, SS (ps)
   * - ``ctl_res_free`` of pairs 2 and 3, from the result bus
     - within the pair
     - -42.8
   * - core reset, E2 to pairs 2 and 3
     - 231
     - -25.2
   * - ``in1_bus``, E2 to pair 3
     - 226
     - -23.9
   * - ``res_bus``, pair 0 to the head
     - 145
     - -15.0
   * - ``rsp_*``, slice 4 to the head
     - 203
     - -4.3

``make flat-timing`` runs the sign-off reading on the routed files, and ``make bus-segments``
then writes the tables below again. The tables below are from that reading on the layout of
commit d779f0d.

.. include:: bus_segments.rst
   :start-after: .. segments
