Final revision: the response queue at the east tower's mouth
=============================================================

Run f23 is the final revision of the RTL with the fill grant from registers
(commit ``8fc20a7``, before the writeback's late select), laid out by the whole
flow from synthesis. It gives 41,569 logic cells at synthesis (40,370 for run
f22).

The tree stage stopped at once in the clock leaf step:

.. code-block:: text

   [ERROR RSZ-0086] metersToDbu(-4.69799998813869e-05) cannot convert negative distances
   Error: cts.tcl, 132 RSZ-0086

The tree builder had left 44 of its buffers unlegalized up to 48 um beyond the
core's south edge (the update queue's gated trees) and west edge (``cfg_clk``),
and the leaf step asked ``insert_buffer`` for a location at their centre. The
stage now holds every location it computes from pins to the core (commit
``b595284``), and detailed placement legalizes the buffers as before. Both
variants below ran the tree stage again from their placement.

Response queue
--------------

The response queue (1,168 cells and 41,660 um2 of registers in both revisions)
takes bank words and fill beats and drives ``pb_rsp_*`` at the north edge. In
the base revision it sits at the column's north-east corner. In the final
revision's placement its slot registers spread over the east tower's mouth and
channels, as in run f22 (x 2,513 to 3,308 um, median 2,677 um, against a median
of 2,490 um in run 21). Run f20e's port skew of 2.40 ns came from those
registers' gated trees.

- f23a, the committed flow: global routing left 71 overflowed gcells (total
  overflow 181), every one at x 2,600 to 2,800 um between y 100 and 800 um. The
  congestion report names the slot registers' nets 88 times, their gated clocks
  81 times and the forward data 43 times. The stage stops on overflow.
- f23b: the queue's registers fenced into the column's corner below the
  ``pb_rsp`` pins (x 2,380 to 2,612 um, y 470 to 752 um, 64% full). The
  placer's own fence failed (GPL-0302 set the fence's target density to -0.03,
  and timing-driven buffering then stopped with RSZ-2008), so a first placement
  without timing gave the order of the queue's registers, which were mapped
  linearly into the box and locked while the rest was placed again. The
  registers stayed in the box, but global routing left 3,959 overflowed gcells
  (total 17,808) over the east tower, x 2,600 to 3,400 um and y 300 to 800 um.
  Flat synthesis leaves no module name on the queue's response mux, so the mux
  stayed at the east banks while its registers moved west, and each slot bit
  now crosses the tower's mouth twice.

.. list-table::
   :header-rows: 1

   * - run
     - wire length after detailed placement (m)
     - setup after the tree (ns, TNS)
     - hold after the tree (ns)
     - overflowed gcells at global routing
   * - f23a
     - 4.57
     - -0.860, -204
     - 0.037
     - 71
   * - f23b
     - 4.91
     - -0.809, -224
     - 0.042
     - 3,959

The fence is not kept in the flow. Output-port registers after the tree were
within 0.40 ns of the mean clock arrival in both variants (placement
parasitics, a query of the registers in the outputs' fan-in), so the tree alone does not show the skew that run f20e met after
routing.

Not run: detailed routing, the ECO and sign-off of either variant. Next, the
response mux must move with its registers: synthesis that keeps the queue's
module name, so that a fence can hold all of its cells, or the bank words
registered at the column's edge before the mux.
