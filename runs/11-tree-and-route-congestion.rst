Clock tree, repair and global route on the widened channels
===========================================================

The flow of run 10 (timing-driven placement, 150 um bank channels, core
3264 x 816 um, RTL before the dirty flags) was taken through the tree, setup
and hold repair and global routing, to see whether the wider channels route.

Tree and repair
---------------

The tree met its leads. Setup, which was -0.24 ns after placement repair, came
to -1.30 ns after the tree and repair:

.. code-block:: text

   clock    corner   mean_ns    min_ns    max_ns
   clk      slow       3.311     3.063     3.575
   cfg_clk  slow       3.278     3.268     3.288
   cfg_clk: 28 balance buffers, 0.058 ns from clk

   corner  setup_wns    setup_tns   hold_wns     hold_tns
   slow       -1.298       -260.5      0.021          0.0
   fast        1.951          0.0      0.028          0.0

The worst endpoints are now clock-gate enables (the bank write gates, the
update-queue entry gates) and tracker entries. A gate's clock pin sits above its
own subtree, so its enable must arrive one subtree earlier than a register's
data, and the enables come from the decide cycle. Ideal clocks at placement
do not show this. Hold repair added 927 buffers (+0.8%).

Global route
------------

Global routing did not converge in 30 rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          162847        109740           67.39%             1 /  5 / 1567
   Metal3          282670        225100           79.63%             5 /  1 / 1829
   Metal4          400053        171459           42.86%             1 /  6 / 4008
   Metal5          479031        281541           58.77%             6 /  0 / 724
   Total          1324601        787840           59.48%            13 / 12 / 8128

Overflow summed over 200 x 100 um tiles of the congestion report shows that the
wider channels did their part: the west tower has none. The overflow sits around
the tag stack (x 1200 to 2000 um, y 300 to 700 um, up to 530 a tile) and in the
east tower and the corridor beside it (x 2400 to 3200 um). The tag stack blocks
Metal2 to Metal4 over 784 um of the 1,410 um center column, so every vertical
route between the north and south pins and the logic passes beside it, and the
tag channel between T0 and T1 opens only at its two ends. Two thirds of the
overflow is vertical.

The layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 kept back a third of
the total resource. Two lighter sets were tried on this database, and the final
outline (run 12) has a 1,664 um center column and a 92 um tag channel.
