First placement of the RTL
==========================

The full RTL went through synthesis, floorplan, scan replacement, power grid,
global placement with scan stitching, repair_design and detailed placement on the
first outline (core 3000 x 750 um). Every stage ran, and ``make ci-place`` failed
in the project's floorplan check:

.. code-block:: text

   cells                43435
   cell area um2       745034
   free core um2      1249582
   utilization          59.6%
   FAIL utilization 59.6% is over 51%
   FAIL region west strip density 61.8% is over 60%
   FAIL region channel B2-B3 density 64.7% is over 60%

Area
----

Synthesis gave 31,386 logic cells (flops and clock gates included) and 5,010
buffers from ABC, which the floorplan removes. The placed cell area splits as
follows on the second outline (3080 x 770 um), where the RTL had grown to 32,124
logic cells:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - scan flops
     - 6,588
     - 418,370
   * - logic
     - 22,880
     - 218,122
   * - ties
     - 6,901
     - 50,085
   * - repair buffers
     - 5,129
     - 48,628
   * - inverters
     - 2,599
     - 15,288
   * - clock gates
     - 57
     - 1,758

Scan flops are more than half of the area. Every IHP flop has a reset pin, so each
of the 5,349 flops without a reset gets its own tie, as do the 1,560 tied SRAM BIST
pins. ``repair_tie_fanout -max_fanout 8`` did not reduce the tie count, so the ties
stay one per pin.

Outline
-------

The outline follows from the measured area. The macros and their 5 um halos take
1,003,991 um2 whatever the outline. For 51% the free core must hold 752,250 / 0.51
= 1,475,000 um2, so the core is 2,479,000 um2, which is 3150 x 788 um at 4:1. The
towers and channels keep their sizes, and the center column grows to 1,441 um.

Timing
------

With ideal clocks, the flow-only SRAM clock leads and 5% derates, the slow corner
gives WNS -26.44 ns and TNS -62,780 ns on 3,899 failing endpoints. Hold is met
(+0.18 ns). ``repair_timing -setup`` on the worst endpoint moved WNS only to
-24.69 ns. Every one of the 20 worst paths starts at ``u_pipe.s2[8]``:

.. code-block:: text

   -26.442 u_pipe.s2[8]$_DFF_P_ -> g_bank[4].u_bank.din_issue[23]$_DFF_P_
   -26.257 u_pipe.s2[8]$_DFF_P_ -> g_bank[3].u_bank.write_issue$_DFF_PN0_
   -26.232 u_pipe.s2[8]$_DFF_P_ -> g_bank[4].u_bank.be_issue[2]$_SDFF_PP1_

The worst path has 41 logic cells and 21 repair buffers. Grouped by register, the
failing endpoints are:

.. list-table::
   :header-rows: 1

   * - endpoint registers
     - endpoints
     - worst slack (ns)
     - startpoint
   * - ``g_bank[*].u_bank.din_issue``
     - 512
     - -26.44
     - ``u_pipe.s2``
   * - ``g_bank[*].u_bank.be_issue``
     - 64
     - -26.23
     - ``u_pipe.s2``
   * - ``u_pipe.u_tracker.g_entry[*].stored``
     - 928
     - -24.70
     - ``u_pipe.s2``
   * - ``g_bank[*].u_bank.addr_issue``
     - 64
     - -21.00
     - ``u_pipe.s2``
   * - ``u_pipe.u_updq.drained_value``
     - 64
     - -18.81
     - ``u_pipe.u_updq.busy``
   * - ``u_pipe.u_updq.g_entry[*].stored_value``
     - 256
     - -18.52
     - ``u_pipe.s2``
   * - ``u_pipe.u_plru.bits``
     - 3 per bit
     - -17.42
     - ``u_pipe.s2``

The C2 decide cone (from the stage 2 register through the hit, hazard and victim
decision into the bank command, tracker and update queue writes) is about four
times the clock period. No placement or repair setting closes that, so the RTL must
be restructured before timing at placement means anything. The update queue's drain
path from ``u_updq.busy`` is a second, separate cone.

Unchecked
---------

Global routing, static IR drop and hold at the fast corner were not run.
