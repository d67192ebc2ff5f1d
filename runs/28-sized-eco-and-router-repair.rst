Run 28 and run f28: both revisions with the tree's fix and the wider sizing window
===================================================================================

Runs 28 (base) and f28 (final revision) are the RTL of commit ``1d6ea76`` from
empty build folders: ``make final``, ``make -j4 views`` and sign-off with
``--record -j 7``. Both checkouts started at ``7e30f5c`` (the tree's fix of
``0a11053``) and moved to ``b0ac4b2`` (ECO sizing window 2.0 ns, trial f27d)
while the tree stage ran. That setting is read only by the ECO, whose content
stamp was taken when it started, so every stage ran the files of
``b0ac4b2``.

The base revision's ECO ended with router violations (run 28a, below). Its
checkout moved to ``6b69457``, which mends the router repair, and ``make
final`` ran the ECO stage alone again on the same routed database; views and
``make signoff`` followed. The final revision's checkout stayed at
``b0ac4b2``; its sign-off ran the inner command of ``make signoff-final``
(``make signoff`` with the final revision's design, output and configuration)
so that make in that checkout would not judge the base revision's database
against an older ECO script.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run 28 setup (ns, TNS)
     - run 28 hold (ns)
     - run f28 setup (ns, TNS)
     - run f28 hold (ns)
   * - after the tree and repair
     - -0.503, -58.0
     - 0.036
     - -1.049, -273
     - 0.010
   * - global routes before repair
     - -2.912, -841
     - 0.028
     - -3.655, -1,131
     - -0.177
   * - end of global routing
     - -1.199, -517
     - 0.045
     - -1.624, -1,072
     - 0.029
   * - routed, before the ECO
     - -1.155
     - -0.070
     - -1.635
     - -0.017
   * - final (after the ECO)
     - -0.339, -22.9
     - 0.041
     - -1.254, -305
     - 0.041

Global routing had no overflowed gcell in either revision. Run 27's base
revision read -0.515 ns after the tree and -1.260 ns at the end of global
routing with 80 registers unclocked; run 28 has every register clocked.
Run f28 is run f27 up to the routed database (the same figures to the last
digit: the tree's fix changes no net of the final revision).

The ECO of run 28 resized 351 cells and swapped 73 pins (sizing estimate
-0.115 ns), added 34 hold buffers, and routed 1,346 nets again. That of run
f28 resized 1,037 cells and swapped 232 pins (estimate -1.056 ns, as trial
f27d) and routed 2,360 nets again; the window of 1.5 ns would have left its
miss of 1.635 ns unrepaired, as on run f27 (-1.585 ns).

Router violations at a bank's north-west corner
-----------------------------------------------

Run 28a (the ECO of ``b0ac4b2``) left 4 router violations, Metal2 and Metal3
shorts at x 2,621.7 um, y 557.7 um, the north-west corner of ``g_bank[5]``
(its macro spans x 2,622.24 to 3,406.72 um and y 438.48 to 557.26 um). The
nets are ``net29119`` and ``net29121``, outputs of placement buffers at y
608 to 620 um that drive gates at y 249 to 257 um below the bank, so they run
down the 5 um gap between the center column's cells and the tower, and the
clock net of ``u_rspq.g_slot[4]``. The router repair destroyed the wires of
only two of the three nets in each of its three rounds: the report writes the
clock net's name with escaped brackets, as the database holds it, and the
repair looked it up without the escapes. The antenna rounds had already run,
and sign-off's ``antenna`` then failed on ``net29121`` (ratio 309 on Metal4,
at most 200); its ``routing`` and ``lvs`` passed. That sign-off was stopped
once the ECO was mended, before DRC ended.

Commit ``6b69457`` looks a name up as written and then without its escapes,
and runs the antenna rounds and the router repair in turn until no antenna is
left, twice at most. On run 28 all three nets were destroyed and routed again
in each round, and the same 4 violations came back in all six rounds: the
router takes them from the same guides. The antennas were clean after the
second pass. A repair that gives those nets new guides, or moves the
buffers' wires off the corner, has not been tried.

Run f28, with the ECO of ``b0ac4b2``, left 30 violations (29 shorts and one
spacing) on Metal2, Metal3 and Metal5 in x 2,584 to 2,661 um and y 309 to 566
um, the mouth of the B4 and B5 channel and the gap beside the east tower; 12
of them name ``fill_data[36]``, which that repair never found. The ECO of
``6b69457`` has not run on it.

Sign-off
--------

Run 28 (``make signoff``): SIGNOFF FAIL with 26 checks passing, on clocks
alone. The port-skew row committed with the ECO's fix was keyed
``port_skew/func/slow_1p08V_125C`` without the clock's name, so sign-off
judged the item unlisted and the row unused. With the row keyed on
``.../clk``, ``signoff run --only clocks`` on the same layout gives OPEN. The
item: ``u_pipe.u_invq.inv_mask[2]`` hangs from the level-6 tree buffer
``clkbuf_6_41_0_clk_regs`` and is clocked at 3.27 ns against the port
registers' mean of 3.84 (0.571 ns against 0.5, 1 of 944). Slack is open on
setup alone, -0.340 ns on 183 endpoints (worst ``u_pipe.set_again`` to
``u_pipe.u_invq.ack_line[3][18]``; run 26: -0.293 ns on 414); hold passes in
both modes. Electrical is open on 7 pins over 300 fF at the slow corner (worst
``wire38948/X``, 315.2 fF) and no slew. The goals are open on the workload
(0.758). DRC, LVS, routing, antenna, IR, power, grid, structure, equiv,
crossings, constrained, exceptions, sdc, rtl, gate simulation, bench,
coverage, mutants, rebuilt, placement, macros, corners, parasitics and size
(36,405 cells) pass. The router's 4 violations are not seen by ``drc``,
``routing`` or ``lvs``. The project's layout, reset and scan checks pass:
utilization 55.7%, the center column 61.6% and B2 and B3 62.3%, SRAM outputs
at most 59.8 fF.

Run f28: SIGNOFF FAIL with 26 checks passing, on antenna alone (6 nets, worst
``net44507`` at 557 against 200 on Metal3), which had no row; with the row now
listed, ``signoff run --only antenna`` gives OPEN. Setup is open at -1.254 ns
on 967 endpoints (worst ``u_pipe.set_again`` to ``u_pipe.u_invq.ack_line[1][5]``),
clocks on port skew (0.872 ns at ``u_pipe.skid_addr[22]``, 0.516 at typical)
and clock slew at typical (256 ps on 9 pins), electrical on 4 slews (worst
``output37269/A``, 2.552 ns) and 54 pins over 300 fF, and the goals on the
workload (0.773) and the fill wait (7.2 cycles). DRC, LVS, routing, IR, power,
frozen (ports, pins, pin order and outline against run 28), equiv, rtl, gate
simulation, bench, coverage, mutants, rebuilt and size (40,692 cells) pass, as
do the project's own checks: utilization 63.7%, the center column 65.4%, B0
and B1 72.7%, B2 and B3 69.2%, SRAM outputs at most 58.1 fF.

Next
----

- The router violations at the bank corners: new guides for their nets, or
  their buffers' wires moved off the corner, in the ECO.
- The final revision's ECO on the router repair of ``6b69457``.
- The base revision's port register on an upper tree buffer: a delay cell on
  its clock pin, or the tree's clustering.
- Setup in both revisions now ends in the invalidation queue's ``ack_line``
  from ``u_pipe.set_again``.
