Turned tag macros and bank pin registers
========================================

Run 15 tried the two floorplan answers that run 14b pointed to: the tag macros
turned so that no logic sits behind one, and every bank's pin registers set at
its pin edge. It ran on the RTL of commit ``dc54cbe`` in ``build/rac15`` and was
judged at global route with ideal clocks and the SRAM lead model, as in run 14.

Turned tag macros (failed)
--------------------------

T0 (R90, pins east) and T1 (R270, pins west) stood upright 100 um inside the
towers, and M stayed alone at the north edge with its pins down. Turned, a tag
macro's supply pins run across it on Metal4, so the floorplan moved each upright
macro by up to 19 um to take one VDD and one VSS strap of the core's TopMetal1
grid, and a macro grid of its own joined those straps to the pins with via
stacks (136 per net on each macro). ``check_power_grid`` found every shape
connected.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14b's placement
     - run 15
   * - setup WNS after placement repair (ns)
     - -1.82
     - -1.10
   * - setup WNS on placement estimates, ideal clocks (ns)
     - -2.02
     - -1.53
   * - setup WNS on global routes, ideal clocks (ns)
     - -4.45
     - -6.73
   * - overflowed gcells after 50 rounds
     - 0
     - 2,943
   * - utilization after detailed placement
     - 50.9%
     - 51.6%

Every overflowed gcell lies over T0 or T1::

    violation type: Horizontal congestion
        comment: capacity:3 usage:7 overflow:4
        bbox = (1044.0000, 525.6000) - (1051.2000, 532.8000) on Layer -

About 670 nets cross each upright macro, between the towers' channels and the
column and between the gap beside each tower, which the placer filled with
pipeline logic, and the column. Metal3 is blocked over a macro, so they must
cross on Metal5, and the global router put only 443 of them there at x = 1069 um
and 227 on the blocked Metal3. The horizontal capacity that it reported over
the macros averaged 3 to 5 tracks a gcell against 16 for an open Metal5. Removing
the strap via stacks over T0 and T1 took Metal5's first-pass overflow only from
5,833 to 5,161, so the stacks are not the cause. We did not find what else takes
the capacity. The worst path shows the cost: one ``a22oi_1`` in the update
queue's dirty-way read drives 738 fF of detoured wire for 6.4 ns.

The flow keeps the facing stack. The turned arrangement stays as a setting, and
the floorplan check knows both.

Bank pin registers (kept)
-------------------------

Before global placement, the registers that drive or load a bank macro's pins
directly (210 a bank: DIN, address, byte enables, commands, output and
writeback words) are dealt in pin order over the seven rows nearest its pin
edge, beyond the keepout, and held there while the rest is placed. After global
placement they are movable again, and detailed placement moved none far.

.. list-table::
   :header-rows: 1

   * - variant (both on the turned floorplan)
     - setup WNS before placement repair (ns)
     - after placement repair (ns)
   * - every register on a bank pin (run 15)
     - -2.51 (``g_bank[7].u_bank.read_issue``)
     - -1.10
   * - only the registers on the outputs (run 15b)
     - -3.24 (``u_mask.u_sram/A_ADDR[4]``)
     - -1.60

The command registers at the far tower's pins made the decision paths into them
the worst before repair, but repair recovered them, and holding all of them gave
the better figure, so the flow sets all 210. It puts the long wires behind
registers: the SRAM outputs load a register at the pin, and the inputs are
driven by one.

What was not checked
--------------------

Run 15 did not go past the clock tree, and the turned floorplan was never routed
in detail. The cause of the low Metal5 capacity over the turned macros in the
global router was not found.
