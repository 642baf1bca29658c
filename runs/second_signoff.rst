Second sign-off runs
====================

Both runs used ``signoff run`` on the committed tree, from a separate checkout that shares the
build folder, the slice first.

Slice
-----

The slice of commit 970ae7e (timing repair after the tree at a 10 ps setup margin) was run whole
with ``--record`` at six threads and ended SIGNOFF PASS: 27 checks passed, and frozen, antenna,
rebuilt, levels, goals, faults and record had nothing to judge. runs/signoff.csv holds its
figures.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 120 windows; --seed draws others
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 18 pin shapes on M6
    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=49.87 period_ns=0.833 setup_slack_ns=0.002452 hold_slack_ns=0.01309
    SIGNOFF PASS inr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Setup is met by 2.5 ps at func SS and hold by 13.1 ps at FF, the static drop is 0.97% of the 1%
share, and mutants pass at 28 of 30 and 18 of 20 in control. The surviving mutants are a clock
gate's scan enable stuck at 1, one bit of the float lane's underflow compare, and two compares
of the operation table's key match.

Top
---

The top of commit cdbdd68 (the layout of ``runs/top_routing.rst``, final run) was run whole with
``--record`` at ten threads, in 5,050 s, and ended SIGNOFF FAIL with 22 checks passed. Its row is
in runs/signoff.csv.

Passed: lock, size, structure, placement, design, bench, grid, coverage, crossings, macros,
parasitics, electrical, slack, corners, power, gatesim, mutants (the same three survivors as in
the first run: ingress ``other_after[1]`` stuck at 1, reset synchronizer stage 1 stuck at 1, and
``force_slot[1]`` stuck at 0), exceptions, clocks, constrained, sdc and goals. Setup is met by
19.5 ps at func SS (111.9 ps in shift) and hold by 12.6 ps at FF, with the slices timed by their
views. LVS now passes (no short) but was reported as failed because its pending row, from the
first run, had nothing left under it; the row is removed.

Missed:

::

    OPEN  routing  5 of 10 items passed: 147 rule violations, all at y = 98.54 to 98.61 um,
                   the north edge of the south slices (Metal_Spacing/M5 51, VSS against the
                   wires into the slices' M5 pins; Lef58EolKeepOut/M4 57; ...)
    OPEN  drc      rule/M4.S.2: 10, all at y = 98.56 um
                   note: the deck ran on 319 of the die's 1593 windows
    OPEN  ir       drop/VDD: 3.0974 % (at most 2), 21.7 mV at u_table0.u_low.u_macro
                   drop/VSS: 3.5193 % (at most 2), 24.6 mV at u_table1.u_high.u_macro
    OPEN  equiv    macros: 32 of 6506 macro inputs differ from the synthesised netlist:
                   g_slice[7].u_slice/scan_in[0], ...
    OPEN  rtl      registers: 142 of 13615 registers' next states are undecided, with
                   differences elsewhere: u_dispatch.g_shadow[0].count_q[0], ...
    FAIL  levels   inr_slice: no run of its own has judged this GDS

The four-finger M9 straps took the drop at the slices' pins to 0.27% on VDD and 1.2% on VSS
(from ir/NET.voltage.csv). The worst points are now the tree-table register files, which reach
the grid only through the one or two 0.12 um M5 straps that cross each of them, and standard
cells beside them (up to 1.8% and 2.6%). A macro grid of denser M5 straps over the files is the
next fix; it was not run.

The levels miss is not a layout change. The slice was rebuilt before the top's run (a tools
change reruns every stage) and came out with the same DEF, netlist and views, but the GDS merge
writes the date into the file's header, so its bytes differ from the GDS that the slice's whole
run judged.

Not checked
-----------

The slice was not run whole again on its rebuilt GDS, so the top's levels check stays open.
