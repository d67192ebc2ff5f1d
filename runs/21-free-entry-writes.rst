Free entry writes and the writeback pick
========================================

Run 20's classes at sign-off put 912 endpoints of the tracker entry masks at
-1.04 ns and the writeback bank pick at -1.14 ns, and in both the C2 decision
reached the registers through a late select: ``alloc`` chose the next value of
all 58 bits of every entry, and the victim read chose the next word of the
writeback buffer. Run 21 is the RTL of commit ``1d2aa6c`` through the whole
flow of commit ``d98456f`` from synthesis, on a new build folder.

Changes
-------

- Tracker, both revisions: the first free entry loads the allocation's masks,
  flags and primary read at every edge while it is free, and only ``busy`` and
  ``alloc_last`` wait for ``alloc``. Every reader of an entry's fields is
  qualified by its busy bit, as it already was for the line. The final
  revision's slot valid bits still load on the allocation, because the beat's
  slot view reads them without ``busy``.
- Writeback: the next word and its bank are registered from the buffer's own
  state. A load holds the first beat back for two edges, so the pick never
  needs the load. The idle buffer samples the victim's line and mask at every
  edge.
- Tree stage: the core reset synchronizer's first stage hangs from a tap
  0.3 ns ahead of the clk mean, for the shift-mode hold that run f20 missed at
  that register.
- The scan stitch of ``4442c46`` (no chain ends on a bank command register)
  takes effect here for the first time.

Both revisions' benches, coverage and mutants give the figures of the RTL
before the change (base 0.81 accepted per cycle, final 0.819), and no mutant on
the changed lines survives. A copy of the RTL that loads inverted fields into
every free entry that is not the first, and inverted line and mask into the
idle writeback buffer, passed all 12 bench runs of both revisions, so no bench
run reads those fields. The four-state reset check passes and fails on its
fault case as before.

Synthesis gives 1,358 more logic cells (35,625 against 34,267) and 0.9% more
cell area. The two changes alone give +44 and +801 cells, so most of it is the
delay mapping taking another shape, not new logic. The global placer's
utilization rose from 54.9% to 56.0%.

Results
-------

Flow figures at the slow corner, against run 19b, which had the same floorplan
and the flow of ``0c331ae``:

.. list-table::
   :header-rows: 1

   * - stage
     - run 19b WNS (ns)
     - run 21 WNS (ns)
     - run 19b TNS (ns)
     - run 21 TNS (ns)
   * - placement repair, before and after
     - -1.90, -0.33
     - -1.02, -0.01
     - -2.0 (after)
     - -0.01 (after)
   * - after the tree and repair
     - -0.801
     - -0.696
     - -404
     - -171
   * - global routes, before repair
     - -2.42
     - -3.06
     -
     - -979
   * - end of global routing
     - -1.383
     - -1.295
     - -1,244
     - -895

No gcell overflowed. The bank pick improved by 0.5 ns on the global routes
(-0.87 against -1.38 ns) and still fails, now from ``pe_wb_ready`` through the
advance into the pick. The worst endpoints are still tracker entry bits, but
other ones: the ``valid`` and ``arrived`` masks.

Why the valid masks did not move
--------------------------------

We synthesized the RTL with the decision and the tracker kept as modules and
timed it without wires, to see which output of the decision reaches the entry
masks last. To ``g_entry[9].stored[32]`` (``valid[5]``) the worst path through
``alloc`` has +1.40 ns, through ``modify`` +0.49 ns, and through
``victim_read`` -0.29 ns. The victim read stops a fill beat in the pipe
(``fill_go = |fill_select & ~d_victim_read``), the grant makes the tracker's
``arrive``, and ``arrive`` selects the ``valid`` and ``arrived`` bits of the
beat's entry. So the allocation was never the last select of these bits. The
change removed the allocation from the other 40 bits of each entry, which is
where the TNS went.

Two further causes show in the placed path (``tag_words[103]`` to
``g_entry[9].stored[32]``, -0.696 ns):

- The launch clock arrives at 4.19 ns and the capture clock at 3.47 ns. About
  0.39 ns of that is the 5% derate on two clock paths of about 3.9 ns that share
  nothing but the ``clk`` port: the register tree and the gated trees hang from
  two chains of buffers from the port, so there is no reconvergence credit.
- The look gate's registers spread from 3.87 to 4.21 ns, and the late ones
  launch the worst paths.

We tried the first of these in the RTL, without a layout. A held fill beat
took priority over the victim read: the beat's grant came from registers alone,
a dirty miss that met a granted beat waited and replayed, and a dirty
invalidation retried, as both already do for a busy writeback buffer. Both
revisions' benches passed, coverage and mutants kept their figures, and the
pipeline models passed with the new priority (the final model needed 1,153 s on
2 threads, over the 900 s limit). But the base revision's throughput fell from
0.810 to 0.796 accepted per cycle, under the specification's 0.8: about 250
more lookups (102 yielded misses, 89 retried invalidations and their replays)
in a pipeline whose mask array is busy almost every cycle. The final revision
went from 0.819 to 0.810 and its fill wait from 8.11 to 7.58 cycles. The change
was not taken. A narrower form, in which the victim read leaves only the beat's
bank and yields only when that bank holds a dirty word of the victim, would
yield far less often and is the next RTL attempt.

The narrower yield was then made in both revisions, again without a layout. The
fill grant is ``|fill_select``, the victim read leaves out the granted beat's
bank, and only a victim or an invalidation whose dirty word sits in that bank
waits. On the base revision's workload run (seed 1) the victim read had stopped
a beat in 162 cycles. After the change it left out a bank in 116 cycles, and 11
misses yielded and 38 invalidation lookups were issued again. We counted these
on a copy of the RTL with counters, which was not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - base, accepted per cycle (bench, seed 1)
     - 0.810
     - 0.803
   * - base, accepted per cycle (mean of seeds 1 to 6)
     - 0.807
     - 0.805
   * - final, accepted per cycle
     - 0.819
     - 0.819
   * - final, fill wait
     - 8.11 cycles
     - 8.06 cycles
   * - final, forwarded read share
     - 0.166
     - 0.166

Seed 1 was the best of six seeds before the change, so most of its drop is the
workload taking another course. The six-seed mean moves by about the 50 extra
lookups.

We compared the logic depth before and after with Yosys alone: ``rac_pipe``
read with ``read_slang``, ``synth -flatten``, then ``abc -g`` on simple gates,
with no cell library and no wires. The figures are gate levels from a register
or input. Two runs of one RTL differ by up to two levels.

.. list-table::
   :header-rows: 1

   * - signal
     - before
     - after
   * - ``fill_go``
     - 26
     - 18
   * - tracker ``valid`` mask input
     - 35
     - 29
   * - tracker ``arrived`` mask input
     - 33
     - 28
   * - ``d_victim_read``
     - 24
     - 27
   * - ``bank_addr`` and ``bank_read`` outputs
     - 26 and 25
     - 30 and 29
   * - replay queue ``woken`` input
     - 33
     - 34

The masks no longer wait for the victim read, but the yield now reaches the
victim read and the bank commands about three levels behind the victim's own
dirty test. The beat's bank (11 levels) and its request (16 levels) come
through the tracker's fill mux of 16 entries. A one-hot fill tag registered at
the port, tried on a copy, cut them to 6 and 14 levels and ``fill_go`` to 15,
but did not shorten the victim read in that run. The deepest register input is
now the replay queue's ``woken`` bit, not an entry's mask.

Next, each in its own run: a layout of the narrower yield, to see whether the
bank command registers in the channels take the place of the tracker masks, one
trunk from the ``clk`` port for both the register tree and the gated trees, and
the look gate's late leaves.

Run 21 was routed although the end of global routing is not near met, because
it is better than run 19b on every figure and the attempts at this class are
listed in the setup row of the pending file. The detailed router ended with no
violation on 8 threads. Routed, the flow's extraction reads -1.095 ns against
run 19b's -1.127 ns, and hold -0.035 ns before the ECO.

The ECO's first round touched 307 nets and took hold to +0.034 ns. Its second
round stopped in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place24259/X' and net 'net24259' at grid (1918800, 514800): found route to
    1 pins, expected 2

In the second round the resizer builds its trees from the global routes that
the first round's incremental routing made, and a net whose antenna diode had
been taken off for the repair no longer matched its route. Run f20c had run
the same second round as a first round in a session of its own without the
error. The ECO stage now runs one round (``8670054``), and run 21's ECO was
run again that way, on 8 threads: 307 nets touched, 10 hold buffers, two
antenna rounds, and no router violation left.

.. list-table::
   :header-rows: 1

   * - final layout, flow extraction
     - run 20
     - run 21
   * - setup WNS (ns)
     - -1.135
     - -1.086
   * - setup TNS (ns)
     - -717 (sign-off)
     - -552
   * - hold (ns)
     - +0.049
     - +0.040
   * - slew and capacitance misses
     - 7
     - 3

Sign-off of run 21 (``build/signoff/rac21``, ``signoff run --record``):

- setup -1.086 ns on 1,424 endpoints (run 20: -1.135 ns on 1,495), worst
  ``u_pipe.tag_words[103]`` to ``g_entry[9].stored[34]``, a valid bit, as the
  flow showed;
- hold met in both modes at every corner, the shift mode's ``rst_n`` at the
  reset synchronizer included;
- port skew met in both modes: no scan chain ends on a bank command register
  now, and the bank issue register's 30 ps in the shift mode went with the new
  tree. The pending row for it made ``clocks`` fail as stale, and it is gone;
- electrical: 1 SRAM input slew (``u_tag0.u_sram/A_DIN[34]``, 0.637 ns against
  0.595) and 2 pins over 300 fF (318 and 302 fF), against 2 and 5 on run 20;
- the views built from it (``views/rac``) pass ``rebuilt`` and ``make
  check-views``.

DRC, LVS, routing, antenna, IR, power (86.3 mW), equivalence, bench, gate
simulation and the outline goals pass. The verdict is SIGNOFF FAIL with 27
checks passing, only because of the stale port-skew row; without it the run
would be SIGNOFF OPEN. On the final layout the cell area is 1,033,910 um2
(run 20: 1,049,460), utilization 55.9% (56.7%), and the center column 61.2%
(62.5%), with the channel of B0 and B1 now at 54.5% (60.5%).
