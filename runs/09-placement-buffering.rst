Fanout buffering and setup repair at placement
==============================================

After the C2 restructure (run 06) the design arrived at 5.0 ns without wires, but
the placed database still missed by 16.55 ns. The worst placed paths are no
longer deep in logic. Most of their delay sits in fanout buffers that
``repair_design`` inserted after the floorplan had removed ABC's buffers:

.. code-block:: text

   fanout10901/X (sg13g2_buf_2)    0.589
   fanout10900/X (sg13g2_buf_1)    0.460
   fanout10899/X (sg13g2_buf_1)    0.395
   fanout10898/X (sg13g2_buf_1)    0.406
   fanout10897/X (sg13g2_buf_1)    0.440
   _30157_/Y (sg13g2_xnor2_1)      2.593

Each high-fanout net became a ladder of the smallest buffer, each rung driving up
to 8 loads and the next rung, so a net of 40 loads costs five stages in series.
The path above runs from the fill beat's tag register through the fill entry
select into a tracker entry, and the same pattern shows on the decide paths.

Two changes were tried on the placed database of run 06, in a scratch folder:

- ``repair_timing -setup`` after detailed placement (``flow/place_repair.tcl``),
- gain-based buffering, ``repair_design -buffer_gain 4.0``, in place of the
  default fanout repair in ``flow/place_detail.tcl``.

.. list-table::
   :header-rows: 1

   * - detailed placement of the RTL of run 06
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - default fanout repair (run 06)
     - -16.55
     - -33,463
     - 0.09
   * - default fanout repair, then setup repair
     - -9.50
     - -18,670
     - 0.09
   * - gain-based buffering
     - -13.62
     - -14,593
     - not read
   * - gain-based buffering, then setup repair
     - -5.08
     - -11,850
     - 0.09

Setup repair alone resized 885 cells and added 237 buffers (+0.4% area) but left
the ladders in place. Gain buffering halves the total negative slack on its own,
and with setup repair after it the worst path comes to -5.08 ns. The flow now
uses gain buffering. Setup repair at placement is kept as a script
(``flow/place_repair.tcl``) but is not yet a stage of the flow, because it takes
about 12 minutes and the remaining gap is still 5 ns.

Gain buffering uses larger buffers, so the placed cell area rose from 773,315 to
844,322 um2 and utilization to 52.0% on the 3240 x 810 um core, over the 51% of
the floorplan check. The core was derived again by the same rule (844,322 / 0.51
plus 1,004,000 um2 of macros and halos, at 4:1) as 3264 x 816 um. On the RTL with
the new replay order, gain buffering alone gave -14.91 ns on the old core. On the
new core the tag channel then reached 60.2%, over the 60% of the base revision,
so it was widened from 80 to 86 um. The flow of the present RTL then gives:

.. code-block:: text

   utilization          51.0%
   center column      1025566     606131    59.1%
   tag channel          61048      36019    59.0%
   wns max -15.30
   tns max -15017.75

What is left: after setup repair the worst paths end at the writeback data
register (``u_pipe.u_writeback.pe_wb_data``), which gathers the eight bank
words from both towers, and at the tracker entries. Global placement is not timing
driven yet, and nothing was run after the tree on these databases.
