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
4. The response merge's flops and the stations' flops are moved into boxes at their planned
   places (the merge under the head beside the response pins, each station in its gap of the
   channel), held firm through global placement and released after it (flow/inr_top/anchor.tcl).
   On the netlist of commit 0122757 this gave -214.1 ps and -107.5 ns; the worst path became
   the result merge's 256-tree read multiplexer. A 100 um head on top of it gave -242.7 ps and
   -45.0 ns, and was not kept.
5. Dispatch's launch decisions got a default value (commit c528122), which removed a false
   combinational loop through the elaborated netlist. With it and the held flops the top placed
   at -88.4 ps and -3.4 ns (commit ebd1a54).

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
   * - (netlist of 0122757)
     - flops held during global placement
     - -214.1 ps
     - -107.5 ns
     - +12.5 ps
   * - ebd1a54
     - launch decisions with a default, flops held
     - -88.4 ps
     - -3.4 ns
     - +7.0 ps

The last run's worst paths run from the head check into the launch valids of bus 1 and the head
answers (-88.4 to -58.9 ps), into the egress data register (-53.7 ps), and across the APB
crossing into ``u_csr.table_write`` (-19.4 ps against its 800 ps bound). The spine is 2.6 times
its planned size in a 50 um head. The miss stands in the pending list. Not run: clock trees,
routing, extraction.
