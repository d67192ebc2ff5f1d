Clock tree with SRAM clock lead
===============================

The first clock tree was built on the placed database of the present RTL with the
tree builder's defaults and the kit's cluster limit (8 sinks, 60 um, buffers every
100 um), with the SRAM clock pins still on ``clk``:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 72 delay buffers
   mean clk slow 3.4815454061028754 cfg 0.6322259088617975

Tree depth
----------

The register latency at the slow corner was 3.48 ns. Its worst clock path has
22 buffers in series, 15 of them repeaters at 100 um on the way from the west
clock pin across the 3240 um core, each about 0.13 ns. With a buffer every 200 um
the mean fell to 3.02 ns, and with 300 um to 2.89 ns. We kept 200 um, the upper
end of what the kit is known to route cleanly. The rest is the clock gates and
the delay buffers with which the tree builder balances gated and free branches.

SRAM lead
---------

The tree builder balances SRAM clock pins with the flops, so ``flow/cts.tcl``
takes the eleven ``A_CLK`` pins off ``clk`` before the tree is built. Afterwards
each SRAM gets two ``sg13g2_buf_8``, one at a tap of the ungated tree and one
beside its clock pin, and the tap is chosen from the arrival of every tree net
whose driver has room under the fanout limit of 8. The script measures the lead
against the mean register arrival and tries another tap until it is within
0.08 ns of the target (0.9 ns for a bank, 0.35 ns for the tag stack).

A first version took only taps within 300 um. Bank 3 found no early enough tap
there and stopped at a lead of 0.57 ns after six tries. The delay from tap to pin
is now modelled as the buffers' delay plus a delay per um of wire, refitted after
each try, and every tap is a candidate. Every SRAM then met its target within two
tries.

cfg_clk balance
---------------

The ``cfg_clk`` tree (56 flops in the west strip) had a mean of 0.55 ns against
3.02 ns for ``clk``. Delay cells (``sg13g2_dlygate4sd3_1``) ahead of its root
balanced the slow corner but left ``cfg_clk`` 0.22 ns early at the fast corner,
because they scale differently from the buffers of the ``clk`` tree. A chain of
``sg13g2_buf_1`` then balanced it to 0.03 ns at the slow corner before
legalization:

.. code-block:: text

   cfg_clk: 31 balance buffers, -0.026 ns from clk

All 31 buffers had been inserted at one location, and detailed placement spread
them, so each link of the chain got its own wire. On the legalized database
``cfg_clk`` arrived 0.79 ns after ``clk`` at the slow corner. The chain is now
laid along a row at the pitch of one buffer, so that legalization moves it
little:

.. code-block:: text

   cfg_clk: 28 balance buffers, 0.005 ns from clk

.. list-table::
   :header-rows: 1

   * - chain
     - ``cfg_clk`` less ``clk``, slow (ns)
     - ``cfg_clk`` less ``clk``, fast (ns)
   * - delay cells, before legalization
     - 0.05
     - -0.22
   * - 31 buffers at one point, legalized
     - 0.79
     - 0.05
   * - 28 buffers along a row, legalized
     - 0.03
     - -0.25

The slow corner is now balanced, but at the fast corner ``cfg_clk`` is still
0.25 ns early, so the chain of ``sg13g2_buf_1`` does not track the ``clk`` tree
across corners either. The crossings then lean on hold repair at the fast corner.
Balancing both corners needs a chain built like the ``clk`` trunk (the same
buffers at the same spacing), which has not been tried.

Results
-------

From ``build/rac/reports/clock_tree.txt`` on the restructured RTL of run 06, after
legalization. The lead is the mean register arrival of ``clk`` less the arrival at
``A_CLK``.

.. list-table::
   :header-rows: 1

   * - item
     - slow (ns)
     - fast (ns)
   * - ``clk`` register arrival, mean (min to max)
     - 3.23 (2.93 to 3.54)
     - 1.65 (1.43 to 1.84)
   * - ``cfg_clk`` register arrival, mean
     - 3.26
     - 1.40
   * - bank lead, B0 to B7
     - 0.91 to 0.98
     - 0.34 to 0.45
   * - tag stack lead, T0, T1, M
     - 0.31 to 0.43
     - 0.22 to 0.26

Legalization moves the leads by up to 0.08 ns after they were set (T1 from
0.35 to 0.43 ns), which is inside the limit of 0.45 ns but leaves little of the
port-path window. The spread of 0.61 ns among the ``clk`` registers comes from
the tree builder's gated branches. The stage takes 12 minutes, most of it in the
timing updates of the tap and chain loops.

The tree is large. On the RTL before run 06 it held 2,305 cells with 68,600 um2,
9% of the cell area, against 17,200 um2 of hold repair. Most of it is the
``sg13g2_buf_8`` of the leaf clusters, placed among the flops of the channels.

Unchecked
---------

The clock-pin slew at the typical corner and the register window of sign-off's
``clocks`` check were not measured on this tree.
