SRAM output capacitance limit
=============================

repair_design stopped on the first placed database:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_tag1.u_sram/A_DOUT[9] of type RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF

Cause
-----

The kit's Liberty views of both SRAMs (all three corners) give A_DOUT
``max_capacitance : "6.4e-14"`` in a library whose capacitance unit is 1 pF. The
value was written in farads. The output tables of the same pins end at 0.064 pF,
which is the limit that was meant.

Fix
---

``flow/libraries.tcl`` writes a run-time copy of each SRAM view under the build
folder with the limit set to 0.064 pF and reads that copy. It stops with an error
if the kit's view no longer holds exactly one such limit, so a corrected kit is
noticed. Nothing of the kit is copied into the repository.

Sign-off reads the kit's views as they are, so its electrical check will see a
limit that no cell meets on every A_DOUT pin. Those pins need an entry under
``[[timing.macro_pin]]`` in the sign-off configuration, held to the SDC's limits.
