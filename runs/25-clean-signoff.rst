Base revision: make signoff from an empty build folder, and the scan order
=========================================================================

Run 25 is commit ``0fcd68e`` (the writeback's late select, the fill beat's
entry held one-hot, the ECO's hold repair with 0.1 ns of setup margin and no
useful skew on leaves with port-path registers) in a fresh checkout whose
``build`` folder was empty. ``make views`` ran the whole flow from synthesis
to the hand-off views in 2 h 35 min on this machine beside other runs. The
views were committed (``77a8ddc``) and ``make signoff
SIGNOFF_ARGS="--record -j 8"`` then ran the sign-off and the project's own
checks on the same build folder.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns, TNS)
     - hold (ns)
     - run 24
   * - after the tree and repair
     - -0.558, -83.6
     - 0.039
     - -0.778, -328
   * - global routes before repair
     - -2.712, -790
     - -0.114
     -
   * - end of global routing
     - -1.157, -777
     - 0.040
     - -1.388, -1,115
   * - final (after the ECO)
     - -0.819, -289
     - 0.049
     - -1.045, -549

Global routing ended with no overflow and detailed routing with no violation.
On the final layout, utilization is 57.3%, the center column's density 61.9%
and the B2 and B3 channel's 66.3% (``make check-layout``), and all 704 SRAM
outputs drive at most 60.6 fF at the slow corner.
The flow's final report counts 17 nets over a fanout of 8; every one of them
counts an antenna diode, which sign-off does not count as fanout.

Of the 1,000 worst endpoints in the flow's final report, all failing, 681 end in the tracker (worst ``complete_bank[2]``, -0.820 ns), 165 in the
pipeline, 79 in the writeback, 50 in the replay queue, 12 in the update queue,
11 at SRAM pins and 2 in the response path (``scripts/path_classes.py``).

Sign-off
--------

.. code-block:: text

   FAIL  slack        40 of 43 items passed
         fail pending/output_setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
         fail setup/func/slow_1p08V_125C: -0.8187 ns (at least 0), u_pipe.u_tracker.g_entry[3].stored_word[1]
              to u_pipe.u_tracker.complete_bank[2]; 1042 of 16760 endpoints miss, by 282.2 ns in all [open: ...]
         fail removal/shift/fast_1p32V_m40C: -0.00667 ns (at least 0), rst_n to g_bank[3].u_bank.read_issue
              RESET_B; 1 of 1646 endpoints miss [open: ...]
   FAIL  clocks       15 of 16 items passed
         fail port_skew/shift/slow_1p08V_125C/clk: 1.3276 ns (at most 1.2), g_bank[2].u_bank.write_issue
              CLK at 5.26, mean 3.932; 9 of 2362 port registers over
   OPEN  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst u_tag0.u_sram/A_DIN[49] 1.147 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 8 pins over; worst wire39893/X 340.6 fF (at most 300)

- Setup: -0.819 ns on 1,042 endpoints, against run 23's -0.999 ns on 1,301.
  The writeback's handshake class of run 23 is gone, and the tracker's
  completion and entry logic is now worst.
- ``pe_ack_line[16]`` meets its budget: the ECO's hold repair now keeps 0.1
  ns of setup, and its pending row is stale and fails as such. It is removed.
- Port skew in the shift mode (new, no row when it ran): in the shift mode
  ``rst_n`` reaches every register's reset pin, so every register with a reset
  counts as a port register, and the bank issue registers are clocked two delay
  cells after their gates on purpose (bank command skew). Their arrival is
  1.33 ns after the mean against the limit of 1.2 ns; run 24 had 1.28 ns and
  run 23 passed.
- Removal at a bank issue register's reset in the shift mode at the fast
  corner: -6.7 ps (run 23: -4.6 ps at another bank's).
- Electrical, on its row: the 7 SRAM input slews are all ``u_tag0``'s
  ``A_DIN`` pins. Each is driven by a ``sg13g2_buf_1`` or ``sg13g2_buf_2``
  wire buffer of placement repair about 400 um to its west, whose net goes on
  to a ``sg13g2_buf_4`` for T1 (``A_DIN[49]``: ``wire40857`` at x 1,213 um,
  the pin at x 1,605 um). The ECO's one round of repair left them.

With the stale row removed and a row for the port skew, ``signoff run --only
slack,clocks,electrical`` on the same layout gives OPEN for all three groups.
``make check-views`` passes on run 25's views: 1,760 arcs a corner, the largest
difference 4.1 ps. The project's own checks (``check-layout``, ``xcheck`` and
``scan-flush``, each with its fault case) pass in ``make signoff``, which
therefore fails only on the verdict.

Scan order (run 25b)
--------------------

Run 23 had 936 hold chains on scan inputs, and 534 of them ended on a bank
command register whose scan predecessor was not one: those registers are
clocked about 1.2 ns after the others, so each such step needs that much delay
in the shift mode. The stitch now walks each bank's command registers as one
run of the chain, where the walk first meets them (commit ``6e18b87``). Run
25b is that stitch from run 25's power-grid database through the tree stage
and its repair:

.. list-table::
   :header-rows: 1

   * - run
     - hold cells after the tree
     - their area (um2)
     - setup after the tree (ns, TNS)
     - wire length after placement (m)
   * - 25
     - 2,137
     - 34,969
     - -0.558, -83.6
     - 4.076
   * - 25b
     - 1,077
     - 17,660
     - -0.558, -83.6
     - 4.082

Run 25's final layout has 2,381 hold cells (38,953 um2) in 1,057,196 um2 of
cells.

ECO on the routed database (run 25c)
------------------------------------

Run 25's routed setup of -0.814 ns lay beyond the ECO's window of 0.5 ns, so
its ECO repaired slew, capacitance and hold but left setup. Its worst routed
path has a ``sg13g2_buf_1`` of placement repair driving 108 fF at 0.62 ns, and
a ``sg13g2_buf_1`` fanout buffer with eight loads. Run 25c is the ECO stage
again on run 25's routed database (``10_route.odb``), with two changes:

- every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` that drives an SRAM input takes
  the drive of a ``sg13g2_buf_4`` (commit ``4a9a3f4``; 152 drivers);
- between 0.5 and 1.5 ns the ECO repairs setup by sizing and pin swaps alone
  (``repair_timing -setup -sequence sizeup,swap``), which touches only the
  resized cells' nets (commit ``2b002b8``).

The first try stopped in detailed routing with ``DRT-1231`` (a pin without an
access point on a cell next to a resized one): cells resized in place stayed
locked through legalization, on top of their neighbours. The ECO now frees
them first, and the second try legalized 569 cells (at most 55.1 um) and
routed the 1,189 touched nets to no violation.

.. list-table::
   :header-rows: 1

   * - run
     - cells resized
     - setup (ns, TNS), flow's final report
     - hold (ns)
     - slew misses
     - capacitance misses
   * - 25
     - 0
     - -0.819, -289
     - 0.049
     - 7
     - 8
   * - 25c
     - 315 (69 pin swaps)
     - -0.315, -27.4
     - 0.015
     - 0
     - 6

Run 25's flow figure equalled sign-off's (-0.819 against -0.8187 ns). Run 25c
was not streamed, extracted by sign-off or signed off.

Run 26 is commit ``2bd40ce``'s flow from an empty build folder. It started at
commit ``6e18b87``, and its checkout moved to ``9c4d4c2`` before the tree stage
and to ``2bd40ce`` before the ECO, which had first started on ``4a9a3f4`` and
was stopped (routed setup -0.882 ns). Each stage ran the files of
``2bd40ce``, which the content stamps confirm.
