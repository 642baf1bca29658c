Release 1.4
===========

Release 1.4 is the build of commit c6a8285 from a clean checkout: ``git clone`` of the
repository into an empty folder beside the locked limits, ``build/`` a link to an empty folder,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It started at 15:11:38 and ended at
17:00:46 UTC, 109 min in all, beside other work on the machine. Both whole sign-off runs ended
SIGNOFF PASS, and every project check of the target passed, flat timing included: the target
ended with exit status 0.

It differs from release 1.3 (commit 3e7fd70) in three places. The top's flow balances the slices
by their registers' mean clock arrival, and its flow-mode constraints close the input setup
budgets 25 ps tighter (Flat timing and the top's clock tree). A slice pops around an
interlocked slot and the head's shadow counts its queue after the pop (Egress under overload and
the sustained rate). Completions pass held results one between two re-reads, a held result with
room asks for empty cycles after four cycles, and a held-result request leaves the scanner's
period running (the same record, and the design review's findings W1 to W8). The floorplan and
every other flow setting are those of release 1.3.

Verdicts
--------

::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    met   flat func slow setup: WNS 9.0 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat func fast hold: WNS 9.3 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat shift slow setup: WNS 138.3 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat shift fast hold: WNS 9.3 ps, TNS 0.0 ps, 0 violating endpoints

The lock check ran, since the clone stood beside the locked limits. ``--release`` was not run,
since ``signoff/pending`` still lists the placed-stage rows and the one short window of the
long bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.3
     - Slice, 1.4
     - Top, 1.3
     - Top, 1.4
   * - setup, func, SS
     - +21.8 ps
     - +29.1 ps
     - +3.3 ps
     - +14.4 ps
   * - hold, FF
     - +11.8 ps
     - +9.3 ps
     - +7.1 ps
     - +11.4 ps
   * - static drop, VDD
     - 0.91%
     - 0.93%
     - 1.22%
     - 1.27%
   * - static drop, VSS
     - 0.89%
     - 0.89%
     - 1.47%
     - 1.55%
   * - power, typical, workload
     - 17.08 mW
     - 17.81 mW
     - 202.9 mW
     - 210.9 mW
   * - leakage in that power
     - 0.065 mW
     - 0.067 mW
     - 0.139 mW
     - 0.185 mW
   * - synthesized standard cells
     - 36,279
     - 38,023
     - 60,891
     - 62,384
   * - routed standard cells
     - 41,500
     - 43,321
     - 80,834
     - 79,667
   * - hold buffers and delay cells
     - 1,081
     - 1,066
     - 3,229
     - 1,629
   * - utilization, routed
     - 65.8%
     - 67.7%
     - head 11.9%, channel 26.6%
     - head 13.3%, channel 25.8%
   * - global-route overflow over the adjusted capacity
     - 6
     - 2
     - 2,556
     - 1,593
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.6%
     - 99.8%, 99.3%
     - 99.6%, 99.1%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

The slice's survivors are 7 (the test enable of a lane's clock gate) and 92 (the tree compare of
the key match), both shown equivalent before (Mutants of the repaired slot logic), and 99 (the
limit on completions that pass held results). The top's are 5 (the ingress order compare, shown
equivalent before) and 103 (the slice queue's check of a release written behind a beat of each
bus). Both of the new ones got a case in the repairs run after the release commit (54004e6, and
11d41bd, which e31a27e runs on every slice), each seen to fail on its mutant. The queue's ordered list and pick added about 1,700
synthesized cells to a slice, whose routed cells now fill 67.7% of its rows against 65.8%, inside
the project's limit of 68%.

The project's own checks in the same target: the routed checks of both levels passed (no router
violation, utilization, SLVT share 13.0% in a slice, 15.5% in the top's own cells and 13.8% over
the engine, power sources, reserved M7 tracks, the slice budgets in eight contexts at 160 and 80
groups); the scan shift through 4 and 40 chains and the four-state reset run passed at both
levels; both routed netlists were proved equal to the RTL; and the spread drop analysis passed
(at most 0.59% at the slices' pins, 1.48% with the slice's own drop).

Flat timing
-----------

Every group meets setup at SS (slice +28.6 ps, slice to spine +82.3, spine to slice +101.4,
spine +9.0) and hold at FF (slice +9.3, slice to spine +54.6, spine to slice +64.5, spine
+9.7). The least setup margin is on the stream inputs into the ingress registers, which the flow
closes 25 ps inside their budget. The top alone meets setup by +14.4 ps and hold by +11.4 ps at
sign-off, and the flow read +10.6 and +11.8 ps on its own extraction.

After the run
-------------

On the same build: ``make picture``, ``make release-docs``, ``make handoff`` and ``make
regfile-timing``; ``flow/size_report.py`` and ``flow/hold_report.py`` wrote the size table of the
design plan and the hold count. The generated tables of the bus plan, the slice budgets and the
integration notes were written again and the pictures redrawn. The commits after c6a8285 add the
bench cases of the review findings and the two mutants, documents and records; none changes the
RTL, the constraints or the flow.
