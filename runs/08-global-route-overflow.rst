Global route overflow in the bank towers
========================================

The first global route after the tree and hold repair ran on the RTL before the
restructure of run 06, with the adjustments that the kit is known to route fastest with (0.65 on
Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). It had not ended after 28
minutes. After each round of 30 congestion iterations the router dropped the
non-default rule of one more clock net and started again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/2

A flat adjustment of 0.3 on every layer behaved alike.

Clock rules
-----------

``flow/global_route.tcl`` now takes the tree builder's non-default rules off every
net before routing, so no round is spent on them. With that, and with
``-allow_congestion`` so that the run ends and reports, the same database gave
after 21 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          156283        106450           68.11%             2 /  3 / 2436
   Metal3          275822        220140           79.81%             4 /  2 / 1307
   Metal4          386445        179134           46.35%             4 /  4 / 4489
   Metal5          465197        274754           59.06%             5 /  1 / 444
   Total          1283747        780478           60.80%            15 / 10 / 8676

Where
-----

Of the 6,876 congested cells in the report, 6,361 lie in the two bank towers and
513 in the center column. The west strip has 2.

.. list-table::
   :header-rows: 1

   * - region
     - congested cells
   * - west tower (B0 to B3)
     - 2,103
   * - center column
     - 513
   * - east tower (B4 to B7)
     - 4,258

Most of them lie between y = 100 and 500 um, over banks B1 to B3 (B5 to B7)
and in the channel between B2 and B3 (B6 and B7), where only Metal5 is free over
the macros. The first entry of the report is at the mouth of that channel in the
west tower (x = 907 um, y = 230 um). The nets in the report are the bank read
data, the writeback words and the channel clock nets. The floorplan check on the same database shows
why the channels are short of tracks:

.. code-block:: text

   utilization          53.0%
   FAIL utilization 53.0% is over 51%
   channel B2-B3        62859      44435    70.7%
   FAIL region channel B2-B3 density 70.7% is over 60%
   channel B6-B7        62859      42642    67.8%

At detailed placement the channels were at 54 to 56%. The tree added 68,600 um2
and hold repair 17,200 um2, and much of it landed among the channel flops. Over
the banks only Metal5 is free, so every wire that leaves a channel toward the
center column runs in the channel itself on Metal2 to Metal4.

Diagnosis
---------

The plan's estimate of about 300 wires on 430 tracks at each channel mouth does
not hold once the channels are filled to 65 to 70% with flops, clock buffers and
hold buffers. The outline and the channel width were derived from the placed area
(runs 03 and 04) without the 12% that the tree and repair add here.

No fix has been run yet. The choices are, in the order we would try them:

- wider bank channels (90 um now), which moves the towers and needs the outline
  again,
- a lower placement density in the channels (soft blockages or a region density
  limit), so that the tree's leaf buffers and the hold buffers find room,
- a smaller clock tree, with ``sg13g2_buf_4`` at the leaves in place of
  ``sg13g2_buf_8``.

Unchecked
---------

Detailed routing, antenna repair, the ECO stage, the GDS and the whole sign-off
run were not reached, because the stage stops on overflow. The same stage on the
restructured RTL of run 06 stopped as it should, after 45 minutes:

.. code-block:: text

   Metal2          156283        106488           68.14%             1 /  5 / 2296
   Metal4          386445        185786           48.08%             2 /  5 / 5186
   Total          1283747        805536           62.75%            11 / 12 / 9760
   [ERROR GRT-0116] Global routing finished with congestion.
