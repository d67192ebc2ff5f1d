Run 29 and run f29: both revisions signed off again with the mended rows
=======================================================================

Runs 29 (base) and f29 (final revision) are the RTL of commit ``1d6ea76`` and
the flow of commit ``6b69457``, laid out from empty build folders at commit
``5240b96`` on a new machine: ``make signoff`` for the base revision, and for
the final revision ``make final``, ``make -j4 views`` and the inner command of
``make signoff-final`` against run 29's layout. They repeat runs 28 and f28
with the two pending rows that those runs' sign-off did not match (the base
port-skew row keyed on its clock, the final revision's antenna row), and give
the final revision the ECO's router repair of ``6b69457``, which run f28 did
not have.

The RTL is unchanged. The sustained-workload goal stays open in both revisions,
with the trials of this round in the testbench note (M port on the workload).

Base revision
-------------

Run 29 repeats run 28 to the last digit: the same stage figures, the same 351
resized cells and 4 router violations left after the ECO, and the same
``runs/signoff.csv`` rows. The views built from it equal the committed ones.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns, TNS)
     - hold (ns)
   * - after the tree and repair
     - -0.503, -58.0
     - 0.036
   * - end of global routing
     - -1.199, -516.8
     - 0.045
   * - final (after the ECO)
     - -0.339, -22.9
     - 0.041

Sign-off ended in SIGNOFF OPEN, with slack, clocks, electrical and goals open
on their rows and 26 checks passed, DRC (2,186 s), LVS, antenna and routing
among them. The project's layout, four-state reset and scan checks passed::

    OPEN  slack        41 of 42 items passed, 140 s
            fail setup/func/slow_1p08V_125C: -0.3395 ns (at least 0), u_pipe.set_again$_DFF_P_/Q to u_pipe.u_invq.ack_line[3][18]$_DFFE_PP_/D; 183 of 16762 endpoints miss, by 23.05 ns in all
    OPEN  clocks       15 of 16 items passed, 412 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.57124 ns (at most 0.5), u_pipe.u_invq.inv_mask[2]$_DFFE_PP_/CLK at 3.269, mean 3.84; 1 of 944 port registers over
    SIGNOFF OPEN rac (not signed off): 26 passed; open: slack, clocks, electrical, goals; not applicable: frozen, levels, faults, record

Final revision
--------------

Run f29 is run f28 up to the routed database, to the last digit. Its ECO is
the one of ``6b69457``: the same sizing (1,037 resized cells, 2,360 nets
touched) and the same final timing as run f28 (-1.254 ns, TNS -305.1, hold
0.041 ns at the fast corner), then two passes of antenna rounds and router
repair. The antenna rounds left 5 nets after the first pass and 2 after the
second in the ECO's own check, against the 6 that sign-off found on run f28.

The router repair now finds every net of its report by name (21 nets in each
of its six rounds) and routes them again, but the 30 violations stay where
they were::

    router repair round 1: 30 violations, 21 nets routed again
    pass 1: router violations left: 30, antenna violations left: 5
    pass 2: router violations left: 30, antenna violations left: 2

They are Metal3 and Metal5 shorts between signal nets from x 2,602 to 2,661 um
at y 555 to 566 um, just above the north edge of ``g_bank[5]`` (y 557.26 um)
at the mouth of the B4 and B5 channel, 12 of them on ``fill_data[36]``. The
nets are routed again from the same guides, so the router meets the same
crowding. The next step is new guides for those nets, from an incremental
global route with the nets' wires destroyed, which has not been tried.

Sign-off ended in SIGNOFF OPEN, with antenna, slack, clocks, electrical and
goals open on their rows and 26 checks passed, DRC (2,882 s), LVS, routing, the
frozen outline and pins against run 29 and the committed views among them.
The views were copied into ``views/rac_final`` before the sign-off run, since
the ECO changed the layout. Utilization and region density are run f28's
(63.7%, 65.4% in the center column)::

    OPEN  antenna      0 of 1 items passed, 140 s
            fail nets: 2 nets break an antenna rule: net39039 on Metal3 at place35432/A (ratio 389.45, at most 200.00), net44546 on Metal3 at wire38161/A (ratio 243.36, at most 200.00)
    OPEN  slack        41 of 42 items passed, 462 s
            fail setup/func/slow_1p08V_125C: -1.2537 ns (at least 0), u_pipe.set_again$_DFF_P_/Q to u_pipe.u_invq.ack_line[1][5]$_DFFE_PP_/D; 965 of 18237 endpoints miss, by 306.1 ns in all
    SIGNOFF OPEN rac-final (not signed off): 26 passed; open: antenna, slack, clocks, electrical, goals; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run f28
     - run f29
   * - setup at sign-off
     - -1.254 ns, 967 endpoints
     - -1.254 ns, 965 endpoints
   * - antenna nets at sign-off
     - 6 (worst 557)
     - 2 (worst 389)
   * - router violations after the ECO
     - 30
     - 30
   * - verdict
     - FAIL (antenna, row not yet listed)
     - OPEN

