ECO rounds, reset hold and the final revision routed
====================================================

Run 20 takes run 19b's routed database (``10_route.odb``, RTL of ``c22798b``)
through the new ECO stage alone. Run f20 routes the final revision's global
routes of run f19c and takes them through the same ECO stage.

ECO stage
---------

Run 19b's sign-off failed three items that the ECO on the routed database
should have closed:

- Shift-mode hold from ``rst_n`` at ``u_core_reset.meta``, -0.27 ns. The ECO
  kept the functional mode's false hold paths from the reset inputs, so its
  hold repair never saw the path. With them taken out, ``repair_timing -hold``
  sees -0.31 ns there and leaves it (RSZ-0064).
- 4 SRAM input slews, worst ``u_tag1.u_sram/A_DIN[60]`` at 1.29 ns. The net
  is driven by ``fanout40903``, a ``buf_1`` that the ECO's own
  ``repair_design`` inserted for a fanout miss, over 450 um and 153 fF. The new
  net had no extracted wire in that round (EST-0027: wire load models), so the
  repair judged it by a wire it did not have, and nothing looked again.
- 5 pins over 300 fF, worst ``wire40193/X`` at 368 fF.

The stage now runs up to two rounds. Each round repairs slew and capacitance
and hold (setup only within 0.5 ns of met), and a hold endpoint that
``repair_timing`` leaves gets the smallest delay cell that covers its miss
ahead of its pin, as long as its setup slack exceeds the cell's delay by
0.1 ns. The reset inputs' hold paths are timed as the shift mode times them.
The second round runs on the first round's extracted wires, only where a miss
is left.

A first try repaired to margins of 20% on slew and 25% on capacitance. Its
``repair_design`` found 392 capacitance misses by those margins, buffered 426
nets with wire-load estimates, and setup fell from -1.13 to -2.03 ns on the
first round's routes. It was stopped, and the margins are 0.

Run 20, flow figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
     - slew or capacitance misses
   * - routed (run 19b's database)
     - -1.127
     - -0.308 (``rst_n`` at ``u_core_reset.meta``)
     - 7
   * - round 1: 2 buffers, a ``dlygate4sd3_1`` ahead of ``meta``'s D
       (setup slack 0.70 ns), no hold buffer
     - -1.127
     - -0.003 (a bank issue register's reset in the mixed view, setup slack
       -0.67 ns, left)
     - 9
   * - round 2: 2 buffers, 3 hold buffers; 71 and 5 diodes
     - -1.135 (final)
     - +0.049 (fast corner, functional mode)
     - 7 (2 slew, 5 capacitance)

The two slews left are ``u_tag0.u_sram/A_DIN[49]`` and ``[50]`` at 0.61 ns
against 0.60. The five capacitance misses are the ones of run 19b:
``wire40193`` is a ``buf_8`` at the east edge whose six loads lie 400 um away,
with 357 fF of wire, so its route runs about four times its Steiner length
round the east bank tower. ``repair_design`` judges a net by its Steiner
length when it buffers it, so it reports the miss and changes nothing that
the reroute keeps.

Sign-off of run 20 (``build/signoff/rac20``, ``signoff run --record`` on run
20's layout, configuration of this commit apart from the pending rows):
SIGNOFF FAIL with 27 checks passing. The shift mode's hold passes at every
corner (worst +0.010 ns at the fast corner), so the pending row for it matched
nothing and failed ``slack``, which is why the row was removed. Setup is
-1.135 ns on 1,495 endpoints, as on run 19b; ``clocks`` and ``electrical`` are
open (every failing item on a pending row): port skew of one register, 2
SRAM input slews at 0.607 ns against 0.595, 5 pins over 300 fF. ``rebuilt``
passes on the committed views. The whole run again with the row removed
(``build/signoff/rac20b``) gives SIGNOFF OPEN with 27 checks passing: slack,
clocks and electrical open, every failing item on a pending row.

Setup at sign-off by class
--------------------------

Failing endpoints at the slow corner, timed in OpenROAD on sign-off's
extraction of run 19b's final layout (1,419 endpoints below 0; run 20's worst
path is the same within a picosecond), grouped by register, with the worst
slack of each class and what its worst path shows.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - cause in the worst path
   * - writeback bank pick
     - 8
     - -1.14
     - ``tag_words`` to ``bank_pick``: the C2 decision (about 4.4 ns from the
       tag registers to the writeback load) and then the load into the
       priority pick of the next word; the pick is not needed until two
       cycles after the load, since the victim's words settle first
   * - tracker entry masks and flags (``stored``)
     - 912
     - -1.04
     - the decision, then about 2.2 ns of steering into 16 entries of 58
       bits; the entry's clock arrives 0.6 ns before the tag registers'
   * - tracker primary word and id
     - 144
     - -0.86
     - as above
   * - update queue ``written``
     - 1
     - -0.83
     - the decision into the queue's write mask
   * - writeback line and word
     - 27
     - -0.75
     - the decision's load enable
   * - replay queue
     - 65
     - -0.65
     - the decision's replay push and the queue's age order
   * - tracker completion pick
     - 36
     - -0.56
     - tracker entries into the registered pick
   * - response data
     - 13
     - -0.54
     - bank words into ``pb_rsp_rdata`` across the die
   * - invalidation queue
     - 117
     - -0.39
     - the decision into the acknowledgment line
   * - others (C3 registers, tracker busy and held, ``s1``, mask macro,
       bank address)
     - 96
     - -0.56
     - the decision into C3 and the tracker's state

About 2.4 ns of the worst path's 6.9 ns are buffers on its long and wide nets;
the rest is about 30 stages of logic. 361 of the endpoints worse than -0.5 ns
start at ``u_pipe.s2`` and 344 at ``u_pipe.tag_words``.

Skew that could still be used, from each group's worst slack into its
registers (in) and out of them (out), at the slow corner on the same
extraction:

.. list-table::
   :header-rows: 1

   * - registers
     - in (ns)
     - out (ns)
   * - ``u_pipe.s2``
     - +4.13
     - -0.92
   * - ``u_pipe.tag_words``
     - +0.27
     - -1.14
   * - tracker ``stored``
     - -1.04
     - -0.41
   * - ``u_writeback.bank_pick``
     - -1.14
     - -0.38
   * - ``u_updq.written``
     - -0.83
     - -0.60
   * - replay queue
     - -0.65
     - -0.25

``s2`` could be clocked up to about 0.9 ns earlier at no cost to its inputs,
which would take the paths that start there off the list. ``tag_words`` has
only 0.27 ns to give, since the tag macros' read path ends there, so the paths
from the tag registers need less logic: the writeback's next-word pick can be
taken from its registered state (it is read two cycles after the load), and
the tracker's update can be registered and applied a cycle later with the
entry's view forwarded. Neither change has been made; each is an RTL change
that reruns the bench, coverage, mutants and the pipeline model.

Run f20: the final revision routed
----------------------------------

Run f20 routes run f19c's global routes (final revision, RTL of ``c22798b``,
clock gates beside their roots) with the route stage of this flow on 10
threads: 43,396 violations after the first round, 6 after the sixth, in 77
minutes. The ECO stage of run 20 then took it through two rounds (6 threads):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
     - slew or capacitance misses
   * - routed
     - -1.218
     - -0.400
     - 25
   * - round 1: 11 buffers in 28 nets, 311 hold buffers
     - -1.784
     - -0.048 (``rst_n`` at ``u_core_reset.meta``, setup slack 0.116 ns,
       so no delay cell)
     - 24
   * - round 2: 4 buffers in 22 nets, 12 hold buffers; 122 and 6 diodes
     - -1.770 (final, TNS -1,862)
     - -0.045 (fast corner)
     - 23 (1 slew, 22 capacitance), clock pin slew 242 ps

The detailed router ended with one violation. Setup fell by 0.55 ns in the
first round. The worst path after it runs from ``u_pipe.s2[5]`` through
``fanout44223``, a ``buf_1`` that the first round's ``repair_design`` put on a
net of 11 loads, 3 of them antenna diodes: it drives 207 fF at 1.31 ns of slew
for 1.04 ns. All five nets over the fanout limit on the routed database were
over only by their diodes, which sign-off leaves out of fanout. The ECO stage
now takes such diodes off their nets while ``repair_design`` runs (commit
``db4ae0a``). Run f20b repeats the ECO with it on the same routed database:
20 diodes came off their nets, the first round inserted 4 buffers in 23 nets
where run f20's inserted 11 in 28, and setup on the first round's routes reads
-1.217 ns against run f20's -1.784 ns (flow extraction, slow corner). Its
second round was cut off with the session.

Floorplan check on run f20's final layout: utilization 62.8% (about 55% is the
final revision's goal), center column 65.6%, channel B0-B1 68.5%, B2-B3 65.4%.
The pin order check passes (638 pins), the SRAM loads reach 62.3 fF, and the
scan flush passes on its 8 chains (3,176 bits).

Sign-off of run f20 (``build/signoff/rac_final20``, ``signoff run --record``
with ``signoff/rac_final.toml``, frozen against run 20): SIGNOFF FAIL with 27
checks passing. DRC, LVS, routing (no router violation left), antenna, grid,
IR (0.13%), power (98.1 mW), equivalence, bench, gate simulation, the frozen
ports, pins, pin order and outline, and ``rebuilt`` on the committed views
pass. Failing:

- setup -1.770 ns at the slow corner on 1,913 endpoints, worst as in the flow;
- shift-mode hold -0.047 ns at the fast corner, ``rst_n`` at
  ``u_core_reset.meta``, which the ECO left for want of setup slack;
- port skew 2.38 ns at the slow corner on 145 of 1,438 port registers, worst
  ``u_rspq.g_slot[1].stored[21]`` at 6.88 ns against a mean of 4.50: the
  response queue's slot registers lie in the east bank channels and their
  gated trees cross banks;
- clock-pin slew at typical, 174 ps on 5 pins, worst
  ``u_pipe.skid_wdata[10]``, whose leaf buffer below the tag row drives
  207 fF of wire round its end to the north edge;
- electrical: 1 SRAM input slew (0.597 ns against 0.595) and 22 pins over
  300 fF;
- the fill-wait goal, 8.11 cycles against 5, open on its pending row.

The items other than the goal had no pending rows when it ran; they have now.

Runs f20c and f20d: the second round and the router
----------------------------------------------------

Run f20c is run f20b's second round, run as a one-round ECO on the database
that f20b's first round wrote (``reports/eco_round.odb``), with the ECO stage
of ``db4ae0a`` on 6 threads. It touched 34 nets and added 13 hold buffers.
Hold at ``u_core_reset.meta`` stayed at -0.047 ns, with 0.115 ns of setup
slack on the path, less than a delay cell and the room. The reroute of the
round started at 1,355 violations and stopped at its iteration limit with 96,
and the antenna rounds ended with 296. The stage wrote its final layout all
the same.

Flow figures of f20c's final layout at the slow corner: setup -1.215 ns
(TNS -740 ns), hold -0.047 ns (fast corner), 2 slew and 22 capacitance misses.

Sign-off of run f20c (``build/signoff/rac_final20c``, ``--record``): SIGNOFF
FAIL with 24 checks passing. Routing (82 router-rule items: shorts and
spacing on Metal2 to Metal5, most of them round ``g_bank[5]``'s pins at
2,620 x 557 um), DRC (15: M2.b, M3.b, M4.b) and LVS (4 shorts among the
response queue's slot clock nets and signal nets there) failed, where run f20
passed all three. Setup -1.215 ns on 1,795 endpoints, now worst from
``u_pipe.s1[121]`` to ``u_mask.u_sram/A_WEN``, against -1.770 ns on run f20.
Hold, port skew, typical clock slew and electrical are as in run f20 (hold
-0.049 ns, port skew 2.40 ns, 174 ps, 2 SRAM input slews with
``u_tag0.u_sram/A_DIN[45]`` at 0.633 ns, 22 pins over 300 fF).

The ECO stage now runs the router again on its own wires while it reports
violations, up to three times (``7d66b66``). Run f20d is f20c's final database
through the ECO stage with its repairs off, so that only the router repair,
the net names and the final views run (6 threads). The router went from 296
to 1 violation in its first repair and kept that one, a Metal4 short between
``_21227_`` and ``net27919`` at 1,022 x 580 um, through the second and third.
Before each repair the stage now takes the wires off the nets of every
violation left, so that the router routes them again from their guides
(``e167ccf``). Run f20e is f20d's final database through that stage: the two
nets were routed again, the router went from 22 violations to none, and the
flow figures are f20c's (setup -1.215 ns, hold -0.047 ns at the fast corner, 2
slew and 22 capacitance misses, 13 nets over a fanout of 8).

Sign-off of run f20e (``build/signoff/rac_final20e``, ``--record``, from a
checkout of ``e167ccf``): SIGNOFF FAIL with 27 checks passing. Routing, DRC and
LVS pass again, as do antenna, IR, power (98.1 mW), equivalence, bench, gate
simulation, the frozen outline, ports and pins, and ``rebuilt`` on the views
built from it (now in ``views/rac_final``; the LEF is unchanged; ``make
check-views`` passes on them). Open on their
rows: setup -1.215 ns on 1,795 endpoints (-1.770 ns on run f20), worst from
``u_pipe.s1[121]`` to ``u_mask.u_sram/A_WEN``; shift-mode hold -0.048 ns at
``u_core_reset.meta``; port skew 2.40 ns; typical clock slew 174 ps; 2 SRAM
input slews and 22 pins over 300 fF; the fill-wait goal. The one item without
a row, and so the FAIL, is a functional hold miss of 0.3 ps at typical only, at
the scan data input of ``u_rspq.g_slot[0].stored[32]``. It met on run f20c, and
the router repairs rerouted wires there after the ECO's hold repair had run. It
has a pending row now. The ECO stage should time hold again after its router
repair.
