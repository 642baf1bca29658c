Release 1.0
===========

Release 1.0 is the build of commit d7ff075 from a clean checkout: ``git clone`` of the
repository into an empty folder, ``build/`` a link to an empty folder, then ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record``. It started at 03:46:42 and ended at 05:18:02 UTC, 91 min in
all: both levels from synthesis to GDS with the routed checks in 9 min, the slice's whole
sign-off run in 17 min, the top's in 58 min, and flat timing, the scan shift and four-state runs,
equivalence at both levels and the spread drop analysis in 7 min. The target ended with exit
status 2, because the top's run is not signed off and the spread drop fails.

Verdicts
--------

::

    SIGNOFF PASS inr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN inr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    OPEN  ir           0 of 2 items passed, 1272 s
            fail drop/VDD: 3.5139 % (at most 2), 24.6 mV at g_slice[1].u_slice (273.492, 217.977)
            fail drop/VSS: 4.2677 % (at most 2), 29.9 mV at g_slice[6].u_slice (397.476, 50.943)
    PASS  drc          3 of 3 items passed, 3465 s
    PASS  levels       1 of 1 items passed, 0 s

The lock check was not applicable in the clone, which has no locked copy beside it; ``signoff
lock`` in the working checkout passes. Run after it on the same build, ``signoff run
signoff/inr_slice.toml --release`` ended ``SIGNOFF PASS inr_slice: 28 passed`` (the record check
passed against the figures just recorded). The top was not run with ``--release``: its drop is
open, and a release run fails on an open item.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, func, SS
     - +8.6 ps
     - +6.5 ps (``s0_axis_tvalid`` to ``u_ingress0.skid_data[197]``)
   * - hold, FF
     - +11.1 ps
     - +12.5 ps
   * - static drop
     - 0.97% VDD, 0.93% VSS
     - 3.51% VDD, 4.27% VSS (open)
   * - power
     - 49.9 mW
     - 493.5 mW
   * - mutants caught
     - 29 of 30, 19 of 20 in control
     - 29 of 30, 20 of 20 in control
   * - coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.2%
   * - routed standard cells
     - 43,522
     - 69,720

The project's checks in the same run: no router violation at either level; utilization 66.0%
in the slice, 11.9% in the head and 22.4% in the spine channel; SLVT 10.7% in the slice, 11.5%
in the top's own cells and 10.9% over the engine; no M7 shape within 0.048 um of a chip track;
power sources match the outline (864 VDD and 720 VSS points); the slice budgets pass in all
eight contexts (160 groups at SS, 80 at FF); flat timing passes (func setup +18.6 ps at SS, hold
+3.4 ps at FF, shift +136.9 and +3.4 ps); the scan shift passes through all 4 slice chains and
all 40 top chains and the four-state run finds no unknown control output at either level; the
equivalence check proves both routed netlists equal to the RTL with scan_en at 0. The spread
drop analysis fails:

::

    VDD    g_slice[3] pins    18.96 mV  2.71%  with the slice's own 0.97%: 3.68%  FAIL over 2%
    VSS    g_slice[0] pins    21.34 mV  3.05%  with the slice's own 0.93%: 3.98%  FAIL over 2%
    VDD    top cells          12.39 mV  1.77%  pass
    VSS    top cells          13.33 mV  1.90%  pass

After the run, on the same build: ``make release-docs`` (2 min 56 s) regenerated the tables of
the bus plan, the slice budgets and the pin table; ``make handoff`` wrote the 18 views and their
manifest (``PASS  18 files in build/handoff/MANIFEST``), which records both runs' reports with
every judged input equal to the build; ``make test-ir-spread`` saw the lumped mode fail (VSS
4.27% at slice 6, as the sign-off check); ``make picture`` drew the README's pictures.

Against the README
------------------

The layout is byte for byte the one of a rebuild made earlier in the working checkout from the
same files at eight threads (same DEF of both levels and same top GDS), so the README's layout
figures, taken from these runs, hold for both. Against the figures that the README gave before
the release (layout of commit 8afbee2) the top's sign-off setup moved from +17.8 to +6.5 ps, its
hold from +12.6 to +12.5 ps, its drop from 4.01% and 4.30% to 3.51% and 4.27%, its power from
495.3 to 493.5 mW, its routed cells from 64,521 to 69,720, flat func setup from +15.7 to +18.6 ps
and flat hold from +8.1 to +3.4 ps, and the slice budgets went from 9 and 1 failing groups to
none. The slice's figures did not change. Every figure of the README now names this run.
