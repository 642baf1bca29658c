Slice clock tree and routing
============================

The slice was taken from placement to GDS with ``make route-slice views-slice`` at eight
threads: clock tree, repair after the tree with the port budgets counted from the built tree,
global and detailed routing, the router's own repair on extracted parasitics at both corners,
fill and the GDS merge. The views for the top (LEF and one Liberty file a corner, each written
in a session of its own, from the constraints without their driving cells) come from the routed
database and its extracted parasitics.

Register files on the register tree
-----------------------------------

The register files' clock pins are taken off the clock net before the tree is built, so that
the tree builder gives them no macro tree of their own. In the first routed run they were then
hung on their nearest leaf net. That leaf's wire and the files' pins slowed its flops to 347 ps
of clock slew at SS, over the 320 ps limit, on three clock pins (whole sign-off run, check
electrical). Each file now gets a copy of its nearest leaf buffer, driven from that buffer's
input and placed at the file's clock pins, and no pin is over a limit.

Results
-------

The tree has 243 to 256 ps of latency and 13 ps of skew in the tree builder's estimate, and
228 ps of mean arrival at SS in the sign-off run. Routing ends with no router violation. The
routed repair closes hold at FF with about 15 ps in hand and leaves setup within 5 ps of zero in
its own estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router violations
     - Pins over a limit
   * - first, leaf net, hold margin 15 ps
     - +3.5
     - -16.3
     - 0
     - 3 (clock slew)
   * - routed repair, hold margin 10 ps
     - +3.7
     - +10.6
     - 0
     - 3
   * - leaf buffer copies
     - +1.3
     - +12.8
     - 0
     - 0
   * - pins two tracks apart
     - -4.4
     - +14.8
     - 0
     - 0

The figures are the flow's reading after the routed repair (6_final, one extraction for both
corners); the sign-off command's own reading is in the README and ``runs/signoff.csv``.

The last row placed the slice's pins two tracks apart, since one track apart left the top's
router more nets than tracks along the slices' edges. Its setup reading of -4.4 ps is not yet
repaired.
