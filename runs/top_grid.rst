Top grid: strap ends and static drop
====================================

The top's whole run of commit cdbdd68 missed routing, DRC and static drop, all in the grid. This
record gives the cause and the fix of each and the trial runs that chose them.

Strap ends at the slices' pin edges
-----------------------------------

The sign-off router check read 147 rule violations, and the DRC deck 10 M4.S.2 markers, all at
y = 98.54 to 98.61 um::

    51 M5 spacing, 57 M4 end-of-line keep-out, 19 M4 end-of-line spacing,
    19 M4 spacing, 1 M4 corner spacing

The slices' signal pins are 0.084 um stubs on M3 and M5 at the edge that faces the channel. The
top's 0.12 um M5 straps stop at the last M6 strap that they meet, so where a strap ends depends on
the phase of the M6 straps against the slice's edge. Over the south slices the VSS straps ended
0.213 um above the pin edge, over the north slices 0.579 um (VDD) and 0.963 um (VSS) below it. A
0.12 um strap keeps 0.072 um from any other M5 shape, so it shadows 0.264 um of M5, and a pin in
that shadow is reached only by an M4 jog under the strap's end. At 0.213 um there is room for two
M4 tracks after the wide-metal spacing, against up to six pins under a strap.

The grid script now holds every strap back from each slice's north and south edge by one rule,
computed from the kit's M4 pitch and M5 spacing: one M4 track for each M5 track in a strap's
shadow (six), and two more for the end-of-line keep-out, 0.384 um in all. An M5 blockage of
that depth lies along both edges of every slice while the grid is drawn, and is removed after.
pdngen keeps the wide-metal spacing from the blockage, so a strap ends at least 0.456 um from a
pin edge whatever the row's phase. The south row's VSS straps now end 0.456 um from the edge;
the north row's ends were already beyond the rule and do not move.

Static drop
-----------

The whole run read 3.10% on VDD and 3.52% on VSS against the top's 2%, at the four tree-table
register files. Each file draws 6.6 mW (about 9.4 mA a rail at 0.7 V) in the run's power report,
so the four carry a third of the head's current in one column 8.4 um wide at x = 79.6 to 88 um.
Three causes were found:

- A file's M4 supply pins met the grid only where one or two 0.12 um core straps crossed it.
- The head's M6 and M8 straps end west of the slices, and the nearest VSS bump, at x = 94.83 um,
  stands over slice 0 and slice 4. Its M9 fingers start at x = 89.73 um, east of every head
  strap, so the files' VSS current came over M8 from the bumps at x = 44.83 um, 40 um west.
  The nearest VDD bump (x = 107.33 um) was likewise out of the head straps' reach.
- M8 was 1.6 um wide, where the kit allows 1.8 um with a single cut below.

The fixes are a macro grid over each file, with M5 strap pairs every 0.54 um on its M4 pins tied
to the six M6 straps over it, head straps on M8 that run on east over the slices to the first
finger of their own rail, and M8 at 1.8 um. Beside 1.8 um M8 a run of 1.8 um or more needs 1 um of
spacing. A head VSS strap passes a slice's VDD strap at 0.52 um, so its run beside it stays under
1.8 um (0.45 um here). A head VDD strap runs on to x = 104.03 um, centred between the slices'
VSS and VDD straps with a jog of at most 0.19 um.

The trial runs placed the top from the synthesized netlist of commit 5685315 with one grid change
at a time, from a scratch copy of ``flow/`` outside the Makefile at four threads. Their drop is
the router's own analysis (analyze_power_grid) on the placed database, with the sign-off run's
instance powers, the same sheet resistances and the same source points. On the layout of
commit cdbdd68 it read 3.23% and 3.42%, where the sign-off command read 3.10% and 3.52%.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
   * - base
     - layout of commit cdbdd68
     - 3.23%
     - 3.42%
   * - C
     - strap ends held back from the slices' pin edges
     - 3.23%
     - 3.43%
   * - A
     - C and a file grid at 2.16 um
     - 3.01%
     - 4.00%
   * - D
     - A and an M7 stub in every group of three over the top's own straps
     - 2.92%
     - 3.94%
   * - B
     - C and a file grid at 1.08 um
     - 2.38%
     - 3.36%
   * - E
     - B and the head's VSS straps on to the first VSS finger
     - 2.33%
     - 2.12%
   * - F
     - E and the head's VDD straps on to the first VDD finger
     - 2.08%
     - 2.12%
   * - H
     - F and M8 at 1.8 um
     - 2.02%
     - 2.08%
   * - G
     - F and a file grid at 0.54 um
     - 1.77%
     - 1.75%
   * - I
     - G and H, the head's VDD runs jogged clear of the slices' straps
     - 1.87%
     - 1.71%

The file grid at 2.16 um made VSS worse (run A): it takes the place of the core straps over each
file, whose runs across the whole head had tied the file's M6 straps to their neighbours. Denser
stubs (run D) gained little, so M7 keeps one stub in every second group. In every run from E
on, the worst points were the files, and no standard cell read more than 1.3%. At 0.54 um the files leave no M5 signal track over them, and the routed layout
of commit cdbdd68 had 474 M5 wire pieces there. M7 and the M5 tracks west of the column take
them.

G and H together were routed in the Makefile's flow at eight threads (netlist of commit 5685315).
Global routing ended with 909 tracks of overflow (2,061 before), and detailed routing left 9
violations, none at the slices' pin edges. All 9 were M8 spacing between a head VDD strap's run
over slice 0 or 4 and the slice's own VDD strap 0.9 um away over 12.95 um, since the rule holds
for shapes of one net as well. The run is now centred between the slices' straps, 1.08 um from
each, with a jog of at most 0.19 um at its joint (run I). The layout that the sign-off run judges
is the one after that fix.

Drop with the slices' current
-----------------------------

The trial runs and the sign-off run of the drop check alone (``--only ir,routing,grid`` on the
layout of commit 8afbee2, 1.88% on VDD and 1.50% on VSS) had the slices drawing no current:
their power comes from the slice's own whole run on the same GDS, and none was present. The
whole run of commit cdbdd68 was in the same state, since its levels check found no slice run on
that GDS. In the top's whole run on the layout of commit 8afbee2, after the slice's whole run had
passed on that GDS, each slice drew 49.9 mW (71 mA a rail) and the check failed::

    fail drop/VDD: 4.0096 % (at most 2), 28.1 mV at g_slice[1].u_slice (273.492, 217.977)
    fail drop/VSS: 4.3014 % (at most 2), 30.1 mV at g_slice[7].u_slice (521.604, 50.943)

The drop is spread over the grid, not at one point: no wire piece carries more than 7.6 mA, the
largest on M8 beside the bumps. The slices draw 4.3 W/mm2, 39 mW of each 49.9 mW in their
register files, and each bump of the 50 um tile feeds about 15 mA. The M7 stubs are not the
limit (2,736 a rail over each slice). The next attempt has to add upper metal over the slices:
a second M8 strap in the 3.98 um gap that one side of each landing leaves, and larger V8 arrays
under the pads. The chip's bump map is the other lever. The drop stays open.

Second attempt: block current, bridges and bump rows
----------------------------------------------------

The sign-off drop check models a hardened slice as one node, at the slice's centre, tied to the
middle of each of its M6 supply pin shapes. On the layout of commit 8afbee2 its current table
shows the current of every fed M6 pin rising from both ends of the pin to the slice's centre,
and the sum of current times resistance along the 0.288 um pins alone gives 27 to 31 mV of the
28.1 and 30.1 mV that the check reported. A slice's cells do not draw their current there: each
cell takes it from the rails of its own row, and the stubs along each pin (one every 0.384 um)
feed those rails where the cells are.

``flow/ir_spread.tcl`` (``make ir-spread``) solves the top's grid with that current in place.
Each slice cell's sign-off power (the slice's whole run, SRAMs with the specification's
1.2 mW added) goes to the stubs over its own columns in the fed straps that it spans, or in the
nearest one, through a small load on M6 at each stub. The top's own cells take their sign-off
power, and the bumps are the configuration's source points. Its lumped mode gives each slice its
whole power at one node instead; on the layout of commit 8afbee2 it read 28.07 mV (4.01%) on
VDD at slice 1 and 30.11 mV (4.30%) on VSS at slice 7, the sign-off check's figures. The spread
model read 6.32% on VDD, worst at slice 3's north rows, and 3.98% on VSS.

Two causes remained in the grid. Only every second M6 strap of a slice has an M8 landing, and
the landings of each slice end at its own edge, so an M9 strap over the 7 um gap between two
slices fed only one side. The VDD bump row at y = 262.5 um did not fit on the 268.38 um die, so
the north band from y = 212.5 um was fed from one side. The fixes:

- The landings of one strap row in neighbouring slices are joined across each gap on M8 (54
  VDD and 51 VSS bridges), with a 4 x 4 V8 array wherever a finger of the rail in the gap met
  neither landing (108 on VDD, none needed on VSS).
- The VDD rows start at y = 9.19 um, so six fit on the die, and the VSS pads take the first
  column of their straps and the rows halfway between: VDD at (7.33 + 50k, 9.19 + 50j) um and
  VSS at (19.83 + 50k, 34.19 + 50j) um. Pads of the two rails cannot share a row, since their
  straps are 12.5 um apart and a pad is 16 um wide.

The top was rebuilt with both fixes from the slice of the same commit (eight threads, routed
with no router violation). The drop below is from ``make ir-spread`` with the powers of
``--only power,ir`` runs of both levels on that build.

.. list-table::
   :header-rows: 1

   * - Layout
     - Model
     - VDD, slices' pins
     - VSS, slices' pins
     - Top's own cells
   * - commit 8afbee2
     - lumped (sign-off)
     - 4.01%
     - 4.30%
     - 1.92%, 1.78%
   * - commit 8afbee2
     - spread
     - 6.32%
     - 3.98%
     -
   * - bridges and bump rows
     - lumped
     - 3.51% (slices 1 and 5)
     - 4.26% (slice 6)
     - 1.77%, 1.78%
   * - bridges and bump rows
     - spread
     - 2.71% (slice 3)
     - 3.05% (slice 0)
     - 1.77%, 1.79%

The release build of commit d7ff075 has the same layout. On its whole runs the sign-off check
read 3.51% on VDD at slice 1 and 4.27% on VSS at slice 6, as the lumped mode did, and ``make
ir-spread`` gave the spread figures of the table again. With the slice's own 0.97% on VDD and
0.93% on VSS the worst totals are 3.68% and 3.98% against 3%. The worst VDD point is the east end of slices 3 and 7, beyond the last VDD column
at x = 557.33 um. The worst VSS points are the slices' outer rows, 29 um beyond the last VSS row
in the north and 24 um below the first in the south. Halving the resistance of one part of the
grid at a time in the spread model gives where the VSS drop lies:

.. list-table::
   :header-rows: 1

   * - Resistance halved
     - Worst VSS
   * - none
     - 3.05%
   * - M9
     - 2.31%
   * - M8 and V8
     - 2.41%
   * - M6, V6, M7 and V7
     - 2.68%
   * - M1 to M5 and their vias
     - 3.05%

The drop lies in the upper grid: about half in M9, a third in M8 and the rest in the stubs and
the slices' M6 pins. M9 is already at 58% of its width, four 1.8 um fingers of each rail in
every 25 um. A third attempt has to land M8 on all eighteen M6 straps of each rail (M8 at
1.7 um on a 5.4 um pair pitch with 1 um M7 jogs for VSS, a stub in every group), add M9 fingers
east of the last column, and bring bumps of both rails to the edge bands, which the 16 um pads
allow only with a strap pitch of 50 um per rail and both rails in each row. The drop stays open.

Third attempt: the register files' power
----------------------------------------

The specification takes each SRAM at an estimate of 1.2 mW, and the limits give the sign-off
power check that figure for the register file. The check adds it to the power that the file's
Liberty view gives, and the kit's view carries placeholder tables: 1.345 pJ on each rising and
falling edge of both clock pins, whether the file is read, written or idle. At 1.2 GHz that is
6.47 mW of internal power and 0.13 mW of leakage a file, so each file counted 7.8 mW, six and a
half times the estimate. The slice's power report of release 1.0 shows it::

    g_acc[0].u_acc.u_macro  fakeregfile_128x64  internal 6.469e-3 W  leakage 1.289e-4 W
    power_mw 49.908, macro_power_mw 39.047

So 39 mW of each slice's 49.9 mW, and 36 mW of the head's, came from the tables, and the engine
counted 493.5 mW where the plan's estimate is about 150 mW. The drop follows the current, and the
files' current is drawn where the files stand, which is also why the spread analysis read its
worst VSS point beside them.

``flow/macro_power_view.py`` (``make macro-views``) writes a view of the file under ``build/``
with every timing group of the kit's view and without its power groups and leakage. Both
configurations take the typical corner's view of the file from it, and power is taken at the
typical corner, so each file now counts the estimate alone. The slow and fast views, which
timing reads, stay the kit's. The layout does not change.

The figures below were taken on a copy of the release 1.0 build: ``--only power,ir`` of the
slice, ``--only power`` of the top, then ``make ir-spread`` in both modes. The lumped mode gave
the sign-off check's own figures on the release build to 0.01%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Register files at 1.2 mW
   * - slice power
     - 49.9 mW
     - 16.9 mW
   * - slice drop (sign-off)
     - 0.97% VDD, 0.93% VSS
     - 0.72% (VSS)
   * - engine power (drop analysis)
     - 493.5 mW
     - 197 mW
   * - top drop, lumped (as the sign-off check models a slice)
     - 3.51% VDD, 4.27% VSS
     - 1.21% VDD (slice 1), 1.86% VSS (the top's own cells)
   * - top drop at the slices' pins, spread
     - 2.71% VDD, 3.05% VSS
     - 0.50% VDD (slice 3), 0.59% VSS (slice 0)
   * - spread with the slice's own drop
     - 3.68%, 3.98%
     - 1.22%, 1.31%

The worst point is now the top's own cells along the channel's north edge under slice 1
(x = 220 to 270 um, y = 165 to 168.9 um), 13.2 mV on VSS. There the channel's top rows have VDD
stubs and an M8 VDD landing, but no VSS landing on M8 within the band, so their VSS current
runs along M5 to the next landing. That leaves 0.14% to the top's 2%, and it is the first place
to strengthen if the power grows.

The clean-checkout build of the same files (release 1.1, commit dff7b6c) gave the same figures
in its whole runs: the slice 0.71% on VDD and 0.72% on VSS, the top 1.21% and 1.86%, both
passing, and ``make ir-spread`` the figures of the table. The drop is closed.

VSS landing over the channel's north strap
------------------------------------------

The drop map of release 1.1 put the worst VSS point at ``_052711_`` (257.58, 166.86), 13.0 mV,
among the top's own cells in the channel's top rows under slice 1. Those rows have VSS on the M6
strap at y = 168.993 um, but the grid gave that strap no M8 landing. The stub script leaves a
VSS strap without M8 wherever a VDD landing stands within four landing widths, centre to centre,
and the north slices' first VDD landing at y = 172.077 um lies 3.084 um away, so the channel's
whole north strap (x = 1.32 to 579.24 um) went without. The nearest VSS on M8 was 10.8 um south,
and the band's current ran down the 0.12 um M5 straps, about 0.3 mA each.

The clash test now uses the landing width and the wide-metal spacing of M8 (1.8 and 1 um). The
two landings keep 1.28 um of metal between them, and the strap gets its landing with 1,505 stubs
on M7 and 92 V8 arrays, on the tracks and cut pitch of the others. On the layout of release 1.1
with only this change, the sign-off drop check read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With the landing
   * - VDD, worst
     - 1.21%, slice 1
     - 1.21%, slice 1
   * - VSS, worst
     - 1.86%, the top's cells at (257.58, 166.86)
     - 1.46%, slice 6 (lumped)
   * - VSS, the top's own cells
     - 1.86%
     - 0.91%
   * - VSS, band at x = 220 to 270 um
     - 1.86%
     - 0.88%

That trial routed with no router violation and passed the reserved-track, utilization and budget
checks. Its setup missed by 1.3 ps at sign-off on one endpoint away from the band, against
+6.5 ps before, since the new stubs moved the routing of a top with little margin; its sign-off
DRC was stopped unfinished. The landing went into release 1.2 with the rest of its changes.

In release 1.2 (commit b8b5897, its own layout), the whole sign-off run of the top read 1.21% on
VDD at slice 1 and 1.46% on VSS at slice 4, both at a slice's lumped node, and the top's own
cells 0.93% and 0.92%, worst at clock leaf buffers in the channel near x = 231 um. DRC passed.
The spread analysis read 0.49% and 0.59% at the slices' pins and 0.95% on both rails at the
top's own cells. The top's margin to its 2% share is now 0.54% on VSS, at the slices.

The release build of commit 678d21d, whose top differs from b8b5897 from the clock tree on, read
the same 1.21% and 1.46% at the slices in its whole sign-off run, 0.92% on both rails at the top's
own cells, and 0.94% and 0.95% there in the spread analysis.
