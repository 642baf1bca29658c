Top routing
===========

The top of commit 88e0a9b routed with 778 router violations, and its GDS held 11 shorts. Global
routing had ended with 8,286 tracks of overflow, nearly all horizontal, in the spine channel
between x = 180 and 280 um, so detailed routing started from a layout that could not close.
The trial runs below placed and globally routed the top from the synthesized netlist of
that commit, with the slice views of commit d779f0d's layout, one setting changed at a time.
They ran from a scratch copy of ``flow/`` outside the Makefile at four threads (G, N and the
final run at eight). Overflow is the router's last count of tracks over capacity, read with the
router's congestion report in 20 um bins.

Cause and fixes
---------------

Most of the cells that crowded the channel were repeaters, not logic. The router's repair put
34,514 buffers on 29,277 nets at global routing, on every wire into or over a slice, to sharpen
edges against crosstalk (``RSZ-0038``, run C). The sign-off command times no crosstalk and no
limit asks for this, so the repair is turned off at the top (``tools/noise_cures.tcl``); global
routing then added 176 buffers (run L).

The channel itself was too narrow for the wires at station E1, where the broadcast buses enter
and leave the station's registers, the result bus and the response returns pass west, and the
result merge's logic spreads east from the head. At 71.82 um (eleven rows more) the overflow fell
from 7,685 to 1,283 tracks (runs A and B). Spreading each station over 36 um of the channel in
place of 24 took it to 410 (run C), while 48 um stopped global routing (run E) and a lower
placement density made it worse (run D). Stations under the slices' bus pins in place of
beside the gaps were worse at both channel heights (runs I, J, K).

Three rule clusters came from geometry, not crowding:

- The copy of the marks stood 48.6 um west of the tree tables, half an M5 track off their phase,
  since 5.4 um is 112.5 tracks. The router's vias onto its M4 pins then came 24 nm from the
  file's own M4 supply stripes: 100 of the 266 violations of run N. A whole 10.8 um step keeps
  the tables' phase, and that cluster is gone in the final run.
- The V8 arrays of the new M9 fingers (below) that fell at the end of an M8 landing left slivers
  of M8 under its minimum area (704 violations in run G). An array is now centred on the
  overlap and left out where the overlap is narrower than the array.
- The south slices' pin edge met the M4 tracks 32 nm from where the north slices' did, mirrored.
  The south row now moves 16 nm so that both match; the final run still has 133 markers along
  the south slices' pin edges (below).

Static drop: with single 1.6 um M9 straps the first whole run read 5.6% on VDD and 6.1% on VSS.
M9 may be at most 2 um wide, so each strap is now four fingers of 1.8 um, 1 um apart, and the
power sources are each finger under a pad. The whole run below gives the new figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run before it
     - Overflow (tracks)
     - Router violations
   * - A
     - channel 61.02 um, copy of the marks moved 5.4 x 9 um from the tables
     - 7,685
     - not routed
   * - B
     - channel 71.82 um
     - 1,283
     - not routed
   * - C
     - B, stations over 36 um
     - 410
     - not routed
   * - D
     - C, placement density 0.38
     - 1,740
     - not routed
   * - E
     - B, stations over 48 um
     - stopped (GRT-0232)
     - not routed
   * - F
     - C, channel 77.22 um
     - 364
     - not routed
   * - G
     - C, four-finger M9 straps, routed at eight threads
     - 410
     - 1,982 (704 M8 minimum area)
   * - I
     - C, eastbound stations under the slices' bus pins, stations scaled from their whole spread
     - 1,830
     - not routed
   * - J
     - I at 61.02 um
     - 18,720
     - not routed
   * - K
     - I, crosstalk repair off
     - 1,486
     - not routed
   * - L
     - K with the stations beside the gaps
     - 903
     - not routed
   * - N
     - L, V8 arrays on the overlap, routed at eight threads
     - 903
     - 266
   * - O
     - N with the stations scaled from the 2nd to the 98th percentile of their spread
     - 582
     - 303
   * - final
     - N, copy of the marks 10.8 x 4 um from the tables, south row 16 nm down (commit 2ff0d44,
       ``make route-top`` at eight threads, slice of commit 970ae7e)
     - 2,061
     - 129

Result
------

The final run's detailed routing ends with 129 router violations (133 markers in the report)
and extraction accepts the layout, so the top has a SPEF from the flow for the first time. No
marker is left at the copy of the marks. The markers lie along the north edge of every south
slice (y = 98.4 to 98.6 um): 51 are M5 spacing between the top's M5 supply straps and the wires
that rise into the slices' M5 pins, and the rest are M4 end-of-line and spacing rules at those
pins. The straps of one rail end 0.21 um above the south slices' edge, against 0.58 um below the
north slices' edge (read from the final DEF), and the north slices have no marker. Ending the
top's straps further from the south slices is the next fix; it was not run.

Not checked here: the trial runs A to O were not extracted or timed beyond the global route's
estimate, and the effect of the station spread alone (runs N and O) is within the run-to-run
difference.
