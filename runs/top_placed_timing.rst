Placed timing of the top level
==============================

After the scan flops were swapped in, the top missed setup at SS by 481.7 ps after placement
(commit e089658). Every worst path started at a tree-table SRAM read (240 ps clock to output)
and crossed the head on long wires, five maximum-length buffers and two load-slew buffers, into
the head check and from there into the head-answer FIFOs, the queue shadows and the response
credits.

Three changes followed, each judged at placement:

1. The four tree-table SRAMs were put in one column at the head's east edge, pins toward the
   channel (flow/inr_top/macros.tcl). Alone this gave -454.8 ps. Regions that held the dispatch
   and the response merge near the SRAMs made placement much worse (-954.9 and -813.8 ps) and
   were dropped.
2. The queue shadows and response credits are written from the launch register a cycle after
   the launch, head answers are written into their FIFO a cycle later, and the response merge
   registers ``rsp_ready`` (commit 37022a3, -364.4 ps). Head
   answers now take 5 cycles; contribution and result latencies are unchanged.
3. The flow's own reading of the SDC timed ``scan_en`` and the scan ports at the functional
   clock with no budget, which no mode of sign-off does (-364 ps into the slices' ``scan_en``,
   -284 ps at ``scan_out[29]``). Both keep only their hold check there now.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup WNS
     - TNS
     - Hold WNS
   * - e089658
     - scan flops in
     - -481.7 ps
     - -341 ns
     - +10.9 ps
   * - (working run)
     - SRAM column
     - -454.8 ps
     - -326 ns
     - +11.1 ps
   * - 37022a3
     - head results registered
     - -364.4 ps
     - -238 ns
     - +11.2 ps
   * - 0122757
     - scan ports in the flow's reading
     - -344.1 ps
     - -190 ns
     - +10.6 ps

The last run's worst paths run from ``rsp_ready`` (417 ps budget) and from the head check into
``u_rsp_merge``'s output and FIFO registers. The placer spreads the response merge and the west
stations 250 to 440 um east along the channel, 300 um from the response pins under the head,
while the west end is filled by the result merge's 8,456-flop mark copy. The spine is 2.6 times
its planned size, so the 50 um head cannot hold it. A trial with the head 100 um wide (an outline
of 2.31:1) halved TNS at about the same WNS; it was not adopted. The miss stands in the pending
list; pinning the stations at their planned places and a head wide enough for the spine as built
are the next steps. Not run: clock trees, routing, extraction.
