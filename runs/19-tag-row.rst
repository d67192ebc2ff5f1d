Tag row and balanced clock port
===============================

Runs 19 and 19b take the RTL of ``c22798b`` (the synthesis of run 18) through a
new floorplan. In run 18 the nets between the tag channel and the core went round
the T1 and M stack, up to 1,000 um for a 180 um hop, and setup fell from -0.59 ns
after the tree to -4.17 ns on the global routes before repair (run 18c).

Floorplan
---------

T0 and T1 now sit side by side in one row across the middle of the center
column, pins down, under a 30 um strip that holds wires only. M sits at the south
edge with pins up. Every tag and mask pin faces the core, and no net between a
tag register and its logic goes round a macro. The north pins keep their places
and reach the core along the strip and through the 57 um gaps at the ends of the
tag row. The south pins keep their order and move into two spans beside M. The
strip counts as no free area in the floorplan check.

Clock port
----------

The ``clk`` port drove the tree's roots over about 1,700 um, 0.4 pF and 1.4 ns
of slew (run 18). Run 19 buffered that wire every 300 um. The tree builder's own
delay buffers for the register tree sat at the port, so that root got one
buffer and the far root six, and the far root's branch came about 0.4 ns late.
From run 19's worst path, at the slow corner::

   launch   clock_port_6/X       1.288   after six port buffers
   capture  delaybuf_73_clk/X    0.917   after one port buffer and four delay buffers

The worst path after the tree (-1.33 ns) launched from a gated register 0.46 ns
after the mean and ended on one 0.56 ns before it. Run 19b balances the port's
loads after the chain: the nearer root gets buffers beside it until both are
within 60 ps. The gated branches then sat from -0.05 to +0.20 ns of the ungated
mean, as in run 18c, and the worst clock pin slew fell from 154 to 116 ps.

The bank issue registers (``read_issue``, ``write_issue``) also take their reset
through a delay cell, for the shift mode's removal check against their late
clock (-0.24 ns on run 18c).

Rebuffer chains
---------------

Removing rebuffer chains after setup repair on the global routes crashed the
global router twice (``grt::GlobalRouter::removeNet`` from ``remove_buffers``),
once before and once after a full reroute, so the chains now go in a session of
their own (stage ``global_route_final``), ahead of the last global route. That
removed 43 cells and took setup from -1.69 to -1.34 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - slow corner
     - run 18c (stack)
     - run 19 (tag row)
     - run 19b (tag row, balanced port)
   * - setup WNS after the tree and repair (ns)
     - -0.59
     - -1.33
     - -0.80
   * - setup TNS after the tree and repair (ns)
     - -309
     - -1,207
     - -404
   * - setup WNS on global routes before repair (ns)
     - -4.17
     - -2.68
     - -2.42
   * - setup TNS on global routes before repair (ns)
     - -2,172
     - -2,160
     - -1,240
   * - setup WNS on global routes, end of stage (ns)
     - -2.59
     - router crashed
     - -1.38
   * - global route overflow
     - 0
     - 0
     - 0
   * - worst clock pin slew after the tree (ps)
     - 153
     - 116
     - 116
   * - utilization after the tree, center column
     - 53.4%, 59.8%
     -
     - 55.4%, 61.2%
   * - setup WNS on the routed layout, flow's extraction (ns)
     - -2.64
     -
     - -1.13 before the ECO, -1.14 after
   * - setup WNS and failing endpoints at sign-off (ns)
     - -2.64 (run 18: -2.27, 2,038)
     -
     - -1.14, 1,496
   * - shift-mode hold and removal from ``rst_n`` at sign-off (ns)
     - -0.28 and -0.24
     -
     - -0.27 and met
   * - SRAM input slews and pins over 300 fF at sign-off
     - 29 and 45
     -
     - 4 and 5
   * - final utilization, center column
     - 54.7%, 60.9% (run 18)
     -
     - 56.7%, 62.5%

The utilization figures of run 19b leave the strip out of the free area; with
it counted as free they would be about 1.3 points lower.

Run 19b routed to no violation in five rounds, and its ECO added 107 hold
buffers and 71 diodes and routed clean again. Its whole sign-off run
(``build/signoff/rac19b``) gives SIGNOFF FAIL with 26 checks passing, DRC
and LVS among them. Functional hold, the shift mode's removal and the clock-pin
slew at typical, which failed on run 18, pass. Their pending rows then matched
no failure, which failed ``slack`` and ``clocks`` on top of the listed misses,
and they have been removed. The ECO stage repaired hold at 138 endpoints.
Shift-mode hold from ``rst_n`` at the reset synchronizer still misses by
0.27 ns, and 4 SRAM input slews and 5 pins over 300 fF remain (18 and 40 on
run 18).

The worst setup path at sign-off::

   Startpoint: u_pipe.tag_words[2]$_DFF_P_
   Endpoint: u_pipe.u_writeback.bank_pick[7]$_DFF_PN0_
      4.0336 ^ u_pipe.tag_words[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     11.3775   data arrival time
     10.8253 ^ u_pipe.u_writeback.bank_pick[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     -1.1354   slack (VIOLATED)

It is 6.9 ns of logic from the tag registers through the hit and victim
choice to the bank pick, launched 0.04 ns after the mean and captured 0.31 ns
before it. No net on it goes round a macro.

Not adopted
-----------

The ECO stage takes hold with ``scan_en`` and ``test_mode`` live but keeps the
functional mode's false hold paths from ``rst_n`` and ``cfg_rst_n``, so its hold
repair did not see the shift mode's miss at the reset synchronizer. A trial
ECO on run 19b's routed database with those paths restored saw it (-0.31 ns on
``u_core_reset.meta``, against -0.10 ns for the worst other endpoint), but
``repair_timing -hold`` left it (RSZ-0064, unable to repair all hold checks
within margin). The trial was stopped and the stage left as it was, since the
reason for RSZ-0064 on that path was not found.

Leaves more than 0.15 ns before the mean were given buffers ahead of their
leaf buffer on run 19b's tree, in a trial outside the flow. It took 449
buffers for 170 leaves and brought the registers more than 0.2 ns early only
from 887 to 601, since most of them hang from mixed nets, so it was left out.

Final revision
--------------

Run f19 is the final revision (fill forwarding) through the same floorplan and
flow. Its first global route left no overflowed gcell, against 989 in the tag
channel and along the stack in run f18. After the tree it stood at -0.995 ns,
61.0% utilization and 64.2% in the center column (the strip left out of the free
area), against the final revision's region limit of 65%. The channel of B0 and
B1 reached 66.7%.

On the global routes the registers of two response queue slots came up to
1.7 ns late (hold -1.67 ns at the slow corner on
``u_rspq.g_slot[3].stored[8]``). The slot's clock gate sat in the channel of B6
and B7 and the root buffer of its tree 314 um away in the channel of B4 and B5,
so the gate's input and output clock wires both went round B5 and B6. The run
was stopped during hold repair. The tree stage now moves a clock gate that lies
more than 150 um from its root buffer beside it, before and after legalization
(run f19c). No gate of the base revision lies further than 50 um from its root.

Run f19c moves each clock gate that lies more than 150 um from its root buffer
beside it. Two gates moved, both after legalization had pushed them away. On
its global routes the worst hold miss fell from -1.67 to -0.77 ns, on the
registers of another slot (``u_rspq.g_slot[1]``), whose gated tree itself spans
the column and both east channels. Setup read -2.52 ns before repair, and worse
than -3 ns after ``repair_design``, so the stage skipped setup repair and hold
repair started at -1.30 ns on 324 endpoints. The response queue's slot
registers need to stay in the column, or their trees need buffers on the
column's side of each bank, before the final revision can close.
At the end of its global routing, after hold repair, run f19c read -1.62 ns of
setup and -0.18 ns of hold at the slow corner, with no overflow and 62.4%
utilization. Detailed routing came down to 79 violations after five rounds and
was stopped in the sixth, which had made no progress for 15 minutes. It is the
final revision's first detailed route.
