Release 1.1
===========

Release 1.1 is the build of commit dff7b6c from a clean checkout: ``git clone`` of the
repository into an empty folder beside the locked limits, ``build/`` a link to an empty folder,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It started at 07:40:37 and ended at
08:53:23 UTC, 73 min in all: both levels from synthesis to GDS with the routed checks in 6 min,
the slice's whole sign-off run in 13 min, the top's in 47 min, and flat timing, the scan shift
and four-state runs, equivalence at both levels and the spread drop analysis in 7 min. The
target ended with exit status 0.

It differs from release 1.0 (commit d7ff075) in the register files' power alone. Each file is
taken at the specification's estimate of 1.2 mW, since the kit's view of the file carries
placeholder power tables that sign-off had added to the estimate (record Top grid, Third
attempt). The layout is the same: the GDS, DEF and netlists of both levels have the bytes of
release 1.0.

Verdicts
--------

::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 2817 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s

The lock check ran, since the clone stood beside the locked limits. Run after it on the same
build, each with its own output folder:

::

    signoff run signoff/inr_slice.toml -j 4 --release   SIGNOFF PASS inr_slice: 29 passed
    signoff run signoff/inr_top.toml -j 8 --release     SIGNOFF PASS inr_top: 30 passed

The record check of each passed against the figures that the whole runs had just recorded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, func, SS
     - +8.6 ps
     - +6.5 ps
   * - hold, FF
     - +11.1 ps
     - +12.5 ps
   * - static drop
     - 0.71% VDD, 0.72% VSS
     - 1.21% VDD (slice 1), 1.86% VSS (the top's own cells)
   * - power (register files at 1.2 mW)
     - 16.9 mW
     - 196.7 mW
   * - synthesized standard cells
     - 35,518
     - 47,365
   * - routed standard cells
     - 43,522
     - 69,720

The project's own checks in the same target all passed: the routed checks of both levels (no
router violation, utilization, SLVT share, power sources, reserved M7 tracks, the slice budgets
in eight contexts over 160 groups at SS and 80 at FF), flat timing (func +18.6 ps at SS and
+3.4 ps at FF, shift +136.9 and +3.4 ps), the scan shift through 4 and 40 chains, the four-state
reset run at both levels, equivalence of both routed netlists, and the spread drop analysis
(0.50% on VDD at slice 3, 0.59% on VSS at slice 0, 1.31% at most with the slice's own drop; the
top's own cells 0.90% and 1.89%).

Against release 1.0 only the power and drop figures moved, and the drop check at the top, open
there, now passes. Every timing, size and layout figure of the README was compared with this run
and is the same.

After the run, on the same build at four threads: ``make release-docs``, ``make handoff`` and
``make picture``, 4 min together. The generated tables of the bus plan, the slice budgets and
the integration notes came out identical to those of release 1.0, as the layout is, and are
left as committed; the pictures were redrawn. ``make handoff`` wrote the 18 views, and its
manifest found both whole runs' judged inputs (35 of 35 and 40 of 40) equal to the build. It
names the commit with "(modified tree)", since the clone's ``runs/signoff.csv`` held the
figures just recorded.
