Port budget reference on the routed top
=======================================

Release 1.2's first clean-checkout build that passed sign-off (commit b8b5897) left flat timing
2.5 ps short at SS, from ``s0_axis_tvalid`` into ingress 0's skid registers, and the top alone
read +1.7 ps at sign-off where the flow had read +11.8 ps. This record finds the cause of the
10 ps between the flow and sign-off, and the cause of the thin stream-input paths.

Readings
--------

Every reading below is of the routed top of the build named, at SS for setup and FF for hold,
func mode. "Flow" is the flow's own extraction in the flow's tool; "sign-off" is the sign-off
command's slack check (``signoff run ... --only parasitics,slack,clocks``, its own output
folder), and "flat" is ``make flat-timing`` on the routed netlists of both levels with the
sign-off command's SPEF of each.

The port budgets count from the register nearest the mean clock arrival (the sign-off
command's notes on timing), so which register the constraints pick depends on the wires the
timer holds when they are read. Probes on the release build of b8b5897, the same database read
three ways in the flow's tool:

::

    constraints read, then SPEF            reference u_west2.result_payload[0]     +14.5 ps
    SPEF read, then constraints            reference u_dispatch.g_shadow[1]...      +1.4 ps
    extract_parasitics, then constraints   reference u_west2.result_payload[0]     (no wire delays)

The sign-off command read +1.7 ps on the same path, from ``u_res_merge.waited[1][2]``. The
register that the flow picked arrives 13 ps earlier at SS on the extracted wires (584.0 against
597.1 ps, late), so every input port read 13 ps better in the flow than at sign-off.

Causes
------

- The routed repair ran ``extract_parasitics`` and read the constraints again, as its comment
  said, but the flow's timer keeps the earlier estimate until a SPEF is read: the register was
  picked without the routed wires, and the repair aimed its 10 ps at a reading 13 ps too kind.
- The stage report read the constraints before the SPEF, and so gave the same +11.8 ps.
- The routed top's stream inputs held 34 to 54 ps past hold at FF, against the 5 ps that the
  repair aims at, with hold cells on the same paths that bound setup: on
  ``s0_axis_tdata[81]`` an input buffer sized down to a delay cell drives 11 fF at a slew of
  260 ps, and a second delay cell follows (0.30 ns of the path at SS). Each hold repair before
  routing (after the tree and at global route) added cells for its own reading, and the routed
  repair, which reads the extracted wires, does not take them out.

Fixes and trials
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Flow setup / hold
     - Sign-off setup / hold
     - Flat setup
     - Spine hold cells
   * - b8b5897 (release build)
     - before
     - +11.8 / +8.7 ps
     - +1.7 / +8.5 ps
     - -2.5 ps
     - 3,740
   * - e772eab (working build)
     - routed repair and stage report read the SPEF before the constraints
     - +11.5 / +8.7 ps
     - +5.8 / +8.5 ps
     - +0.2 ps
     - 3,378
   * - e772eab, routed setup margin 15 ps
     - trial, not kept
     - +10.3 / +8.7 ps
     - not read
     - not read
     - not counted
   * - e772eab, routed setup margin 20 ps
     - trial, not kept
     - +10.1 / +8.7 ps
     - not read
     - not read
     - not counted
   * - e772eab, hold margin -15 ps before routing
     - trial, not kept
     - +5.3 / +5.0 ps
     - not read
     - not read
     - 2,632
   * - 678d21d's flow inputs (working build)
     - hold margin -30 ps before routing, 5 ps in the routed repair
     - +11.2 / +8.6 ps
     - +13.2 / +8.3 ps
     - +10.6 ps
     - 2,285

In that working build, whose flow inputs equal those of commit 678d21d, the routed repair left
the router with no violation after its cleanup, the slice budgets held in all eight contexts
(160 groups at SS, 80 at FF; the budgets check as of e772eab, which read the constraints before
the SPEF), flat hold read +8.3 ps
and flat shift +132.0 and +8.3 ps. The top's placement is unchanged (-63.7 ps after placement,
the ``inr_top_3_place_setup`` row). The slice is unchanged byte for byte: its routed repair
already read +19.4 ps setup and +10.0 ps hold on the extracted wires, so it changed nothing.

The sign-off figures of 678d21d above come from the slack check alone; the whole run of that
commit is the release run (Release 1.2).

Hold cells of the spine by class, ``flow/hold_report.py`` on the routed netlists of the builds
above:

.. list-table::
   :header-rows: 1

   * - Class
     - b8b5897
     - e772eab
     - 678d21d
   * - stream and response input ports
     - 1,305
     - 1,126
     - 687
   * - slice inputs
     - 945
     - 954
     - 627
   * - register to register
     - 1,232
     - 1,038
     - 779
   * - scan shift paths
     - 130
     - 130
     - 105
   * - register-file pins
     - 128
     - 129
     - 87
   * - total
     - 3,740
     - 3,378
     - 2,285

The views of each level are still written with the constraints read before the SPEF
(``flow/common/views.tcl``). The slice's three views and clock arrival tables written with the
constraints read after the SPEF instead (a trial on the build of e772eab) were equal byte for
byte to the committed order's, so the order was left as it is.
