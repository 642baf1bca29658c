Release 1.3
===========

Release 1.3 is the build of commit 3e7fd70 from a clean checkout: ``git clone`` of the
repository into an empty folder beside the locked limits, ``build/`` a link to an empty folder,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It started at 09:43:26 and ended at
11:09:48 UTC, 86 min in all. Both whole sign-off runs ended SIGNOFF PASS; the target ended with
exit status 2, because flat timing, one of the project's own checks, missed at SS and FF.

It differs from release 1.2 (commit 678d21d) in the RTL of the slot and table logic (Repairs of
the slot and table logic), in the testbench, the reference model and the pipeline model that go
with it, and in one setting of the top's routed repair (area weighed at 20 per period, which in
the end changed nothing on the failing path). The floorplan, constraints and every other flow
setting are those of release 1.2.

Verdicts
--------

::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS inr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  flat func slow setup: WNS -27.0 ps, TNS -395.5 ps, 40 violating endpoints
    FAIL  flat func fast hold: WNS -13.6 ps, TNS -687.8 ps, 267 violating endpoints
    met   flat shift slow setup: WNS 142.8 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL  flat shift fast hold: WNS -13.6 ps, TNS -687.8 ps, 267 violating endpoints

The lock check ran, since the clone stood beside the locked limits. The flat timing misses are
now rows of ``signoff/pending`` (commit 22aaacd); with them listed, ``make flat-timing`` on the
same build passes as listed misses. ``--release`` was not run on this build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.2
     - Slice, 1.3
     - Top, 1.2
     - Top, 1.3
   * - setup, func, SS
     - +31.3 ps
     - +21.8 ps
     - +13.2 ps
     - +3.3 ps
   * - hold, FF
     - +9.3 ps
     - +11.8 ps
     - +8.3 ps
     - +7.1 ps
   * - static drop, VDD
     - 0.79%
     - 0.91%
     - 1.21%
     - 1.22%
   * - static drop, VSS
     - 0.73%
     - 0.89%
     - 1.46%
     - 1.47%
   * - power, typical, workload
     - 16.92 mW
     - 17.08 mW
     - 195.2 mW
     - 202.9 mW
   * - leakage in that power
     - 0.065 mW
     - 0.065 mW
     - 0.119 mW
     - 0.139 mW
   * - synthesized standard cells
     - 35,444
     - 36,279
     - 47,783
     - 60,891
   * - routed standard cells
     - 40,626
     - 41,500
     - 63,778
     - 80,834
   * - hold buffers and delay cells
     - 1,072
     - 1,081
     - 2,285
     - 3,229
   * - utilization, routed
     - 64.5%
     - 65.8%
     - head 12.2%, channel 20.5%
     - head 11.9%, channel 26.6%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.8%, 99.2%
     - 99.8%, 99.3%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The slice's three new survivors of this run (scan counting of the idle request) are caught by the
abort run's case of commit e6cbfbb; the slice's function checks on commit d4184d2 then read 29 of
30 and 19 of 20 (Mutants of the repaired slot logic). The spine grew by about 13,000 synthesized
cells, nearly all in the response merge, whose slice FIFOs have 18 entries and two read ports.

The project's own checks in the same target: the routed checks of both levels passed (no router
violation, utilization, SLVT share, power sources, reserved M7 tracks, the slice budgets in eight
contexts); the scan shift through 4 and 40 chains and the four-state reset run passed at both
levels; both routed netlists were proved equal to the RTL; and the spread drop analysis passed
(at most 0.57% at the slices' pins, 1.46% with the slice's own drop; the top's own cells 0.90%
on both rails). Flat timing missed as above.

Flat timing
-----------

Every group inside the engine meets setup at SS (slice +22.1 ps, slice to spine +53.5, spine to
slice +82.4) and hold at FF; the misses are all at the head's ports. On ``rsp_data[2]`` the
output register takes the clock at 639.3 ps at SS, and the reference that the port budgets count
from, the register nearest the mean arrival over the engine, takes it at 512.3 ps, so the
417 ps output budget leaves the path 27.0 ps short. On ``s1_axis_tdata[114]`` at FF the capturing
register takes the clock at 371.6 ps against a reference at 300.1 ps, and the hold budget of
0 ps leaves it 13.6 ps short. In release 1.2 the engine's mean arrival came 88 ps after the head's
input registers (Port budget reference on the routed top). The top's clock tree builder read the
slice's clock pin with the view's latest internal path (303 ps, through the clock gates) and
reached the top's own registers at 308 to 635 ps; why the head's registers now follow the
slices' by 70 to 130 ps was not found in this release. The top alone, whose reference is a
register of the head, meets setup by +3.3 ps and hold by +7.1 ps at sign-off.

After the run
-------------

After the run, on the same build: ``make release-docs`` (with the flat timing rows listed),
``make picture`` and ``make handoff``; ``flow/size_report.py`` and ``flow/hold_report.py`` wrote
the size table of the design plan and the hold count from the same build. The generated tables of
the bus plan and the slice budgets were written again and the pictures redrawn. The repaired
RTL's bench figures over seeds 1 to 12 are in Repairs of the slot and table logic.
