Clock trunk and useful skew
===========================

Run 21's final layout missed setup by 1.086 ns at sign-off, and 662 of its
1,000 worst endpoints were tracker entry bits (the ``valid`` and ``arrived``
masks). We timed that layout with its routed parasitics and grouped the
registers by the leaf buffer that clocks them. The leaves of the worst entry
bits capture at -1.09 to -0.9 ns, while the paths that their registers launch
have 1.0 to 1.4 ns in hand and their hold 0.25 ns:

.. list-table::
   :header-rows: 1

   * - leaf
     - worst capture (ns)
     - worst launch (ns)
     - worst hold (ns)
     - worst register
   * - ``clkbuf_leaf_241_clk_regs``
     - -1.086
     - +1.365
     - +0.248
     - ``g_entry[9].stored[34]``
   * - ``clkbuf_leaf_238_clk_regs``
     - -1.068
     - +1.303
     - +0.278
     - ``g_entry[7].stored[31]``
   * - ``clkbuf_leaf_107_clk_regs``
     - -1.014
     - +0.750
     - +0.256
     - ``u_replayq.woken[2]``
   * - ``clkbuf_leaf_328_clk_regs``
     - -0.957
     - +1.906
     - +0.327
     - ``u_writeback.pe_wb_data[42]``
   * - ``clkbuf_leaf_41_clk_regs``
     - -0.817
     - -0.314
     - +0.238
     - ``u_tracker.held[10]``

Grouped by clock gate, the look gate's registers launch the worst path
(-1.086 ns) and capture with +0.42 ns. Their gate had one balance buffer ahead
of it. The worst path's clock paths also shared nothing but the ``clk`` port,
because the register tree and the gated trees each had a chain of buffers from
the port (see run 21).

Changes
-------

All in the tree stage, each run from run 21's placement (``6_1_place_repair``):

- 22a: useful skew. A delay cell (``dlygate4sd1_1``, about 0.2 ns at the slow
  corner) goes ahead of an ungated leaf's buffer while the leaf's worst capture
  slack is negative and its worst launch slack stays above its capture slack
  after the step, up to three cells a leaf. A step that takes hold at a D pin
  under 0.05 ns at any corner is undone.
- 22b: 22a and one trunk from the port. The trunk runs to the tree root nearest
  the port, and the tree builder's delay buffers ahead of the register tree's
  root move to its end, so the register tree and the gated trees share about
  1.4 ns of clock path.
- 22c: 22b with the skew driven further, because slack fell by about 0.6 ns
  from the tree to the global routes on run 21. A leaf is skewed until its
  capture slack reaches 0.6 ns, up to five cells. A clock gate whose registers
  launch worse than they capture gives up its balance buffers.

Results
-------

Flow figures at the slow corner (WNS and TNS in ns):

.. list-table::
   :header-rows: 1

   * - run
     - skew cells
     - after the tree and repair
     - hold buffers
     - global routes
     - routed
     - final layout
   * - 21
     - 0
     - -0.696, -171
     - 1,470
     - -1.295, -895
     - -1.095
     - -1.086 (sign-off)
   * - 22a
     - 133 on 81 leaves
     - -0.678, -78
     - 1,624
     - -1.259, -711
     -
     -
   * - 22b
     - 122 on 78 leaves
     - -0.696, -86
     - 2,069
     - -1.246, -727
     - -1.073
     - -1.056, -278 (flow); -1.056 (sign-off timing)
   * - 22c
     - 192 on 90 leaves, 4 gate balance buffers removed
     - -0.485, -49
     - 2,158
     - -1.060, -505
     -
     -

The skew halves the TNS after the tree, but the worst slack hardly moves. At
the global routes of 22b the tracker entry bits improved from -1.30 to -1.17 ns
(605 endpoints against 624), and the trunk gave about 0.09 ns of that against
22a. The worst endpoint there became the mask macro's address from
``pb_req_write`` (-1.246 ns against -0.94 on 22a). That path is timed from the
register nearest the mean clock arrival, which on 22b was a skewed entry bit, so
every input budget moved with it. The mean itself moved by 0.03 ns.

22c, with the skew driven to 0.6 ns of capture slack, reached -1.060 ns at the
end of global routing, 0.235 ns better than run 21 on the same placement, and
the TNS fell from -895 to -505 ns. The entry bits are at -1.06 ns (542
endpoints), level with the replay queue's wake bits. The look gate gave up its
balance buffer, and four gates gave up one each in all.

22b was routed (0 violations) and taken through the one-round ECO. Its final
layout has the cell area of run 21 (1,033,983 um2, utilization 55.9%, center
column 61.2%, B2 and B3 channel 63.5%). The timing group of sign-off on it
(``signoff run --only timing``) gave:

.. list-table::
   :header-rows: 1

   * - item
     - run 21 (whole sign-off)
     - run 22b (timing group)
   * - setup, slow corner
     - -1.086 ns, 1,424 endpoints
     - -1.056 ns, 1,155 endpoints
   * - worst path
     - ``tag_words[103]`` to ``g_entry[9].stored[34]``
     - ``bank_pick[2]`` to ``pe_wb_data[5]``
   * - output setup, slow corner
     - +0.451 ns (``pe_fill_ready``)
     - -0.229 ns (``pe_fill_ready``)
   * - hold, fast corner, both modes
     - +0.040 ns
     - +0.028 ns
   * - port skew, clock slew at typical
     - pass, 118 ps
     - pass, 137 ps
   * - electrical, slow corner
     - 1 slew, 2 capacitance
     - 2 slews (``u_tag0`` A_DIN), 1 capacitance

The output miss at ``pe_fill_ready`` is new. Its path from ``u_init.active``
now starts with a hold delay cell (``dlygate4sd3_1``, 0.70 ns) that the tree
stage's hold repair put on the register's output net. The cell also drives the
scan input of ``g_entry[4].stored_line[16]``, a register of an entry's line gate.
Hold repair buffered the shared net, not the scan input, so the port path paid
for a scan hop's hold. 22b's timing repair added 2,069 hold buffers against run
21's 1,470, and 22c's 2,158. Where the other extra ones went was not looked
into.

What was not run
----------------

- 22a and 22c were not routed. 22c's flow is the committed tree stage.
- 22b had no whole sign-off, so DRC, LVS, IR, power and the rest were not run
  on it, and runs/signoff.csv still holds run 21.
- Why the output path's hold delay cell sits on the driver's net was not
  traced in the repair.

Fill grant from registers
-------------------------

Run 21 found the victim read on the path into the entries' masks, through the
fill beat's grant. The RTL now grants a held beat from registers and the C2
lookup's bank alone. A victim read skips the granted beat's bank, because the
writeback sends only dirty words, and a lookup yields only when that bank holds
a dirty word of its victim (a miss replays at once, an invalidation issues
again). Both revisions' benches pass with 0.803 accepted per cycle (base, 0.810
before, with fewer than one request in 50 taking another lookup) and 0.819
(final, fill wait 8.06 cycles), with coverage and mutants as before. Both
pipeline models pass, the final one in 1,209 s on two threads, over its 900 s
budget, with the state count of the RTL before within 0.003%. In generic gates from a register, ``fill_go`` fell
from 26 to 18 levels and the entries' valid mask from 35 to 29, while the victim
read rose from 24 to 27 and the bank commands from 26 to 30. Synthesis gives
36,660 logic cells (35,625 for run 21).

Run 22d is that RTL through the whole flow from synthesis with the tree stage
of 22b (the committed flow before 22c's skew). Placement repair ended at
-0.13 ns on ideal clocks (run 21: -0.01), at a bank's address register, which
the tree then clocks late. After the tree and repair: -0.732 ns, TNS -151, with
the writeback's bank pick worst (-0.73 ns) and the entry bits at -0.52 ns. At
the end of global routing: -1.284 ns, TNS -798, against 22b's -1.246 and -727
on run 21's RTL. The entry bits improved (-1.12 ns against -1.17), but the bank
pick (-1.33 ns) and the writeback data, which follow the victim read, got worse.
So the fill grant from registers moved the worst path as its gate depths said,
and did not shorten it. 22d was not routed, and 22c's tree stage has not been
run on this RTL.

Final revision, run f22
-----------------------

Run f22 is the final revision's RTL with the free entry writes (before the fill
grant from registers) through the whole flow from synthesis. Its tree stage hung
48 late leaves from earlier taps, about two hours, and then stopped at the tag
stack's clock pin: the first tap was 0.081 ns off the 0.35 ns lead, against a
tolerance of 0.08 ns, and the stage kept the eighth and last try at 0.143 ns. A
pin now goes back to the closest tap tried, and the stage stops only beyond
0.12 ns. Run again from the tree, it took the closest tap (0.081 ns off) and
reached -0.730 ns, TNS -465, after the tree and repair. Its global routing had
not finished when this record was written, and its RTL is one change behind.
