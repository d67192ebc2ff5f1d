Limpopo-RAC integration notes
=============================

The cache is a flat hard block with one outline and one pin placement for both
revisions. This note lists what the chip must provide and what it can rely on.
Ports and their behaviour are in the Limpopo-RAC interface note.

Two revisions are delivered. The base revision stalls a read of a pending line
until the fill completes. The final revision answers up to four such reads from
the matching fill beat, and waits on the protocol engine owners' approval of
fill-beat ordering. Until that approval the chip integrates the base revision;
the final revision drops into the same outline, pins and timing budgets.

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
  channel, and each accepted writeback beat applied before a miss request of the
  same line that transferred after it is answered (a miss request offered when
  the writeback starts may transfer between its beats, and asks for none of its
  words);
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
     - the center column, 926 to 1,361 and 2,180 to 2,615, in one order
       over both spans
   * - south
     - 315 (``pe_*``)
     - Metal4
     - the center column beside M, 925 to 1,362 and 2,179 to 2,616, in one
       order over both spans
   * - west
     - 128 (AXI4-Lite, clocks, resets, test)
     - Metal3
     - the core height

The pins are those of the routed base revision (run 19b, and run 20, its ECO). The north pins reach
the core through a strip of wires above T0 and T1, and M sits at the south edge
between the two spans of south pins. Run 19b moved the south pins into those
spans and kept the order of every edge and the place of every north and west
pin. A change is announced with a new file.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``views/`` of the build
folder. Each corner's model and each mode's constraints come from an OpenROAD
session of its own, so ``make -j4 views`` runs them side by side.

The LEF abstract and the three timing models of each revision are committed in
``views/rac/`` (base, from run 29's layout) and ``views/rac_final/`` (final
revision, from run f29's layout). Sign-off's ``rebuilt`` check compares them
with the ones that ``make views`` writes from the layout it judges. Neither
layout is signed off: the models state the timing of layouts that still miss
setup at the slow corner (see the README), and they will be written again from
the layouts that sign off. Netlists, GDS and SPEF are built by ``make views``
and are not committed. The two abstracts differ only in the obstruction
rectangles of the routing.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rac.gds``
     - the streamed layout
   * - ``rac.v``
     - gate-level netlist without fill, decap and antenna diodes (tie cells
       stay, because they drive logic)
   * - ``rac_physical.v``
     - every cell, with the supply connections
   * - ``rac.lef``
     - abstract with the signal pins, Metal1 to Metal5 obstructed over the
       whole block, and ``VDD`` and ``VSS`` as the TopMetal1 straps
   * - ``rac_slow.spef``, ``rac_typ.spef``, ``rac_fast.spef``
     - one OpenRCX extraction, its capacitance scaled by 1.12, 1.0 and 0.88
       as in sign-off
   * - ``rac_func.sdc``, ``rac_shift.sdc``
     - the constraints of each mode as read on the layout with all three
       corners, so every port budget names its reference register
   * - ``rac_slow.lib``, ``rac_typ.lib``, ``rac_fast.lib``
     - timing model of the functional mode at each corner

Flat timing of the chip should read ``rac_physical.v``. The logical netlist has
no antenna diodes, so their pin loads drop out of the SPEF when it is read
with ``rac.v``. Paths that carry a diode then read fast, by up to 10 ps on
a setup arc at the slow corner.

Timing models
~~~~~~~~~~~~~

The models are written by ``write_timing_model`` with one corner loaded,
because with several corners every model gets the slow clock-to-output. Their
SDC is the functional one without the driving cell on ``clk`` and ``cfg_clk``
and without the output load. The tool counts the clock driver into every arc
(about 50 ps at the slow corner) and adds the SDC's load below every load
index of the output tables, while the chip drives the clock pins from its
own tree and loads the outputs itself.

The models leave out some of what sign-off times, and the chip must cover it:

- They hold no clock uncertainty and no derate. The chip applies its own
  uncertainty, and its late derate scales the clock-to-output arcs as flat
  timing would. Setup and hold arcs are constraints and keep their value, so
  the 5% OCV of the paths inside the block is missing there. The chip must add
  that share as margin at the block's inputs, or time those ports flat.
- Each output has one clock-to-output table for each edge, from its latest
  path. A hold check at the chip's receivers against it is optimistic where
  the earliest path to the same output is shorter.
- ``rst_n`` and ``cfg_rst_n`` get the plain setup arc of the first
  synchronizer stage. Their bound of one period from the port, which ignores
  clock latency, is not in the model, so the chip's SDC must keep it.

``make check-views`` compares each model with flat timing of
``rac_physical.v`` and the corner's SPEF in OpenSTA, under the conditions the
model was written in (``rac_func.sdc`` without the clock ports' driving cell,
derates off). Every setup and hold arc and every clock-to-output must agree
within 1% of the flat figure or 10 ps, whichever is larger. A clock-to-output
is read from the model's table at the SDC's 20 fF load plus the output pin's
own capacitance, because the model states the wire from the output's driver
to the pin as that capacitance and the chip's timer adds it to the load, as
OpenSTA does. The north outputs' wires run along the strip above the tag row,
up to 122 fF: on run 19b's slow model ``pb_rsp_rdata[21]`` reads 4.561 ns
against 4.580 ns flat, and 4.046 ns at the SDC's load alone. A timer that does
not add a block output's own pin capacitance to its load reads those outputs
up to 0.5 ns early at the slow corner. Netlist,
parasitics and constraints are the same on both sides, so only the
interpolation of the output tables between their load points separates them. A clock driver counted into the model adds
about 50 ps to every arc, 1.5% of a 3.5 ns clock-to-output, which the bound
rejects. The check also prints, for each corner, how much the derates
add to the setup and hold arcs, and how far the earliest output arrival lies
below the model's clock-to-output. ``make check-views-fault`` runs it on copies
whose slow model has one setup arc made 0.1 ns later, every arc moved as a
clock driver moves it, or one output's pin capacitance taken out, and on a
copy without that model, and expects each to fail.
