First placement of both levels
==============================

The first full-size runs of ``make place-slice`` and ``make place-top`` (RTL of commit 2124251,
flow of commit b581e4d) placed both levels on the designed floorplan. Timing is at SS with ideal
clocks, before the scan flops were swapped in; hold is at FF before any hold repair.

Slice outline
-------------

At the plan's 108 x 84 um the slice's cells filled 79% of the rows, against the 63% the
requirements start from, because the plan's estimate of 0.13 um2 a cell was low for this mix of
flops and adders. The slice was sized again to 117.018 x 91.8 um, a whole number of sites and
rows, which gave 62.5%. The top followed at 536.1 x 246.8 um (2.17:1).

Barred cells
------------

The flow's floorplan step repairs timing before it reads the list of barred cells, and put in
1,900 weak ``xp`` cells. A hook now applies the list first. The HB delay cells are barred until
the tree is built, because placement repair took them as long-wire buffers.

Tied slice number
-----------------

Giving ``slice_id`` the 333 ps budget of the bus inputs cost 164 ps, because it selects the
slice's valid bits and passes to ``res_bus``. It is tied at every placement, so it became a
four-cycle path, with an assertion in ``inr_slice`` that it never changes after reset.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS
     - TNS
     - Hold WNS
     - Utilization
   * - ``inr_slice``
     - 0.0 ps
     - 0.0 ps
     - -13.4 ps (register-file write pins)
     - 62.5%
   * - ``inr_top``
     - -512 ps
     - -2.95e6 ps (13,401 endpoints)
     - +7.2 ps
     - 36.4%

The top's worst paths ran from ``u_res_merge.update0_valid`` through the 256-entry flop copy of
each tree's mark into its write enables (about 30 levels), and from the tree-table read data into
the response merge's credits. Both were taken back to the RTL (see the record of the spine's
timing). Not run: clock trees, routing, extraction.
