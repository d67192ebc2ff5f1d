Correlation of the flow's slack with sign-off
=============================================

On the layout of run 13b the flow read -0.44 ns after the tree, -2.99 ns at global
route and -3.72 ns with its own extraction, and sign-off read -4.54 ns. We fitted
the flow's wire model to sign-off's extraction and timed the same database of run
13b at each step again, so that only the parasitics differ.

Sign-off's parasitics
---------------------

Sign-off extracts once with the kit's OpenRCX pattern rules, with 20 ohm for each
cut from Via1 to Via4, and writes the same values into three SPEF files whose
header scales the capacitance: ``*C_UNIT 1.12 PF`` at the slow corner, 1 at typical
and 0.88 at fast. The resistance is not scaled. Its D_NET totals are ground plus
coupling capacitance, without pins, and the coupling is grounded at a factor of 1.

A least-squares fit over the routed lengths of run 13b (54,768 signal nets and
2,151 clock nets) against that extraction gave:

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance fitted (pF/um, typical)
     - stock
     - resistance fitted (kohm/um)
     - stock
   * - Metal2
     - 1.744e-4
     - 1.691e-4
     - 4.40e-4
     - 2.54e-3
   * - Metal3
     - 1.870e-4
     - 1.828e-4
     - 4.40e-4
     - 1.54e-3
   * - Metal4
     - 1.862e-4
     - 1.665e-4
     - 4.37e-4
     - 6.31e-4
   * - Metal5
     - 1.968e-4
     - 0.857e-4
     - 4.40e-4
     - 6.84e-4
   * - Via1 to Via4
     -
     -
     - 20 ohm
     - 2 ohm

The resistance fit is exact (the rules give a flat 0.44 ohm/um on Metal2 to Metal5).
The capacitance of single nets scatters from -26% to +52% (5th to 95th percentile)
around the fit, from their neighbours, with a total ratio of 0.998. The stock values
gave 0.82 of the extracted capacitance and 0.77 of the resistance, before the
slow corner's factor of 1.12. Clock nets differ from signal nets by at most 7% per
layer, so one set serves both. ``flow/rc.tcl`` now holds these values for all three
corners, scaled as sign-off scales them.

The ten worst endpoints
-----------------------

Slack in ns at the slow corner on the databases of run 13b, with the fitted wire
model. Placement and global route are estimates on ``9_global_route.odb``, whose
guides are stored with it. Extracted is the flow's own extraction of
``10_route.odb`` (written by a child session, read once per corner with the
corner's scale). Sign-off is the whole run of 13b on the final layout.

.. list-table::
   :header-rows: 1

   * - endpoint
     - placement
     - global route
     - extracted
     - sign-off
   * - g_bank[6].u_bank.addr_issue[2]
     - -0.750
     - -4.230
     - -4.540
     - -4.543
   * - g_bank[6].u_bank.addr_issue[3]
     - -0.690
     - -4.190
     - -4.510
     - -4.519
   * - g_bank[6].u_bank.addr_issue[7]
     - -0.690
     - -4.180
     - -4.490
     - -4.498
   * - g_bank[7].u_bank.addr_issue[2]
     - -0.540
     - -4.110
     - -4.460
     - -4.471
   * - g_bank[7].u_bank.addr_issue[0]
     - -0.590
     - -4.070
     - -4.450
     - -4.461
   * - g_bank[7].u_bank.addr_issue[5]
     - -0.560
     - -4.110
     - -4.450
     - -4.460
   * - g_bank[6].u_bank.addr_issue[0]
     - -0.700
     - -4.140
     - -4.450
     - -4.458
   * - g_bank[6].u_bank.addr_issue[4]
     - -0.630
     - -4.110
     - -4.450
     - -4.458
   * - g_bank[7].u_bank.addr_issue[1]
     - -0.590
     - -4.060
     - -4.450
     - -4.456
   * - g_bank[7].u_bank.addr_issue[4]
     - -0.540
     - -4.130
     - -4.440
     - -4.446
   * - design WNS
     - -0.996
     - -4.225
     - -4.535
     - -4.543

Causes of the differences:

- Placement to global route, about 3.5 ns. The global router already takes these
  nets far from their Steiner trees. On the worst path a nand3_1 drives a two-pin
  net between (1625, 454) and (1630, 658) um, whose Steiner length is 209 um. Its
  guides and its wires run west on Metal3 to x = 1293 um and back, 893 um in all,
  204 fF against 46 fF estimated, with a slew of 2.7 ns. Of the nets routed over
  1000 um, the median is 1.65 times its Steiner length and the 90th percentile 3.1
  times. No wire model per um can see this, so repair has to run on the global
  routes.
- Global route to extraction, 0.31 to 0.39 ns. Detailed routing lengthens the
  same nets again, and adds vias and coupling that the guides do not carry.
- Extraction to sign-off, up to 0.011 ns. The kit's technology LEF gives Via3 no
  resistance, where sign-off takes 20 ohm. The flow's extraction now sets it.
- Stock to fitted model: the stock vias were a tenth of the extracted ones, Metal5
  had half its capacitance, and the slow corner's factor of 1.12 was missing. With
  the stock model the same placement estimate read -0.05 ns on the worst endpoint.

The ECO's earlier figure of +0.13 ns came from ``extract_parasitics`` in a session
with two corners loaded. Its cause was not found. The flow no longer measures that
way: the extraction runs in a child session that writes one SPEF, and the ECO reads
it once per corner with the corner's factor, which gives -4.535 ns against
sign-off's -4.543.

What was not run
----------------

The ten endpoints were not traced through a run of the new flow to sign-off in
this record. Hold and the fast and typical corners were not compared.
