First whole sign-off runs
=========================

Each level was run whole with ``signoff run`` on the layout built at commit d779f0d: the slice
at commit f4ac32d with ``--record`` (four threads, 58 minutes), then the top at commit 347cbb7
(four threads). The slice's figures are in ``runs/signoff.csv``.

Slice
-----

The slice ended SIGNOFF FAIL with 25 checks passed. Its only miss of its own is setup:

::

    fail setup/func/SS: -0.002614 ns (at least 0), in0_bus[345] to
         u_queue.g_entry[4].u_gate.u_cell/ENA; 3 of 13251 endpoints miss, by 0.005436 ns in all

The path runs from the input port, which arrives 333 ps after the clock's mean arrival, to the
enable of a queue entry's clock gate, whose clock pin sits high in the tree. In the flat timing
of the top the same path meets by 10 ps. The checks gatesim and record failed only because their
pending rows had nothing left under them (the testbench's assertion fix and the ``--record``
run), and those rows are removed. DRC, LVS, equivalence, the RTL check, crossings, power (49.9
mW), static drop (0.97% against 1%), coverage (100% of lines and branches) and mutants (28 of
30, 18 of 20) passed.

Top
---

The top was run whole on the same layout with the slice's views and GDS. When this record was
written the run had reported every check but drc, mutants, levels and record; its figures
stand as read from its live output.

Passed: lock, size, design, bench, coverage (99.8% of lines, 99.2% of branches), placement,
macros, grid, antenna, crossings, electrical, parasitics, corners, slack, power, sdc,
constrained, exceptions, clocks and gatesim. Setup is met by 76.0 ps at SS and hold by 10.1 ps
at FF, with the slices timed by their views. The checks placement, macros, grid, antenna,
crossings, electrical, parasitics, corners, slack, power, constrained, exceptions, clocks and
gatesim were reported as failed only because their pending rows, written before the top was
routed, had nothing left under them; those rows are removed.

Missed:

::

    OPEN  lvs      fail shorts: 11 shorts: VDD to VSS to _013744_ to _013747_, net11564 to
                   net52371, net46549 to net51845, _043664_ to net47678, ...
    OPEN  routing  4 of 23 items passed: Short/M4, Metal_Spacing/M4 (192), Lef58EolKeepOut/M4
                   (108), ... mostly VDD against the nets at x = 33.3 um, y 65 to 96 um
    OPEN  ir       drop/VDD: 5.5999 % (at most 2), 39.2 mV at g_slice[1].u_slice
                   drop/VSS: 6.0963 % (at most 2), 42.7 mV at g_slice[5].u_slice
    OPEN  equiv    macros: 32 of 6506 macro inputs differ from the synthesised netlist:
                   g_slice[7].u_slice/scan_in[0], ...
    OPEN  rtl      registers: 148 of 13615 registers' next states are undecided, with
                   differences elsewhere: u_dispatch.g_shadow[0].count_q[0], ...
    OPEN  structure  unread_input: 56 unread inputs not listed under [[allow]]

The routing and LVS misses are the router's violations (signoff/pending, inr_top_route_drc).
Most lie at the pin edge of the result merge's copy of the marks, the register file placed west
of port 1's tree tables, where VDD on M4 meets the nets at its pins; the rest lie around station
E1. The equivalence and RTL checks see the slices' scan inputs rewired by the stitch, which the
RTL ties to the top's scan ports; the project's own equivalence check of the routed top, with
those pins open, proves the rest equal. The 56 unread inputs are the reserved TUSER bits, which
the configuration now allows.

The run ended after this record was first written, in 10,843 s, with SIGNOFF FAIL. Mutants
passed (28 of 30, 19 of 20 in control). The last three checks:

::

    OPEN  drc      3 of 6 items passed: M4.S.2 (10), M5.S.2 (2, at x = 33.28 um), M8.A.1 (24)
                   note: the deck ran on 307 of the die's 1534 windows
    OPEN  levels   inr_slice: build/signoff/inr_slice/report.json says FAIL
    OPEN  record   runs/signoff.csv has no row for inr_top

Not checked
-----------

The top's run was started before the configuration allowed the 56 reserved TUSER inputs, so its
structure check reports them; the allowance is in the configuration since. Neither run was
repeated on the final commit.
