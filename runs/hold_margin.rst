Hold repair margin and the remaining hold cells
===============================================

After the scan order and the hold budgets, the rest of the hold repair came from the margins that
the flows repair to: 15 ps (slice) and 10 ps (top) after the tree and after global route, and
10 ps in the routed repair of both levels. The 8 ps hold uncertainty and the 5% derate of the
constraints are kept.

Cause
-----

The routed repair's extraction read hold within 0.2 ps of the sign-off figures of release 1.1 at
both levels (slice +11.17 against +11.1 ps, top +12.67 against +12.5 ps), and flat timing read
the worst path inside a slice equal to the slice alone (+11.1 ps). A margin of 10 to 15 ps was
therefore mostly spent on paths that already met hold. The top's repair after global route of
release 1.1 shows it. It found 918 ends under the margin, and after its eleventh step the worst
of them met hold by 8.7 ps and stayed there, while the repair went on to put in 4,800 of its 7,944
hold cells to lift the others to 10 ps.

Fix
---

Both levels repair hold to 5 ps after the tree and after routing. The 5 ps covers the flow's
difference from sign-off seen above with room for flat timing, which can read hold inside a
partition 4 to 6 ps worse than the partition alone (the sign-off command's notes on closing). The routed repair now also reads the constraints
again on the extracted wires. The port budgets count from the register nearest the tree's mean
arrival, and the register chosen on the placement estimate put the repair's reading of the top's
stream inputs 8 ps above the routed report's (+5.8 against -2.2 ps); read again, the repair saw
-2.25 ps and ended at +8.7 ps. That re-read still picked its register without the routed wires,
since the flow's timer takes an extraction only once it is read back as SPEF; the repair now
reads it back first, and the top repairs hold to -30 ps before routing and to 5 ps in the routed
repair (Port budget reference on the routed top).

Results
-------

Hold cells by class (``flow/hold_report.py``, each chain traced through buffers and inverters
to the pins that launch and capture it), on the release 1.1 build (commit dff7b6c) and the release
1.2 build (commit 678d21d). The changes of this release act together, so the table gives the sum;
the spine's column includes the routed repair's reference register and the top's hold margin
before routing (Port budget reference on the routed top).

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, 1.1
     - Slice, 1.2
     - Spine, 1.1
     - Spine, 1.2
     - Engine, 1.1
     - Engine, 1.2
   * - scan shift paths
     - 2,686
     - 137
     - 1,290
     - 105
     - 22,778
     - 1,201
   * - register-file pins
     - 585
     - 539
     - 89
     - 87
     - 4,769
     - 4,399
   * - paths from a slice output
     - 0
     - 0
     - 2,516
     - 0
     - 2,516
     - 0
   * - paths into a slice input
     - 0
     - 0
     - 0
     - 627
     - 0
     - 627
   * - behind the level's input ports
     - 485
     - 101
     - 673
     - 687
     - 4,553
     - 1,495
   * - at the level's output ports
     - 4
     - 128
     - 0
     - 0
     - 32
     - 1,024
   * - clock-domain crossings
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - register to register
     - 606
     - 167
     - 5,134
     - 779
     - 9,982
     - 2,115
   * - all hold cells
     - 4,366
     - 1,072
     - 9,702
     - 2,285
     - 44,630
     - 10,861

What stays, by class:

- Register-file pins (539 in each slice, 87 in the spine). The kit's view asks 50 ps of hold at
  every pin, against about 38 ps from a flop's clock to output at FF, so each write data and
  address pin takes about one delay cell. A memory with a real hold time would need fewer.
- The top's stream and response inputs (687). Their hold budget of 0 ps at the ingress
  registers is the interface's, set in the Dushanbe-INR interfaces document.
- The slices' inputs at the top (627), which now pad to the raised input budgets where a context
  delivers earlier than the worst one, and the slice's outputs (128 in each slice), which pad to
  the raised output budgets where a pin changes earlier than in release 1.1.
- Register to register (167 in each slice, 779 in the spine), nearly all through logic, where
  two leaves of the tree differ in latency by more than the path's delay.
