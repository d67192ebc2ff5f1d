Runs
====

Each run that decided something has a note here. Figures are at the slow corner
with ideal clocks, 5% derates and 210 ps of setup uncertainty, taken from
``make ci-place place``. Overflow is the global placer's final overflow, and DRC is
the ``check_placement`` count, since nothing is routed yet.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - `01 <01-power-grid-straps.rst>`_
     - stand-in top, 3000 x 750
     - power grid (PDN-0179)
     -
     -
     -
     -
     -
     -
     -
   * - `02 <02-sram-output-limit.rst>`_
     - stand-in top, 3000 x 750
     - global placement (RSZ-0169)
     -
     -
     -
     -
     -
     -
     -
   * - `03 <03-first-placement.rst>`_
     - RTL, 3000 x 750
     - detailed placement
     - -25.38
     - -65,153
     - 0.19
     - 0.10
     - 0
     - 745,034
     - 59.6%
   * - `04 <04-outline-and-scan-enable.rst>`_
     - RTL, 3240 x 810
     - detailed placement
     - -26.57
     - -69,749
     - 0.19
     - 0.0989
     - 0
     - 767,034
     - 47.2%
   * - `06 <06-c2-restructure.rst>`_
     - RTL, 3240 x 810
     - detailed placement
     - -16.55
     - -33,463
     - 0.09
     - 0.0996
     - 0
     - 773,315
     - 47.6%
