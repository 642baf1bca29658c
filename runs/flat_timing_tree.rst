Flat timing and the top's clock tree
====================================

Release 1.3 met timing at each level but missed flat timing at the head's ports: func setup
-27.0 ps at SS on ``rsp_data`` and ``m_axis_tdata``, hold -13.6 ps at FF on the stream inputs
(`Release 1.3`_ record). Flat timing counts the port budgets from the mean clock arrival over
every register of the engine, and about four in five of those registers are in the slices.

Cause
-----

The clock arrival at the registers of release 1.3's routed build, read in one flat session at SS
with the sign-off extraction of both levels (early and late arrival averaged, every register of
the top and every twentieth of each slice):

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock arrival (ps)
   * - slices
     - 514 to 607
   * - slice ``clk`` pins
     - 293 to 344
   * - ingress, dispatch, CSR
     - 578 to 598
   * - response merge, result merge
     - 578 to 628
   * - stations
     - 583 to 618

The slices' registers take the clock about 226 ps after their ``clk`` pin. The top's tree builder
balances a hardened block by the clock tree path arcs of its timing view, and the slice's view
takes them from its earliest and latest internal paths, 201 and 303 ps at SS, the latest through
the clock gates. The builder fed each slice pin so that the pin plus 303 ps met the top's own
registers, which left the slices' registers 40 to 80 ps ahead of the head's.

Mend
----

The top's flow times the slices with a copy of their views (``flow/slice_flow_view.tcl``). The
copy now writes both clock tree path arcs of ``clk`` from the slice's own table of mean register
arrival by clock slew (216 to 242 ps at SS, 117 to 132 ps at FF). With that alone, a trial on the
working build of the release 1.3 RTL (flow extraction of both levels):

.. list-table::
   :header-rows: 1

   * - Reading
     - Release 1.3
     - Tree from the mean
     - and input allowance
   * - slice registers (ps, SS)
     - 514 to 607
     - 546 to 610
     - 546 to 618
   * - head registers (ps, SS)
     - 578 to 638
     - 519 to 567
     - 534 to 564
   * - flat func setup (ps)
     - -27.0
     - -10.8 (stream inputs)
     - +8.8 (``rsp_data``)
   * - flat func hold (ps)
     - -13.6
     - +11.3
     - +8.3

The head's registers now lead the engine's mean by about 20 ps at SS, where the builder's
estimates and the extracted wires part. The top read alone counts its budgets from its own
registers and cannot see that, so the flow-mode reading of the top's constraints closes the input
setup budgets 25 ps tighter (``flat_allowance``). The sign-off modes keep the budgets as the
specification gives them. The slice budgets passed in all eight contexts on the second trial (160
groups at SS and 80 at FF).

The release 1.4 record gives the figures of the release build.

.. _Release 1.3: release_1_3.rst
