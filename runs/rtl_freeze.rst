RTL freeze
==========

The RTL is frozen at commit e99b13a. Its last two changes came from reports of the first full
pass:

* The copy of epoch, mark and window that the mark updates read moved from 8,192 flops into a
  register file of its own, because the flop copy overflowed the top's global routing on every
  floorplan tried and its read missed setup by 73 ps after the tree (Top global-route
  congestion). The spine fell from 78,310 to 47,378 synthesized cells, and every bench run gave
  the same figures.
* The design's assertions are switched on by the testbench at the first core reset (testbench
  commit 3ab3e48), because the gate-level run of the slice from a random start state fired the
  response merge's reservation check at the first edge, before the distributed reset had reached
  it. The RTL itself is unchanged by this.

The outline at the freeze is 584.064 by 257.58 um (150,443 um2, 2.27 to 1), with a 90 um head,
a 61.02 um spine channel and slices of 119.016 by 97.2 um. Each slice's standard cells fill
66.4% of its rows when routed (5,992.5 of 9,021.4 um2, flow/check_utilization.py on the routed
slice of commit d779f0d). The head's rows are 16.4% and the spine channel's 32.7% full.

Coverage at the freeze, measured by the sign-off command: 99.8% of lines and 99.2% of branches
at the top, 100% of both at the slice, with the eleven bench runs; it runs in CI from here on.
Mutants: 28 of 30 over all modules and 19 of 20 in control logic at the top, 28 of 30 and 18 of
20 at the slice.

From the freeze on, an RTL change needs a reason from a report, a review or a failing test,
given in its commit and here.
