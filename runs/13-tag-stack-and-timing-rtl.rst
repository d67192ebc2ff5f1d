Tag stack and registered picks
==============================

Run 12 left two causes of failure: global routing overflowed by 1,647 over the
tag stack, and setup missed by 1.45 ns after the tree on clock-gate enables.
Run 13 changes the RTL for the second and the tag stack for the first.

RTL
---

The worst paths after the tree ran from the tracker entries through the
completion pick into the update queue's entry gates (-1.45 ns), and into the bank
write and access gates (-0.74 to -1.12 ns). A gate's clock pin sits above its own
134-register subtree, so it gets the clock 0.86 ns before its registers do, and
an enable has that much less time than a D pin. Commit ``f3d4d5e`` picks the
completing and tag-writing tracker entries a cycle ahead and registers the pick,
writes the update queue at E3 from a register, with the C1 view merging the
write in flight, and builds every gate enable from registers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ad27887``
     - ``f3d4d5e``
   * - wire-less slack, update-queue gate enables (ns)
     - 1.68
     - 3.69
   * - wire-less slack, bank write / access gate enables (ns)
     - 1.50 / 1.42
     - 3.95 / 3.89
   * - logic cells at synthesis
     - 35,463
     - 33,868
   * - accepted per cycle (goal 0.8)
     - 0.812
     - 0.808
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20 (with a fourth write hit in the dirty-victim case)

The pipeline model takes the same steps and passes (58.4 million states).

Tag stack
---------

Three tag stacks were placed with the RTL of ``ad27887`` and routed globally
straight after placement repair (10 iterations, 5 threads):

.. list-table::
   :header-rows: 1

   * - tag stack
     - placed WNS (ns)
     - overflow at 0.3 / 0.1
     - overflow at 0.65 / 0.5 / 0.15
   * - facing pair across 170 um, 150 um of cells above T0
     - -1.00
     - 22
     - 1,533
   * - split, T0 pins up, T1 and M pins down, 110 um channel
     - -1.04
     - 2,256
     - 3,754
   * - split, 150 um channel
     - -0.45
     - 1,478
     - 3,409

The facing pair with a 170 um channel was taken. With the RTL of ``f3d4d5e`` the
same floorplan overflowed by 294 after placement, and by 853 after the tree and
repair. Most of it lay over T0, in single-net columns of zero capacity:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_pipe.s1\[10\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (1447.2000, 669.6000) - (1454.4000, 676.8000) on Layer -

Those nets join pipeline cells in the tag channel with cells in the 150 um
above T0. Global placement sees no cost in crossing a macro, and global routing
has no capacity on any layer over one, so the net is routed across it anyway.
With the stack against the north edge and the north pins split over the spans
beside it, nothing lies above T0:

.. list-table::
   :header-rows: 1

   * - RTL ``f3d4d5e``, after placement repair
     - 150 um above T0 (run 13a)
     - stack at the north edge (run 13b)
   * - placed WNS / TNS (ns)
     - -0.24 / -22.4
     - -0.12 / -0.20
   * - overflow, 0.3 / 0.1, 10 iterations
     - 294
     - 0
   * - overflow, 0.25 / 0.05, 10 iterations
     - not run
     - 0
   * - utilization, worst region
     - 47.3%, center column 56.7%
     - 47.4%, center column 56.1%

Run 13b's placement stages ran at 4 threads, beside other runs. The committed
flow uses 8.

Run 13a: the tag stack under 150 um of cells
--------------------------------------------

The tree and repair of run 13a left -0.81 ns (TNS -198 ns, hold +0.038 ns), now
headed by the statistics counters, whose 32-bit carry chain starts at the
``cfg_clk`` register ``ctrl_count_en`` behind a 1.0 ns hold delay cell. Global
routing after the tree overflowed by 853 with 10 iterations at 0.3 / 0.1, by
1,054 with 50 iterations at 0.3 / 0.1 and by 137 to 149 with 50 iterations at
0.25 / 0.05, all over T0 and at the ends of the tag stack. The antenna reroute
then ran for 30 minutes without ending, as in run 12, and the run was stopped
for run 13b.

Run 13b: stack at the north edge, routed
----------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - after the tree and repair (placement parasitics)
     - WNS -0.44 ns, TNS -193 ns, hold +0.055 / +0.036 ns, 925 hold buffers
   * - global route, 50 iterations at 0.25 / 0.05
     - no overflow, 1 min 31 s; diodes in two rounds, 4 nets left
   * - global route, global-route parasitics
     - WNS -2.99 ns (``u_writeback.bank_pick``), 11 slew and 27 capacitance misses
   * - detailed route, 14 threads
     - 34,906, 17,718, 15,705, 459, 3, 3, 0 violations in seven rounds, 53 minutes
   * - ECO
     - 4 hold buffers, 132 then 4 diodes, no violation, no antenna left

The router converged once global routing had no overflow, so the rounds that
levelled off near 1,300 in run 12 came from the tag stack. The first two rounds
took 14 minutes each on 8 threads and were restarted on 14 with a cap of eight
rounds, which the router did not need.

The ECO judged its repairs on a slack of +0.13 ns, which was wrong. Its child
session extracted the routed database and read the slack at once, with both
corners loaded. With the SPEF it wrote read into each corner by ``read_spef
-corner``, the same database reads -3.72 ns, and sign-off, with the maximum
RC at the slow corner, -4.54 ns. We did not find out why the child session's
own figure was so far off. The ECO now only extracts in the child session and
reads the SPEF into each corner itself.

Whole sign-off run of 13b
-------------------------

``make signoff`` with ``--record -j 14`` on the final database and GDS of run
13b (about 75 minutes, most of it DRC):

.. code-block:: text

   FAIL  electrical   1 of 19 items passed
   FAIL  slack        37 of 42 items passed
           fail setup/func/slow_1p08V_125C: -4.5428 ns (at least 0), u_pipe.s2[7]$_DFF_P_/Q to g_bank[6].u_bank.addr_issue[2]$_DFF_P_/D; 2583 of 16489 endpoints miss
           fail output_setup/func/slow_1p08V_125C: -1.0932 ns (at least 0), u_pipe.u_updq.written$_DFF_PN0_/Q to pb_req_ready
           fail hold/shift/fast_1p32V_m40C: -0.034926 ns (at least 0), cfg_rst_n to u_cfg_reset.meta$_DFF_P_/D
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 205.31 ps (at most 150), u_pipe.mask_word[3]$_DFF_P_/CLK; 24 of 7447 pins over
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL rac (not signed off): 26 passed; failed: slack, clocks, electrical

DRC, antenna, grid, macros, placement, power (77.1 mW), equiv, rtl, gatesim,
crossings, structure, bench, coverage and mutants pass. The worst setup path
has a nand3_1 driving 204 fF at a 2.7 ns slew and a buf_2 driving 330 fF, and
the IR drop is 0.20% on VDD and 0.13% on VSS. The failures stand in
``signoff/pending``.

Not run
-------

``make signoff`` did not reach the project's own checks. The ECO settings had
been committed after the run, so the content stamps sent ``make check-layout``
back to the floorplan in the run's folder. It was stopped at global routing,
after it had rewritten the databases of stages 2 to 8. The final database, GDS
and the databases of stages 9 and 10 are those of run 13b. The checks were then
run by hand on the final views:

.. code-block:: text

   check_gds_layers: rac has nothing on TopVia2 or TopMetal2
   pin_order: all 638 pins match doc/pin_order.csv
   SCAN PASS: 8 chains flushed, 3057 bits compared, longest chain 1057
   XCHECK PASS: 200 cycles, 12 control outputs known after reset
   FAIL utilization 52.7% is over 51%
   FAIL region center column density 61.5% is over 60%
   FAIL region tag channel density 60.8% is over 60%

The fault cases of all 18 floorplan and constraint checks are still caught on
the new floorplan.

Run 13c: the ECO with a SPEF for each corner
--------------------------------------------

On a copy of run 13b's routed database, the ECO of commit ``eee45ff`` read
-3.72 ns with per-corner parasitics. repair_design (262 resized, 99 buffers)
took it to -2.31 ns and repair_timing (563 resized, 254 pin swaps) to
-1.53 ns, by its own estimate, with 272 hold buffers after. The incremental
detailed route of the 2,271 nets touched did not converge:

.. code-block:: text

   ECO route          12,860  3,899  3,627  923  583  473  407  360  318
   diodes, round 1     3,527    893    852  609  590  580  575  571  571
   diodes, round 2       965    829    827  823   (stopped)

The run was stopped with about 820 violations and gave no database. Repair on
the routed database moves too many cells for the router to mend in place.
Slew and setup have to be repaired at global route, on global-route
parasitics, where run 13b already read -2.99 ns, before detailed routing.
