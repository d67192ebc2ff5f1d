Base revision: the fill grant RTL through sign-off, and the writeback handshake
===============================================================================

Run 23 is the RTL with the fill grant from registers (commit ``659f55b``)
through the flow of commit ``8fc20a7``: run 22c's tree stage, and hold repair
that keeps the stage's setup margin on every path it delays (0.3 ns after the
tree, 0.1 ns on the global routes). Without that margin, run 22b's hold repair
had put a 0.70 ns delay cell on a net shared by a scan hop and the
``pe_fill_ready`` output, which then missed its budget by 0.229 ns. Synthesis
and placement are those of run 22d, whose inputs were the same by content, so
``make signoff`` started at the tree stage. The first sign-off run was stopped
when it began, the views of run 23 were committed (``1cde209``) and ``make
signoff`` was run again: SIGNOFF FAIL with 27 checks passing. Setup misses
by 0.999 ns on 1,301 endpoints, worst ``pe_wb_ready`` to ``bank_pick[5]``.
Hold, port skew, clock slew, DRC and LVS pass, and ``pe_fill_ready`` meets
its budget again. Slack fails on two items that had no row: the
``pe_ack_line[16]`` output by 0.084 ns, behind two delay cells (1.31 ns at the
slow corner) that the ECO's hold repair put on its mux without a setup margin,
and removal of ``rst_n`` at ``g_bank[1]``'s write issue register by 4.6 ps in
the shift mode at the fast corner. Both are now listed, and the ECO's hold
repair keeps 0.1 ns of setup (commit ``615a16a``). Electrical is open on its
row with 8 SRAM input slews and 4 loads over 300 fF.

Classes after the tree
----------------------

We grouped the 789 failing endpoints after the tree and repair by their start
point (placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - start point
     - endpoints
     - worst (ns)
     - end points
   * - ``u_tracker.fill_tag``
     - 526
     - -0.52
     - entry masks
   * - ``u_pipe.tag_words`` (C2 decision)
     - 166
     - -0.35
     - entry masks and IDs
   * - ``pe_wb_ready`` input
     - 53
     - -0.77
     - ``bank_pick``, ``pe_wb_data``, ``pe_wb_line``
   * - ``pb_req_valid`` input
     - 9
     - -0.30
     - ``u_pipe.s1``

The worst path runs from the ``pe_wb_ready`` port, whose budget leaves 3.2 ns,
through 16 gates of the writeback's priority pick to ``bank_pick``. The input
delay counts from the register nearest the mean clock arrival, here at 4.02 ns
against the capture register's 3.29 ns:

.. code-block:: text

   3.200    7.219 v input external delay
   0.010    7.229 v pe_wb_ready (in)
   ...      (16 gates: advance, remaining_next, priority pick, bank decode)
   0.273   10.602 ^ wire33552/X (sg13g2_buf_8)
   0.032   10.634 ^ u_pipe.u_writeback.bank_pick[6]$_DFF_PN0_/D
           -0.769   slack (VIOLATED)

Run 24 takes the handshake out of the pick (commit ``2941b36``): the word and
bank of the next beat are computed for both outcomes of the handshake from
registers, and ``pe_wb_ready`` only selects between them. Yosys
``equiv_induct`` proves the new writeback equal to the old (252 equivalence
cells), and fails on a copy with the two candidates swapped. Bench, coverage
and mutants pass on both revisions with unchanged figures (0.803 and 0.819
accepted per cycle).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - run 23
     - run 24
   * - logic cells at synthesis
     - 36,660
     - 36,568
   * - after the tree and repair
     - -0.769 ns, TNS -152, hold 0.029 ns, 2,174 hold buffers
     - -0.778 ns, TNS -328, hold 0.040 ns, 1,904 hold buffers
   * - end of global routing, 0 overflow
     - -1.482 ns, TNS -878
     - -1.388 ns, TNS -1,115
   * - worst class at the end of global routing
     - ``bank_pick`` from ``pe_wb_ready``, -1.48 ns
     - C2 decision into the entries' IDs, -1.39 ns (880 of the 1,000 worst
       endpoints start at ``tag_words``)
   * - final layout (flow)
     - -1.237 ns, TNS -469, hold 0.043 ns, 0 router violations
     - -1.045 ns, TNS -549, hold 0.041 ns, 0 router violations
   * - sign-off
     - whole run: setup -0.999 ns on 1,301 endpoints, electrical 8 slews and
       4 loads, port skew met
     - timing group only: setup -1.045 ns on 1,292 endpoints, hold met,
       electrical 0 slews and 9 loads (322 fF), port skew 0.569 ns against 0.5

The writeback class left the top of run 24's list (8 ``bank_pick`` endpoints
remain), but the C2 decision now sets the worst slack at nearly the same
figure, and TNS grew. Run 23's final layout keeps the writeback class worst
(``bank_pick[5]`` at -1.24 ns). At sign-off run 24's worst path runs from
``tag_words[80]`` to ``g_entry[5].stored_id[0]``, 0.046 ns worse than run 23.

Run 24's timing group fails port skew: 20 of 934 port registers in the
functional mode are more than 0.5 ns from the mean clock arrival, worst
``u_updq.dirty_ways[219]`` at 4.42 ns against 3.85 ns. Its leaf buffer has three
useful-skew delay cells ahead of it. The skew stage does not know which
registers are on port paths, and in run 23 none went past the window. In the
shift mode a bank write issue register is 1.28 ns from the mean against 1.2 ns.
The skew stage now leaves alone every leaf that clocks a register in the
fan-out of a data input or the fan-in of an output (commit ``fd46b58``). Run
from run 24's placement, the tree stage kept 155 of 355 leaves out of the skew
and put 258 cells on 124 leaves (267 before), none ahead of
``dirty_ways[219]``. That layout was not taken further.

Area
----

Run 23's final layout has 57.5% utilization, 62.2% in the center column and
65.1% in the channel of B2 and B3 (``check_floorplan.py``), against run 21's
55.9%, 61.2% and 63.9%. A query of the final database by cell kind gives the
cause:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - share of cell area
   * - flops and clock gates
     - 7,642
     - 483,978
     - 45.5%
   * - logic
     - 29,018
     - 255,585
     - 24.0%
   * - repair and fanout buffers
     - 13,341
     - 181,879
     - 17.1%
   * - clock tree
     - 2,688
     - 78,810
     - 7.4%
   * - hold delay cells
     - 2,407
     - 39,603
     - 3.7%
   * - tie cells
     - 2,983
     - 21,649
     - 2.0%

About 11,000 of the buffers are already in place after placement repair,
which builds a tree for every net over the library's fanout limit of 8. Of the
1,776 chains of hold delay cells, 973 end on scan inputs, where the scan order does not follow the
clock tree's leaves.

Not done here: a clock-aware scan order, which would remove most hold cells on
scan paths, and run 24's whole sign-off (only its timing group ran, and its views
were built but not committed).
