Limpopo-RAC integration notes
=============================

The cache is a flat hard block with one outline and one pin placement for both
revisions. This note lists what the chip must provide and what it can rely on.
Ports and their behaviour are in the Limpopo-RAC interface note.

Clocks
------

- ``clk`` runs at 140 MHz (7.14 ns) and ``cfg_clk`` at half that rate, divided
  from ``clk`` by the chip's clock unit. Their rising edges must arrive at the
  block's pins within 100 ps of each other at every corner. The block's timing
  assumes this bound and adds it to the uncertainty between the two clocks. The
  chip must check it in its own clock tree sign-off, because the block's timing
  model does not contain the paths between the two clocks.
- In scan shift both clocks run at 40 ns.
- Ports of the AXI4-Lite interface are timed against ``cfg_clk`` at the boundary.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers at the slow
corner.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input delay (ns)
     - output delay (ns)
     - clock
   * - processor bridge ``pb_*``
     - north
     - 2.5
     - 2.9
     - ``clk``
   * - protocol engine ``pe_*``
     - south
     - 3.2
     - 3.6
     - ``clk``
   * - configuration ``axi_*``
     - west
     - 7.1
     - 7.1
     - ``cfg_clk``
   * - test and resets
     - west
     - 25% of the period
     - 25% of the period
     - ``clk`` (``scan_in[7]`` and ``scan_out[7]`` on ``cfg_clk``)

Every input is driven as by an ``sg13g2_buf_2`` and every output sees 20 fF.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and must be held for at
least 4 cycles of their own clock. The protocol engine must drop every
transaction with the cache when ``rst_n`` is asserted, because tracker tags are
reused after it.

Protocol engine obligations
---------------------------

The interface note gives the channel rules. The ones that bind the engine's
design are repeated here:

- one fill beat for each word asked for, with the request's tag;
- writeback beats and acknowledgments accepted without waiting for another
  channel, and accepted writeback beats applied before a later miss of the same
  line is answered;
- a miss request accepted between sending an invalidation and accepting its
  acknowledgment counts as younger than the invalidation;
- the cache can hold dirty words of a line that the engine never sent, because
  a full-word write takes a way without a miss request.

Power
-----

The block's supply pins are its TopMetal1 straps. Its static IR drop limit of 2%
per rail (24 mV at 1.2 V) is counted from those pins, so the chip's own drop to
them comes on top and must be budgeted at the chip level. Nothing of the block
is drawn on TopMetal2, which stays with the chip.

Outline and pins
----------------

The die is 3421.44 by 865.62 um, with the core at (9.60, 7.56) and 225 rows of
3.78 um. ``doc/pin_order.csv`` gives every signal pin with its edge, its order
along the edge (north and south from west to east, west from north to south),
the position of its center in um from the die's lower left corner along that
edge, and its layer. The file is generated from the layout database by ``make
pin-order``, and ``make check-layout`` compares the final layout with it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
   * - north
     - 195 (``pb_*``)
     - Metal4
     - the center column beside the tag stack, 926 to 1,361 and 2,180 to
       2,615, in one order over both spans
   * - south
     - 315 (``pe_*``)
     - Metal4
     - the center column, 927 to 2,615
   * - west
     - 128 (AXI4-Lite, clocks, resets, test)
     - Metal3
     - the core height

The pins are those of the routed base revision (run 13b). The tag stack sits
against the north edge, so no north pin faces it. A change is announced with a
new file.
