Scan insertion
==============

Full scan was added to both levels (commit 22d4e69): every functional flop becomes its SDFH twin
once the floorplan is built, with SE on ``scan_en``, and the chains are stitched by location
after the first global placement. The swap deletes and recreates each flop under its own name,
because the flop and its scan twin differ in pins. Chains are ordered in a west-to-east column
serpentine and stay in one clock domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops swapped
     - Chains
     - Cell area before and after
     - Setup WNS before and after
   * - ``inr_slice``
     - 6,414
     - 4 of 1,603 to 1,604
     - 5,135 to 5,659 um2 (+10.2%)
     - -0.2 to +10.4 ps
   * - ``inr_top``
     - 21,563
     - 0-31: 262 to 264 spine flops ahead of a slice chain, 1,866 to 1,867 in all; 32-38: 1,866;
       39 (``pclk``): 84
     - 13,254 to 14,977 um2 (+13.0%)
     - -493.1 to -491.7 ps

Ten flops stay plain: the six synchronizer stages of the APB crossing and the four stages of the
two reset synchronizers, which have asynchronous resets and no scan twin. ``scan_en`` got a
buffer tree of depth 9 in the slice and 13 at the top, with a largest fan-out of 46. The
floorplan check traces every chain through repair buffers and into the slice, and failed on the
unscanned slice and on a copy with one chain cut.

The scan flops took the slice to 68.9% of its rows, over the 58 to 68% band of the floorplan
check, so the slice was sized again to 119.016 x 97.2 um (commit e089658, 62.8%). Not run: a
shift simulation through the chains.
