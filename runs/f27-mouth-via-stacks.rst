Final revision: power via stacks at the east tower's mouth
==========================================================

Run f27a is the final revision of the RTL before the mends of the replay queue,
the fill wait and the invalidation retry, through the flow of commit
``f4171c4`` from an empty build folder to global routing. It stopped on the
same overflow as run f26b (runs/f25-east-tower-mouth.rst)::

    Metal3          476234        312721           65.67%             4 /  0 / 37
    Metal5          616898        246977           40.04%             7 /  0 / 105
    global route: 35 overflowed gcells

Of the 35 gcells, 27 lie in one column, x 2,635.2 to 2,642.4 um, from y 144 to
310 um and from 554 to 741 um, which is 13 um inside the east tower's inner
edge (x 2,622.24 um) and covers both bank channels from end to end. The other
eight are its neighbours. That column holds the TopMetal1 VDD strap at x 2,635.6
to 2,637.8 um, and the core grid drops a via stack from it onto every Metal1 rail,
one every 3.78 um of height, with a pad on Metal2 to Metal5 at each. Every wire
into a channel crosses that column horizontally on Metal3 or Metal5, so the
stacks took tracks where the demand is highest. The VSS strap 37.8 um further
in, where fewer wires are left, did not overflow. Earlier runs blamed the
amount of logic in the tower (runs f25 and f26a). The congestion report's nets
were those that enter the channels, but the capacity that ran short was the
stacks'.

Two trials ran on run f27a's database after the tree:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflowed gcells (total overflow)
   * - f27a
     - none (committed flow)
     - 35 (144)
   * - f27b
     - the 582 via and pad shapes of both nets in x 2,615 to 2,665 um removed
     - 0 (0); Metal3 at 63.4%, wire length 7.48 m against 7.58 m
   * - f27c
     - global routing adjustments of 0 on Metal3 and Metal5 in boxes over the
       two mouths
     - 2,368; the router then reported ten times the Metal3 and Metal5
       resources of the core, so the setting was not pursued

The flow now removes the core grid's via stacks within 45 um of each tower's inner
edge after ``pdngen``, outside the macros, so that the macro grid stays whole
(commit ``eb46bbe``; 540 shapes on run f27a's floorplan, both nets still in one
piece by ``check_power_grid``). The rails there are fed by the straps on either
side of the window, which are 151.2 um apart there for each net instead of 75.6. Sign-off's IR check judges the
drop on the next layouts of both revisions.

Sizing trial on the routed database (f27d)
------------------------------------------

Run f27's ECO read a routed setup miss of 1.635 ns (1,504 endpoints, TNS -638.5
ns at the endpoints), beyond its sizing window of 1.5 ns, so it repaired no
setup, and the final layout missed by 1.585 ns at sign-off. The worst path runs
from the writeback's ``bank_pick`` through a chain of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` placement buffers, each driving seven or eight loads at 0.43 to
0.49 ns, into the eight banks' read words and ``pe_wb_data``.

Trial f27d read run f27's ``10_route.odb`` with the ECO's extraction and ran the
ECO's sizing repair alone (``repair_timing -setup -sequence sizeup,swap
-repair_tns 100``, four threads, 944 s), without the reroute:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after sizing (estimate on the routed extraction)
   * - worst setup slack
     - -1.635 ns
     - -1.056 ns, worst ``u_pipe.u_invq.ack_line``
   * - endpoint TNS
     - -638.5 ns
     - -154.0 ns
   * - failing endpoints
     - 1,504
     - 264
   * - cells resized, pins swapped
     -
     - 1,042 and 232 (+0.3% area)

The window is now 2.0 ns (flow settings, ECO), so that the final revision's
routed miss is sized. The next layout of the final revision judges it after
the reroute.
