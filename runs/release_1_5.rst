Release 1.5
===========

Release 1.5 is the build of commit 02cf5c7 from a clean checkout: ``git clone`` of the
repository into an empty folder beside the locked limits, ``build/`` a link to an empty folder,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. It started at 21:39:40 and ended at
22:26:38 UTC. Both levels were built to GDS, the slice's whole sign-off run ended SIGNOFF PASS,
and flat timing, the scan shift and four-state runs and the equivalence of both levels passed.
The top's whole run was stopped by the kernel's out-of-memory killer (a 9 GB sign-off process)
while a clean-clone CI run of the same commit shared the machine, and the spread drop check then
failed, since it reads that run's power. The target ended with exit status 2.

On the same build, with nothing else running, ``signoff run signoff/inr_top.toml -j 8 --record``
then ran from 22:53 to 00:26. It ended SIGNOFF FAIL: 25 checks passed, DRC and LVS among them,
and the four checks of the SDC audit (sdc, exceptions, clocks, constrained) ended in an error,
since the audit had not finished at its time-out of 60 minutes. At release 1.4 the same audit had
taken 54 of those minutes, and the spine now has 32,849 register data pins for it against
30,280. The top's configuration now sets ``patience = 5`` (commit 741e2ff), and the four checks
were started again alone on the same build (``--only sdc,exceptions,clocks,constrained``, at
00:08, beside the end of the whole run); that run had not finished when this record was written.
``make ir-spread`` passed on the whole run's power.

It differs from release 1.4 (commit c6a8285) in the RTL alone: gaps for idle requests, releases
that yield their queue room, twenty response entries, the withhold at once after a recent one,
and two timing changes of the head (Gaps for held results, release order and the sustained
rate). The floorplan, the constraints and every flow setting are those of release 1.4. Two
earlier layouts of the mends, clean clones of commits 08684bc and 042ff42, missed setup at the
routed top by 7.0 and 8.7 ps (flow extraction) and stopped before sign-off; a third, of commit
5a50238, met timing and failed the slice's structure check on seven unread inputs (bus 1's
release slot), which ``signoff/inr_slice.toml`` now lists under ``[[allow]]`` (commit 02cf5c7).

Verdicts
--------

::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL inr_top (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record
    ERROR sdc          0 of 1 items passed, 4198 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    met   flat func slow setup: WNS 11.2 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat func fast hold: WNS 10.0 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat shift slow setup: WNS 128.5 ps, TNS 0.0 ps, 0 violating endpoints
    met   flat shift fast hold: WNS 10.0 ps, TNS 0.0 ps, 0 violating endpoints

The lock check ran, since the clone stood beside the locked limits. ``--release`` was not run,
since the top is not signed off and ``signoff/pending`` still lists the placed-stage rows and one
run of the long bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.4
     - Slice, 1.5
     - Top, 1.4
     - Top, 1.5
   * - setup, func, SS
     - +29.1 ps
     - +19.4 ps
     - +14.4 ps
     - +21.3 ps
   * - hold, FF
     - +9.3 ps
     - +10.9 ps
     - +11.4 ps
     - +10.1 ps
   * - static drop, VDD
     - 0.93%
     - 0.73%
     - 1.27%
     - 1.24%
   * - static drop, VSS
     - 0.89%
     - 0.74%
     - 1.55%
     - 1.51%
   * - power, typical, workload
     - 17.81 mW
     - 17.36 mW
     - 210.9 mW
     - 208.8 mW
   * - leakage in that power
     - 0.067 mW
     - 0.064 mW
     - 0.185 mW
     - 0.177 mW
   * - synthesized standard cells
     - 38,023
     - 36,431
     - 62,384
     - 65,703
   * - routed standard cells
     - 43,321
     - 41,707
     - 79,667
     - 83,194
   * - hold buffers and delay cells
     - 1,066
     - 1,311
     - 1,629
     - 1,358
   * - utilization, routed
     - 67.7%
     - 66.2%
     - head 13.3%, channel 25.8%
     - head 12.8%, channel 28.0%
   * - global-route overflow over the adjusted capacity
     - 2
     - 0
     - 1,593
     - 2,300
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
     - 99.6%, 99.1%
     - 99.7%, 99.1%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20

The slice has 1,592 fewer synthesized cells than in release 1.4. Bus 1's release no longer reaches
the queue, and the queue's pop is gated by the gap alone. The spine has 3,319 more, mostly the
four more entries of each slice's response FIFO (1,024 registers) and the head answer's
registers. The mutants are those of the clean-clone CI of the same commit (Mutants of release
1.5). The clone was brought to commit 741e2ff during the top's whole run, to start the audit
again, so that run's mutant check, which passed, may have read the later bench with its
response-entry case.


Flat timing
-----------

Every group meets setup at SS (slice +16.8 ps, slice to spine +75.7, spine to slice +107.0,
spine +11.2) and hold at FF (slice +10.9, slice to spine +63.9, spine to slice +61.5, spine
+10.0). The least setup margin is on the egress data register ``m_axis_tdata``. The top alone
meets setup by +21.3 ps and hold by +10.1 ps in its whole run, and the flow read +17.1 and
+10.6 ps on its own extraction.

After the run
-------------

On the same build: ``make picture``, ``make release-docs``, ``make handoff`` (18 views, PASS) and
``make regfile-timing`` (every register file path met, with both derates); ``flow/size_report.py`` and ``flow/hold_report.py`` wrote the size table of the
design plan and the hold count. The generated tables of the bus plan, the slice budgets and the
integration notes were written again and the pictures redrawn. The commits after 02cf5c7 add the
response-entry case of the repairs run, the top's sign-off patience, documents and records; none
changes the RTL, the constraints or the flow.
