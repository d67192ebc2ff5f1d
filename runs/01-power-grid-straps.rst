Power grid: Metal5 straps only over the SRAMs
=============================================

The first grid had Metal1 rails, Metal5 horizontal straps across the whole core and
TopMetal1 vertical straps, with the rails tied to both upper layers. pdngen stopped
on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (9.6000, 18.6800) - (3009.6000, 34.2400) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (9.6000, 94.2800) - (129.1200, 109.8400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

The Metal5 straps run parallel to the Metal1 rails, so they never cross them. A
rail can only reach TopMetal1 through a via stack, and under a Metal5 strap of the
other net that stack has no room. Every rail row under a strap was left without a
connection.

Fix
---

The core grid now has the rails and the TopMetal1 straps only, joined by via
stacks. Metal5 straps are drawn in a macro grid over each SRAM, 1.0 um wide at a
12 um pitch, where they cross the macros' upright Metal4 supply pins (VDD!,
VDDARRAY! and VSS!) and connect up to TopMetal1. The 12 um pitch puts at least one
strap of each net over the shorter supply section (VDDARRAY!, 18.9 um tall on the
64x64 macro) in either orientation. Between macros Metal5 stays free for signals.

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - check_power_grid VDD
     - check_power_grid VSS
   * - Metal5 across the core
     - PDN-0179, stopped
     - not run
     - not run
   * - Metal5 over SRAMs only
     - done
     - all shapes connected
     - all shapes connected

pdngen still warns (PDN-0110, 384 times on the full design) where a strap only
grazes the end of a macro supply pin and no via fits. Other straps cross the same
pins fully, so no pin is left open. Static IR drop has not been analyzed yet.
