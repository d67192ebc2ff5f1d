Correlated flow and repair on global routes
===========================================

Run 14 is the first run of the flow with sign-off's corners and a wire model
fitted to sign-off's extraction (see the correlation record), on the RTL with the
request skid (commit ``21ba7e0``). It was meant to reach detailed routing with
setup nearly met at global route. It did not: with wires that match sign-off's,
setup misses by about 2.7 ns after the tree and by 7 ns on the global routes, and
the flow stops ahead of detailed routing as it should.

What changed in the flow
------------------------

- Three corners (slow, fast, typical) in every stage, with the fitted layer and
  via RC and the capacitance scaled 1.12 and 0.88 at the slow and fast corners.
- The SDC sets ``set_max_capacitance 0.064`` on the design, the limit that
  sign-off holds the listed SRAM outputs to.
- Tie cells are shared by up to 8 pins in 20 um squares: 7,492 tie cells became
  3,118.
- Clock nets over fanout 8 are split (8 buffers), and the bank command registers
  are clocked two delay cells late.
- Hold repair keeps the reset inputs' hold checks and no longer spends setup.
- Global routing repairs slew, capacitance, setup and hold on global-route
  parasitics and stops on overflow, or on setup worse than -0.2 ns.
- Each stage's stamp covers only the settings it reads.

Runs
----

Run 14 (``build/rac9``) stopped at the timing repair: ``reset_path`` is not an
OpenROAD command, ``unset_path_exceptions`` is. Its tree spread the register
arrivals over 1.9 ns (3.04 to 4.95 ns at the slow corner), against 0.5 ns in run
13, in two groups 1 ns apart. A tree built without the added
``repair_clock_nets -max_wire_length 250`` gave 3.5 to 4.0 ns on the same placement,
so that repair, which had put 491 buffers into the trunks, was taken out.

Run 14b (``build/rac10``) starts from the placement of run 14, with leaf buffers
at the registers of leaf nets that span over 300 um, and the bank command skew.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
     - capacitance misses
     - note
   * - detailed placement
     -
     -
     -
     -
     - 9,162 buffers in 3,651 nets for the 64 fF limit; utilization 50.9%, center
       column 59.9%
   * - placement repair
     - -1.82
     - -1,461
     -
     -
     - -3.20 before repair
   * - timing repair after the tree
     - -2.68
     - -2,860
     - +0.028
     - 1,543
     - 1,332 hold buffers, most on scan inputs of the late bank command registers
   * - global route, before repair
     - -7.25
     - -6,559
     - -0.50
     - 4,765
     - worst clock-pin slew 977 ps

The global router needed 19 rounds of rip-up to clear its overflow, and then the
estimate on its routes read 4.6 ns worse than after the tree.

Classes after the tree
~~~~~~~~~~~~~~~~~~~~~~

Burn-down of the failing endpoints of run 14b after the tree, from
``scripts/path_classes.py`` on the 1,000 worst endpoints (slack in ns, slow
corner, fitted wire model), with the worst path of each class read in the report.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints among the worst 1,000
     - worst
     - cause in the worst path
     - fix
     - run and result
   * - writeback
     - 59
     - -2.68
     - ``bank_pick`` to ``pe_wb_data`` through the eight banks' write-back
       registers, which lie up to 2,000 um apart outside their channels
     - keep bank registers in their channels; inclusive regions failed
     - open
   * - SRAM pins
     - 17
     - -2.44
     - ``u_updq.counted`` through the queue-space count and the slot arbiter to
       the mask macro's enable, 42 stages with buffers, against a clock that leads
       by 0.4 ns
     - none yet
     - open
   * - pipeline
     - 86
     - -2.21
     - the same queue-space count into ``s1``
     - none yet
     - open
   * - tracker
     - 762
     - -2.20
     - ``u_regs.ctrl_parity_en`` in the west strip, 1.7 ns of buffers to the
       center column, then the C2 decision
     - core-clock copies of the CTRL bits (commit ``0b231fb``)
     - not yet placed
   * - update queue
     - 12
     - -1.91
     - the free count of ``counted`` back into ``counted``, a chain of XNORs
     - none yet
     - open
   * - response path
     - 50
     - -1.80
     - ``s5_bank`` to ``pb_rsp_rdata``, the gather of 64 bits from eight banks
       across the die
     - none yet
     - open
   * - replay queue
     - 6
     - -1.58
     - ``u_regs.ctrl_parity_en``, as for the tracker
     - core-clock copies (commit ``0b231fb``)
     - not yet placed
   * - bank commands
     - 8
     - -1.48
     - the C2 decision across half the die into the bank command registers
     - registers clocked two delay cells late (run 14b)
     - -4.54 at sign-off in run 13b, -1.48 after the tree in run 14b

The bank commands were the worst class in run 13b (-4.54 ns at sign-off). With
their registers clocked about 1.4 ns late they are now the least bad.

Why the global routes are long
------------------------------

On the global routes of run 13b, the nets whose pins lie more than 200 um apart
take guides 1.31 times their pin box when the box is clear of macros (90th
percentile 1.96), and 1.41 times (2.65) when a macro lies in it. The worst are two-
and three-pin nets from below the tag stack, near y = 455 um, to the tag channel,
near y = 660 um, under the middle of the stack: 200 um apart and 1,100 to 1,450 um
of guides, clock leaves of ``u_pipe.look_clk`` among them. Metal2 and Metal4 are
the only vertical signal layers and the macros block both, so no net can cross a
macro upwards. Every net between the tag channel and the rest of the core goes
round an end of T1 and M, up to 392 um each way.

Lower layer adjustments do not change this. Global routes from the placement of
run 14b with ideal clocks, the SRAM lead model and 50 rounds:

.. list-table::
   :header-rows: 1

   * - global routing
     - setup WNS (ns)
     - capacitance misses
   * - placement estimate
     - -2.02
     -
   * - adjustments 0.25, 0.25, 0.05, 0.05 (as set)
     - -4.45
     - 4,553
   * - adjustments 0.1, 0.1, 0, 0
     - -4.20
     - 4,113
   * - the same and the worst 20% of nets routed first
     - -4.16
     - 4,114

Other causes seen
-----------------

- The writeback words of bank 2 lie as far as 2,000 um apart: nothing keeps a
  bank's writeback and output registers in its channel, and the gated write-back
  clock of that bank reached four of them over that span (clock-pin slew 429 ps at
  the slow corner after the tree).
- Hold repair after the skew took 1,332 buffers, mostly on the scan inputs of the
  late bank command registers from their early neighbours in the chain.
- Repair on global-route parasitics is slow at this size. ``repair_design``
  found 5,401 capacitance misses, 95 slew misses and 361 long wires and inserted
  4,334 buffers in 5,436 nets (+3.2% area) in about 25 minutes. The incremental
  global route of the changed nets after it (``-start_incremental`` and
  ``-end_incremental`` around ``detailed_placement``) had written nothing more
  after 80 minutes, and run 14b was stopped there. A full global route of run
  14b's database after the same repair took 7 minutes 18 seconds and left 102
  overflowed gcells, so the stage stopped there, as it should. The stage now
  routes in full after each repair, and the overflow that the repair's buffers
  bring is the next thing to look at.

Bank fences (failed)
--------------------

A scratch copy of the placement stage put every register of a bank pair into an
inclusive region over its channel (1,136 cells a pair). The global placer diverged
three times: with timing-driven placement (GPL-0307), with ``-max_phi_coef 1.03``
(GPL-0305), and without timing-driven placement (GPL-0307). Nothing of it is in
the flow.

Tag channel kept for the tag logic (no gain)
--------------------------------------------

After the tree the tag channel held 2,321 logic cells and 2,160 buffers, with 193
registers of the update queue and 154 of the replay queue among them, which have
no pins on T0 or T1. A scratch copy of the placement put a partial blockage of 30%
over the channel for global placement and removed it before legalization (a
partial blockage made the legalizer fail on three buffers, DPL-0036). Global
routes from that placement, as in the table above:

.. list-table::
   :header-rows: 1

   * - placement
     - after placement repair (ns)
     - global route WNS (ns)
     - global route TNS (ns)
   * - run 14b
     - -1.82
     - -4.45
     - -3,977
   * - tag channel at 30% for global placement
     - -1.78
     - -4.18
     - -7,136

The worst path gained 0.27 ns and the total got worse, so the blockage is not in
the flow.

Final revision, first placement (14f)
-------------------------------------

The final revision's RTL (commit ``d85dfd9``) went through the flow of run 14b to
placement repair in ``build/rac_final``, to answer the review's finding F7.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 14)
     - final revision (14f)
   * - logic cells at synthesis
     - 34,472
     - 39,089 (+13.4%, against the plan's 8%)
   * - flip-flops
     - 7,567
     - 8,272
   * - utilization after detailed placement
     - 50.9%
     - 56.6% (goal about 55%)
   * - center column after detailed placement
     - 59.9%
     - 62.9% (limit 65% on the final layout)
   * - setup WNS after placement repair, ideal clocks (ns)
     - -1.82
     - -2.77

The tree and the repairs added 11% of cell area from placement to the final
layout in run 13b, so the center column of the final revision would end near 70%
at the same rate. F7 stays open. The worst paths of the final revision after
placement repair end at the writeback bank pick (-2.88 ns), the update queue's
write in flight and the mask macro's address, as in the base revision; the
forwarding bypass is not among the 20 worst.

Next
----

- Give the tag stack's channel a way out that does not go round the macros:
  the tag macros turned by 90 degrees, so that they cross the center column on
  Metal5 and face it with their pins (their supply pins then need TopMetal1 straps
  across them), or the channel's logic moved below the stack.
- Keep each bank's registers in its channel by another means than inclusive
  regions, for example by placing them after global placement.
- Stitch the late bank command registers into chains of their own.
- Then judge at global route again. Detailed routing waits for that.
