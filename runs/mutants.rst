Mutants at the top
==================

The sign-off command's mutant check first failed to run: every bench run failed on the RTL as
flattened for mutants, with every beat answered NACK_TREE. The simulator had left the bench's
continuous copies of its interface inputs out of its run-time schedule once the design was
flattened, so the ingress never saw the real TUSER. The bench now copies its inputs by a timed
process (commit 54d41a5).

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Change
   * - 54d41a5
     - 21
     - passed
     - first run
   * - 7977adc
     - 24
     - 15
     - directed cases: forced empty slot, register read under load, age clock past 4,096 units
   * - 1a57714
     - 26 (24 caught, 2 hung)
     - 16 (12 caught, 4 hung)
     - false loop in dispatch removed, so the prover set aside a mutant that shows only in scan
       mode
   * - 52ad01d
     - 27 (25 caught, 2 hung)
     - 16 (11 caught, 5 hung)
     - abort run checks the pauses of a busy slice's input

The survivors of commit 1a57714's run were the lane's leading-zero constant (the count is unused
when the difference is zero), the ingress order count (it never exceeds 2), the reset
synchronizer's first stage stuck at 1 (the core leaves reset one edge earlier, within the
specification), a release FIFO entry bit (no run has yet held two releases at once), and in the
control draw the idle-request drain count of slice 5, a forced empty slot and two queue entry
positions. The abort run's new case caught the drain count of slice 7 at commit 52ad01d. The
mutants.csv of each run lists its survivors.
