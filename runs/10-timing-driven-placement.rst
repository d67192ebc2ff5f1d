Timing-driven placement and slew repair
=======================================

Run 09 left the placed database 15.3 ns short. Its worst paths were not deep. A
weak gate drove several hundred um of wire at the kit's default transition limit
of 2.5 ns, so single stages cost 1.3 to 2.1 ns:

.. code-block:: text

     1    0.158    2.367    1.947    9.929 ^ _50778_/Y (sg13g2_o21ai_1)
     2    0.178    1.872    2.140   10.611 v _55924_/Y (sg13g2_a22oi_1)

Placement repair now works to flow-only limits of 0.75 ns transition and
1,000 um wire (``repair_max_transition`` and ``repair_max_wire_length`` in
``flow/settings.tcl``). Sign-off keeps the kit's and the SDC's limits. Global
placement is timing driven, and setup repair after detailed placement is a stage
of its own (``6_1_place_repair``). The bank channels were widened from 90 to
150 um at the same time, for the tower congestion of run 08.

Three variants ran from the same synthesis of the RTL of run 09, on the
3264 x 816 um core:

.. list-table::
   :header-rows: 1

   * - variant
     - WNS (ns)
     - TNS (ns)
     - cell area (um2)
     - utilization
   * - A: timing-driven global placement, gain buffering, 500 um wires
     - -1.13
     - -1,031
     - 998,798
     - 60.3%
   * - A, then setup repair
     - -0.23
     - -15.6
     - +0.1%
     - not read
   * - B: plain global placement, gain buffering, 1,000 um wires
     - -8.46
     - -11,164
     - 893,022
     - 53.9%
   * - C: timing-driven global placement, 1,000 um wires, no gain buffering
     - -1.46
     - -1,887
     - 847,416
     - 51.1%

Timing-driven placement is worth 7 ns on its own (A and C against B). It
already buffers the high fanout nets, so gain buffering on top of it added
150,000 um2 for 0.3 ns. The flow takes variant C. Its regions stay under the
60% of the base revision, the densest being the channel of B0 and B1 at 58.4%
and the center column at 57.6%.

With the bank word select of the writeback buffer registered a cycle ahead
(RTL change of this run), ``make place`` then gave -1.55 ns before setup repair
and 845,783 um2 (51.0%, just over the limit). The worst paths end at the
tracker entries and at the bank and tag addresses, through the decide logic.

Not run here: setup repair of variant C, the tree and routing. The outline is
sized again for the final RTL.
