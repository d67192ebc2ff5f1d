Base revision: scan order, issue register skew and the ECO's sizing
===================================================================

Run 26 is the flow of commit ``2bd40ce`` from an empty build folder, with the
RTL of run 25. Against run 25 it has four flow changes:

- the scan stitch walks each bank's command registers as one run of a chain
  (``6e18b87``, run 25b);
- the bank read and write issue registers take one delay cell instead of two
  (``9c4d4c2``);
- the ECO gives every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` that drives an SRAM
  input the drive of a ``sg13g2_buf_4`` (``4a9a3f4``);
- the ECO repairs a routed setup miss between 0.5 and 1.5 ns by sizing and pin
  swaps alone, and frees resized cells for legalization (``2b002b8``, run
  25c).

The checkout started at ``6e18b87`` and moved to ``9c4d4c2`` before the tree
stage. Its ECO first started on ``4a9a3f4`` and was stopped (routed setup
-0.882 ns), and the checkout moved to ``2bd40ce`` before the ECO ran again.
The content stamps confirm that each stage ran the files of ``2bd40ce``.
``make views`` then built the views, they were copied into the checkout, and
``make signoff SIGNOFF_ARGS="--record -j 8"`` ran.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns, TNS)
     - hold (ns)
     - run 25
   * - after the tree and repair
     - -0.558, -83.5
     - 0.044
     - -0.558, -83.6
   * - end of global routing
     - -1.146, -764
     - 0.041
     - -1.157, -777
   * - routed, before the ECO
     - -0.882
     - -0.042
     - -0.814
   * - final (after the ECO)
     - -0.293, -50.0
     - 0.041
     - -0.819, -289

The ECO resized 330 cells and rerouted 1,189 nets to no violation. The final
layout has 1,332 hold cells (21,824 um2) against run 25's 2,381 (38,953 um2),
and 1,041,946 um2 of cells against 1,057,196. Of the flow's 1,000 worst
endpoints, 415 fail: 203 in the tracker (worst ``g_entry[5].stored_id[1]``,
-0.290 ns), 144 in the pipeline, 45 in the replay queue, 10 in the writeback,
8 in the update queue and 5 at SRAM pins.

Sign-off
--------

SIGNOFF FAIL with 26 checks passing:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 9 pins over; worst clkbuf_6_47_0_clk_regs/X 389.9 fF (at most 300),
              wire39230/X 331.9 fF (at most 300) [open: ...]
   FAIL  slack        41 of 43 items passed
         fail pending/removal/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
         fail setup/func/slow_1p08V_125C: -0.29263 ns (at least 0), u_pipe.s2[5] to
              u_pipe.u_tracker.g_entry[5].stored_id[1]; 414 of 16760 endpoints miss, by 49.89 ns in all [open: ...]
   FAIL  clocks       16 of 17 items passed
         fail pending/port_skew/shift/*: nothing fails under the pending row ...: remove the row

- Setup: -0.293 ns on 414 endpoints, against run 25's -0.819 ns on 1,042.
  The flow's final report read the same figure.
- The shift-mode removal at the bank issue registers and the port skew in
  the shift mode pass. Both rows are stale, which fails them, and are
  removed.
- Electrical: no SRAM input slew is left (run 25: 7). Nine pins drive over
  300 fF, the worst a clock tree buffer at 389.9 fF (330.2 fF on run 25).
- Hold, the port budgets, clock slew, DRC, LVS, routing, antenna, IR drop,
  power, equivalence, crossings, bench, gate simulation, mutants, coverage,
  the outline goals and the rebuilt views pass.
- The project's own checks pass: utilization 56.4% (run 25: 57.3%), the
  center column's density 62.1% and the B2 and B3 channel's 63.0% (66.3%),
  SRAM outputs at most 59.7 fF, and ``xcheck`` and ``scan-flush`` with their
  fault cases.

With the two stale rows removed, ``signoff run --only slack,clocks,electrical``
on the same layout gives PASS for clocks and OPEN for slack and electrical.
``make check-views`` passes on run 26's views: 1,760 arcs a corner, the largest
difference 3.7 ps.
