Run 27 and run f27: both revisions on the mended RTL
====================================================

Runs 27 (base) and f27 (final revision) are the RTL of commit ``1d6ea76`` through
the flow of commit ``258c589`` from empty build folders: ``make final``, ``make
-j4 views`` and ``make signoff`` (``signoff-final``) with ``--record -j 7``.

Run 27: registers without a clock
---------------------------------

The flow ran through, but sign-off failed structure, constrained, crossings,
equiv, rtl and gatesim on one cause::

    fail undriven: 10 undriven nets and pins ...: late_leaf_13_tap.A, late_leaf_14_tap.A, ...
    fail clock/func: 80 register clock pins have no clock: u_pipe.read_hit$_DFF_PN0_/CLK, ...

The tree stage hung ten late leaves (the statistics counters at the west edge)
from taps on ``gate_balance_*`` nets, and its later useful-skew step removed
those balance buffers with their nets, so the tap buffers lost their input.
Earlier runs never picked such a tap. Commit ``0a11053`` keeps a balance
buffer whose net also feeds another load. It has not been laid out, so run 27
gives no sign-off figure. Its flow reports read -0.515 ns after the tree,
-1.260 ns at the end of global routing, -1.227 ns routed and -0.469 ns after
the ECO (521 cells resized), all with those 80 registers unclocked. DRC, LVS,
routing, antenna, grid, IR, placement, size (37,240 cells), bench, coverage
and mutants passed. The views it built are not committed.

Run f27: the final revision routes
----------------------------------

With the via stacks at the channels' mouths removed
(runs/f27-mouth-via-stacks.rst), global routing had no overflow, and the
detailed router ended at 4 violations and the ECO at none.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns, TNS)
     - hold (ns)
   * - after the tree and repair
     - -1.049, -273
     - 0.010
   * - end of global routing
     - -1.624, -1,072
     - 0.111
   * - routed, before the ECO
     - -1.635
     - -0.017
   * - final (after the ECO)
     - -1.585, -644
     - 0.048

Sign-off gave SIGNOFF FAIL with 27 checks passing. Slack failed on two stale
hold rows (hold passes in both modes, so they are removed) and gives setup
-1.585 ns on 1,527 endpoints, worst from the writeback's ``bank_pick`` into
``pe_wb_data``. Clocks and electrical are open on their rows: port skew 0.861
ns at ``u_pipe.skid_addr[22]`` (2.40 ns on run f20e), clock slew 256 ps at
typical, four slews over the slow corner's 2.507 ns (none at an SRAM input) and
55 pins over 300 fF. The goals are open on the workload and fill-wait rows.
DRC, LVS, routing, antenna, IR, power, structure, equiv, crossings,
constrained, frozen, bench, coverage, mutants, gate simulation, rtl, rebuilt,
grid, placement and size (40,692 cells, buffers and ties aside) passed, and so
did the project's own layout, reset and scan checks. Utilization is 63.4%, and
the center column's density 65.0% and B0 and B1's 72.6% (``check_floorplan.py``).
