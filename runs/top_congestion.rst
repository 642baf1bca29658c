Top global-route congestion
===========================

The first clock tree of the top met timing, but global routing failed with GRT-0116 on every
floorplan of the placed spine. The runs below were made with ``make route-top`` at eight
threads unless stated. Overflow is the router's last count of tracks over capacity. The maps
were read from the router's congestion report in 20 um bins.

Diagnosis
---------

The first run (50 um head, 61.02 um channel, placement density 0.60) ended with about 380,000
tracks of overflow. Two regions held it. The south end of the head was short of vertical tracks
by half again its capacity, because the response merge was held there next to its pins and its
8 x 33 return wires climbed the head from the channel. The channel west of station E2 was
short of horizontal tracks by a third. The cells there were mostly repair buffers on nets of
``u_res_merge``, whose 11,600 named cells were spread along the whole channel (1,000 to 1,900
in each 50 um of its length).

Moving the stream ports into the middle third of the west edge and lowering the density to
0.45 left 335,000 tracks (run A). A wider head and channel (60 and 71.82 um, at four threads,
run B) cut the head's share but not the channel's. Holding the result merge's flops in the
head, west of the tree tables, moved the whole overflow into the head (run D, 464,000 tracks,
head horizontal use 2.2 times capacity). With the 90 um head and both merges free (run E) the
overflow fell to 69,000 tracks, but the setup after the tree was -73 ps on the read of the
result merge's copy of the marks.

The cause was that copy: 8,192 flops of epoch, mark and window behind a 256-way read mux. It
now lives in a register file of its own (two trees a word, written with a bit mask, the write
of the same edge laid over the read), with only the 256 valid bits in flops. The spine's
movable cell area fell from 15,140 to 9,645 um2, and the overflow to 25,550 tracks (run F).
What remained lay at the column of tree-table files, whose pins faced the 3 um strip before
the slices, and around station E1.

.. list-table::
   :header-rows: 1

   * - Run
     - Head, channel (um)
     - Density
     - Change
     - Overflow (tracks)
     - Setup after the tree (ps)
   * - first
     - 50, 61.02
     - 0.60
     - response merge held under the head
     - about 380,000
     - -0.1
   * - A
     - 50, 61.02
     - 0.45
     - stream ports in the middle third of the west edge
     - 335,083
     - not read
   * - B
     - 60, 71.82
     - 0.45
     - as A, four threads
     - 297,059
     - not read
   * - D
     - 90, 61.02
     - 0.55
     - result merge held in the head, response merge free
     - 464,541
     - -60.7
   * - E
     - 90, 61.02
     - 0.45
     - both merges free
     - 68,780
     - -73.1
   * - F
     - 90, 61.02
     - 0.45
     - copy of the marks in a register file
     - 25,550
     - +0.6

Not checked
-----------

Runs A to E were stopped at global routing and their timing after the tree was read only from
the repair's last line. Run B rebuilt the slice at four threads in the shared slice folder,
so the slice was built again at eight threads afterwards.
