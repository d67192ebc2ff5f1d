Outline from the measured area, and the scan enable tree
========================================================

Two changes followed the first placement (``03-first-placement.rst``).

Scan enable
-----------

The placed database of the 3150 x 788 um outline passed the floorplan check, but
its timing report showed the scan enable unbuffered:

.. code-block:: text

   g_bank[4].u_bank.din_issue[63]$_DFF_P_/SCE    2.51  205.99 -203.48 (VIOLATED)

Both modes hold ``scan_en`` constant by case analysis, and repair_design leaves a
constant net alone, so the net from the port reached all 6,604 SCE pins directly.
The detailed placement stage now lifts the case analysis on ``scan_en`` and
``test_mode`` for repair only, buffers every port with ``buffer_ports`` and then
runs repair_design. The worst slew fell to 3.42 ns on a single pin, and the
sign-off SDCs are unchanged.

Outline
-------

The port buffers (601) and the enable tree raised utilization to 52.1% on the
3150 x 788 um core. The outline was derived again from the placed area with the
same rule: 771,600 / 0.51 + 1,004,000 um2 of macros and halos is about 2,517,000
um2, so the core went to 3180 x 795 um. The RTL then grew to 7,118 flops and
reached 53.8% there, and the same rule (822,400 / 0.51 + 1,004,000 um2, about
2,617,000 um2) gave the present core of 3240 x 810 um. A later RTL change brought
the flops back to 6,624, which fills 47.2% of it.

.. list-table::
   :header-rows: 1

   * - core (um)
     - cell area (um2)
     - utilization
     - worst region
     - WNS (ns)
     - TNS (ns)
   * - 3000 x 750
     - 745,034
     - 59.6%
     - channel B2-B3, 64.7%
     - -25.38
     - -65,153
   * - 3080 x 770
     - 752,250
     - 55.0%
     - channel B2-B3, 58.9%
     - -26.44
     - -62,780
   * - 3150 x 788
     - 752,740
     - 50.8%
     - channel B2-B3, 53.7%
     - -26.12
     - -64,280
   * - 3180 x 795, enable buffered
     - 770,714
     - 50.4%
     - channel B2-B3, 58.6%
     - -24.66
     - -60,619
   * - 3180 x 795, 7,118 flops
     - 822,357
     - 53.8%
     - channel B2-B3, 58.4%
     -
     -
   * - 3240 x 810, 6,624 flops
     - 767,034
     - 47.2%
     - channel B2-B3, 55.7%
     - -26.57
     - -69,749

The RTL changed between these runs (31,386 to 33,916 logic cells and back to
32,558), so the rows are not a controlled comparison of outlines. The region limit of the base revision is
60% (65% for the final revision divided by its 1.08 growth), and the center column
is at 52.9% on the present outline. The outline stays a setting (``core_width`` and ``core_height`` in
``flow/settings.tcl``) until the RTL is frozen, and the floorplan check fails as
soon as the RTL outgrows it.

The 20 worst paths still start at ``u_pipe.s2`` and end at the bank command
registers, as in the first placement. The SRAM read paths meet with the modeled
0.9 ns clock lead:

.. code-block:: text

   -0.900   -0.900   clock network delay (ideal)
    5.432    4.532 ^ g_bank[0].u_bank.u_sram.u_sram/A_DOUT[63] (RM_IHPSG13_1P_256x64_c2_bm_bist)
             1.538   slack (MET)

Unchecked
---------

Global routing, static IR drop and the fast corner were not run.
