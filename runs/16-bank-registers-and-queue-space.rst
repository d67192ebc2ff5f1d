Bank pin registers and registered queue space
=============================================

Run 16 (``build/rac16``) is the first run with the bank pin registers set at
their pin edge (run 15) on the facing tag stack, and with the RTL whose update
and replay queues hold their free counts as registered thermometers (commit
``ea76a84``). Run 16f (``build/rac_final16``) is the final revision through the
same flow. Run 16b (``build/rac16b``) starts from run 16's database after the
tree and routes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 14b
     - run 16
     - run 16f (final revision)
   * - logic cells at synthesis
     - 34,472
     - 34,181
     - 39,089 (run 14f)
   * - setup WNS before placement repair (ns)
     - -3.20
     - -3.57
     - -3.20
   * - setup WNS after placement repair (ns)
     - -1.82
     - -2.17
     - -2.00
   * - setup WNS after the tree and repair (ns)
     - -2.68
     - -3.35
     - -3.03
   * - hold after the tree (ns)
     - +0.028
     - +0.018
     - -0.025
   * - setup WNS on global routes, before repair (ns)
     - -7.25
     - -4.10
     - -5.32
   * - capacitance misses on global routes
     - 4,765
     - 4,919
     - 5,799
   * - global route after ``repair_design``
     - 102 overflowed gcells (full reroute test)
     - 0 overflowed gcells, -6.70 ns
     - 2,749 overflowed gcells (stopped)

Placement repair works on ideal clocks, where the bank command registers at the
far pins are not yet clocked late, so run 16 reads worse than run 14b before the
tree. On the global routes, where run 14b lost 4.6 ns against its figure after
the tree, run 16 loses 0.75 ns, and its worst path is 3.15 ns better. The bank
pin registers took the long wires of the bank outputs behind a register.

Classes on the global routes of run 16 before repair, from
``scripts/path_classes.py``:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
   * - replay queue
     - 34
     - -4.10
   * - tracker
     - 890
     - -4.06
   * - response path
     - 35
     - -3.98
   * - bank commands
     - 19
     - -3.84
   * - pipeline
     - 4
     - -3.82
   * - writeback
     - 15
     - -3.50
   * - SRAM pins
     - 3
     - -3.39

The worst paths are now the C2 decision into the tracker and replay queue, about
40 stages from ``u_pipe.s2`` through the hazard check, and the writeback bank
pick behind it. The update queue's count is gone from the list.

Repair on global routes
-----------------------

``repair_design`` found 5,851 capacitance misses, 86 slew misses and 396 long
wires, and inserted 4,844 buffers. The full reroute after it had no overflow,
unlike run 14b, but setup read -6.70 ns, with 10,017 failing endpoints. Setup
repair on them had reported no progress after 20 minutes, so the stage now
repairs setup only within 1 ns, and run 16b takes the same database from the
tree with that rule.

Run 16b took run 16's database after the tree through the stage with that
rule. The repair's buffers did not clear the capacitance misses on the new
routes, and setup got worse:

.. list-table::
   :header-rows: 1

   * - run 16b, global routes
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
     - capacitance misses
   * - before repair
     - -4.10
     - -6,639
     - -0.198
     - 4,919
   * - after ``repair_design``, hold repair and reroute
     - -6.65
     - -9,857
     - -0.008
     - 4,312
   * - after diodes and fill (stage end)
     - -6.80
     - -10,095
     - +0.013
     - 4,869

Hold repair took 622 endpoints from -0.30 ns to met. The reroute after each
repair had no overflow. A net that ``repair_design`` splits is routed again
from scratch, and its new route can go round as far as the old one, so the
capacitance misses come back with the same count. Repair on global routes is
therefore no gain at this size, and detailed routing of run 16b started at
-6.80 ns.

In the final revision the same repair inserted 6,025 buffers, and the reroute
overflowed in 2,749 gcells, all in the center column between x = 1,400 and
1,800 um, below and around the tag stack. The stage stopped there.

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - after detailed placement
     - after the tree and repair
   * - utilization, run 16
     - 51.0%
     - 59.0%
   * - center column, run 16
     - 59.0%
     - 65.7%
   * - tag channel, run 16
     - 56.9%
     - 67.3%
   * - utilization, run 16f
     - 56.7%
     -
   * - center column, run 16f
     - 63.7%
     -

The 64 fF limit on every net, 1,954 repair buffers and 1,931 hold buffers after
the tree take 8 points of utilization. Every figure past placement misses its
limit.

Rebuffer chains
---------------

The worst path after run 16's tree, ``u_pipe.line_again`` to
``u_pipe.u_replayq.woken[3]`` at -3.35 ns, runs through 60 ``rebuffer`` cells in
a row, ``sg13g2_buf_1`` and ``buf_2`` of 0.1 ns each, 5.5 ns in all::

     1    0.004    0.122    6.694 ^ rebuffer55006/X (sg13g2_buf_1)
     1    0.008    0.123    6.817 ^ rebuffer55005/X (sg13g2_buf_1)
     ...
     1    0.010    0.147   12.197 ^ rebuffer54959/X (sg13g2_buf_2)

Setup repair strings such chains on side paths and then fails on them. On run
16's database after the tree, removing every ``rebuffer`` cell that drives only
another one (157 of 306) and nothing else:

.. list-table::
   :header-rows: 1

   * - run 16 after the tree, slow corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
   * - as built
     - -3.35
     - -4,531
     - +0.018
   * - rebuffer chains removed
     - -2.63
     - -3,460
     - +0.018

The timing repair stage now removes them after setup repair. Run 17
(``build/rac17``) took run 16's tree through that stage and measured -2.63 ns
and -3,457 ns of TNS with hold at +0.018 ns, as the experiment did. Run 16b was
routed with the chains in place. The worst class after the removal is the C2 decision into
``read_hit``, ``write_miss`` and the writeback bank pick (-2.63 to -2.45 ns).

Run 16b routed
--------------

Run 16b's detailed routing ended its six rounds with 61 violations and 10
antenna pins. The ECO stage, without repairs, put in diodes and routed again,
and ended with no violation and no antenna miss. The flow's figures on the final
layout, extracted once and scaled per corner as sign-off does:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16b, final layout
   * - setup WNS, slow (ns)
     - -6.725
   * - setup TNS, slow (ns)
     - -9,416
   * - setup WNS, typical (ns)
     - -1.357
   * - hold WNS, fast (ns)
     - +0.004
   * - capacitance misses
     - 6,373
   * - worst clock-pin slew, slow (ps)
     - 378
   * - detailed-route violations
     - 0
   * - utilization
     - 63.1%
   * - center column, tag channel
     - 69.5%, 74.7%

Run 16b's routed database comes from the flow of commit ``2e99074``. Its
database after the tree was later overwritten when make reran the timing repair
stage after that stage changed, so ``make`` at a later commit rebuilds run 17's
tree, not run 16b's.

