Capacitance limit and clock balance
===================================

Run 18 is the first run with the library's capacitance limits in place of 64 fF
on every driver, on the RTL of ``c22798b`` (``pe_inv_ready`` from registers of
the invalidation queue). It went from synthesis to GDS in two hours and is the
best routed database of the base revision so far. Runs 18c and 18d take its
placement through a rebalanced clock tree.

Capacitance limit
-----------------

The SRAM views give ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a pF library.
Sign-off holds listed macro pins to the SDC's limit, and OpenSTA takes
``set_max_capacitance`` only on the design or on ports, so the SDC had set 64 fF on
the design, where the SRAM output tables end. Every driver then had to stay under
64 fF, five times below the smallest cell's own limit, and detailed placement
added 9,162 buffers for it in run 14b. Long nets became chains of ``buf_4``
segments of about 0.25 ns each, which made up about half of the worst path of
run 17.

The SDC now sets 0.3 pF, the library's default, which no standard cell's own
limit undercuts. The flow holds the SRAM outputs to 64 fF through its run-time
copy of the views, with 20% in hand after the tree and on the global routes
(``repair_cap_margin``), since run 16b's tag outputs, repaired to exactly 64 fF on
placement estimates, reached 76 fF after routing. ``make check-layout`` measures
all 704 ``A_DOUT`` loads on the final layout at each corner
(``scripts/check_sram_loads.tcl``). On run 16b it reports::

   slow: 704 pins, worst 76.07 fF at u_tag1.u_sram/A_DOUT[61], 11 over 64 fF
   typ: 704 pins, worst 68.38 fF at u_tag1.u_sram/A_DOUT[61], 6 over 64 fF
   fast: 704 pins, worst 60.72 fF at u_tag1.u_sram/A_DOUT[61], 0 over 64 fF
   SRAM LOADS FAIL

Its fault cases (a bank output's load raised in the slow SPEF, a missing SPEF, a
missing database) fail as they should.

.. list-table::
   :header-rows: 1

   * - slow corner
     - run 16 (64 fF)
     - run 18 (0.3 pF)
   * - buffers added at detailed placement
     - 9,162 (run 14b)
     - 2,991
   * - setup WNS after placement repair (ns)
     - -2.17
     - +0.003
   * - utilization after placement
     - 51.0%
     - 46.5%
   * - setup WNS after the tree and repair (ns)
     - -3.35 (-2.63 in run 17)
     - -0.59
   * - utilization after the tree, center column, tag channel
     - 59.0%, 65.7%, 67.3%
     - 53.4%, 59.8%, 60.2%
   * - setup WNS on global routes, before repair (ns)
     - -4.10
     - -4.18
   * - setup WNS on global routes after ``repair_design`` (ns)
     - -6.70 (4,844 buffers)
     - -2.33 (854 buffers)
   * - detailed route violations after each round
     - 61 after six rounds (run 16b)
     - 39,616, 18,541, 17,231, 525, 6, 0
   * - final layout: setup, hold (ns), flow's extraction
     - -6.73, +0.004 (run 16b)
     - -2.27, -0.048 (fast)
   * - final layout: utilization, center column, tag channel
     - 63.1%, 69.5%, 74.7% (run 16b)
     - 54.7%, 60.9%, 63.4%

The typical corner meets setup on run 18's final layout (+0.51 ns).

Loss on the global routes
-------------------------

Setup reads 3.6 ns worse on the global routes than after the tree. The worst path
ends at ``u_mask.u_sram/A_ADDR[5]``, whose driver, an ``o21ai_1`` in the tag
channel, sits 180 um above the mask macro's pins. The global route takes the net
out to the east end of the stack at x = 2,167 um and back, about 1,000 um::

   placement:     1    0.043    0.676    0.307   10.512 ^ _32007_/Y (sg13g2_o21ai_1)
   global route:  1    0.264    3.885    3.058   14.397 ^ _32007_/Y (sg13g2_o21ai_1)

T1 and M lie one above the other across the center column, and macros block
Metal1 to Metal4, so no vertical wire crosses the stack. Every net between the
tag channel and the core below goes round one of its ends, up to 400 um each way.
A count of global-route guides per gcell shows Metal4 saturated in strips at both
ends of the stack, and Metal5 full over it. Placement estimates see none of this.
``repair_design`` on the global routes buffers such nets, and took setup back to
-2.33 ns. The remaining worst paths are the C2 decision into the tracker
(984 endpoints, -2.39 ns).

Clock tree
----------

Two faults of run 16b's tree were mended before run 18:

- A tree buffer drove leaf buffers up to 1,450 um away (450 fF, 291 ps of clock
  slew at typical). Every load of a tree buffer or clock gate further than 300 um
  from it now gets ``buf_8`` buffers along the way, 206 in run 18.
- ``pe_inv_ready`` came from the init sweep's flag across the die (-1.61 ns at
  sign-off). It now comes from two registers of the invalidation queue through one
  gate, and opens one cycle after the sweep ends (``c22798b``; bench, coverage,
  mutants and both models were run again on both revisions and pass).

Run 18's tree then showed two new faults. Register arrivals at the slow corner
(bank command registers aside, which are late on purpose):

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 18
     - run 18c
   * - mean (ns)
     - 3.736
     - 3.941
   * - 1st to 99th percentile (ns)
     - 3.465 to 4.305
     - 3.749 to 4.163
   * - registers more than 0.2 ns early
     - 657
     - 63
   * - registers more than 0.2 ns late
     - 715
     - 154

- The tree builder gives each clock gate's registers a shallower tree, which
  clocked them 0.35 ns ahead of the ungated ones. The worst path after the tree
  ran from ``u_pipe.set_again`` at 4.19 ns into a tracker entry at 3.56 ns. Each
  gate's clock pin now gets ``buf_2`` cells until its registers are at the ungated
  mean: 163 buffers, 51 gates within -0.03 to +0.21 ns.
- The long-wire buffers made leaves at the west edge late, up to 0.8 ns for the
  reset synchronizer ``u_core_reset.meta``. Its ``rst_n`` input then missed shift
  hold by 0.47 ns on the global routes, which hold repair could not mend because
  the path keeps only 0.52 ns of setup. Each ungated leaf more than 0.2 ns late is
  now hung from a tap of the tree that clocks it at the mean, by the procedure
  that places the SRAM clock taps: 15 leaves in run 18c.

Run 18c reads -0.59 ns after the tree, as run 18 did, with hold at -0.32 ns
against -0.54. Its worst path is run 18's: both ends are ungated leaves, 0.24 ns
apart on the mean arrivals, and the 5% derates on about 2 ns of tree below the
point where the two branches part take another 0.4 ns. Only a shorter tree or a
shorter decision removes that.

Run 18's final layout still has 533 ps of clock slew at the slow corner on
``u_pipe.s2_data[119]``: a tree buffer below the stack drives two registers in the
tag channel, 270 um away as the crow flies and about 1,000 um round the stack.
The long-wire step now measures such loads round the stack's nearer end and puts
its buffers on that path (run 18d).

Sign-off of run 18
------------------

``signoff run signoff/rac.toml --record`` on run 18's final layout (ECO without
repairs) took 56 minutes, most of it DRC. SIGNOFF FAIL, 26 checks passed, DRC,
LVS, routing, antenna, IR drop, equivalence, bench, gate simulation and goals
among them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.2685 ns (at least 0), u_pipe.s2[16]$_DFF_P_/Q to
        u_pipe.u_tracker.g_entry[3].stored[24]$_DFFE_PN0P_/D; 2038 of 16738 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.047656 ns (at least 0), u_pipe.u_init.set[0]$_DFFE_PN0P_/Q
        to u_tag0.u_sram/A_ADDR[0]; 3 of 16734 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.59123 ns (at least 0), rst_n to
        g_bank[3].u_bank.read_issue$_DFF_PN0_/RESET_B; 4 of 1646 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.48271 ns (at least 0), rst_n to u_core_reset.meta$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 18 pins over; worst u_tag1.u_sram/A_DIN[24] 1.219 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 40 pins over; worst wire39411/X 528.3 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 417.37 ps (at most 150), u_pipe.s2_data[119]$_DFF_P_/CLK; 4 of 7575 pins over
   fail port_skew/func/slow_1p08V_125C/clk: 1.0289 ns (at most 0.5), g_bank[0].u_bank.din_issue[59]$_DFF_P_/CLK

Setup at the typical corner, the output budget of ``pe_inv_ready`` and recovery
in the functional mode now pass, so their pending rows were removed. The hold
miss at the tag macro is one the ECO's hold repair would have taken, and the
slew and capacitance misses are nets whose detailed routes go further round the
stack than their global routes; the ECO stage repairs both again (run 18e). The
shift-mode misses come from the late leaf of the reset synchronizer, which run
18c mends, and from the bank command registers, which are clocked late on
purpose and which ``rst_n`` reaches directly in that mode.

Run 18d
-------

Run 18d takes run 18's placement through the tree with the long clock wires
measured round the stack. On the global routes before repair:

.. list-table::
   :header-rows: 1

   * - global routes, before repair
     - run 18
     - run 18c
     - run 18d
   * - setup WNS (ns)
     - -4.18
     - -4.17
     - -3.52
   * - setup TNS (ns)
     - -3,548
     - -2,172
     - -2,200
   * - hold (ns)
     - -0.134
     - -0.102
     - +0.002
   * - worst clock-pin slew, slow corner (ps)
     - 418
     - 361
     - 159

On the global routes the clock-pin slew fell to 159 ps, but ``repair_design``'s
buffers and the reroute then left 28 overflowed gcells, all at the two ends of
the stack (x = 1,382 to 1,433 and 2,131 to 2,146 um, y = 600 to 800 um), where the
new clock buffers and their wires join the data nets that already go round it.
The stage stopped there. The next tree hangs ungated loads across the stack from
a tap on their own side, with tap distances measured round the stack, and
buffers only gated clock wires round it (run 18f).

Run 18f hangs the ungated loads across the stack from taps on their own side
(nine loads) and buffers only the gated clock wires round it. Its worst clock-pin
slew on the global routes before repair is 159 ps, with setup at -4.32 ns and
hold met, but the reroute after ``repair_design`` again left 25 overflowed gcells
at the two ends of the stack, and the stage stopped. The gated clock wires and
the data nets that go round the stack fill those ends between them. Run 18c,
whose tree leaves these clock wires unbuffered, routed with none, so the flow
keeps run 18c's tree (commit ``5bbdda3``), and the clock slew of the tag
channel's registers stays listed.

ECO with repairs
----------------

Run 18e took run 18's routed database through the ECO stage with repairs on.
On the routed parasitics ``repair_design`` found 7 slew, 6 fanout and 37
capacitance misses and inserted 7 buffers, hold repair inserted 78 buffers for
92 endpoints, and the 166 touched nets routed with no violation after four
rounds. The diodes that followed took three rounds of routing, and the third
had spent 20 minutes at 73 violations in one part of the die when the run was
stopped to free the machine for run 18c's routing, which goes through the same
stage.

Run 18c, routed
---------------

Run 18c's global routes had no overflow, so it was routed (four rounds to no
violation) and taken through the ECO stage with repairs. On the routed
parasitics ``repair_design`` found 8 slew, 8 fanout and 39 capacitance misses
and inserted 12 buffers, hold repair inserted 153 buffers for 184 endpoints, and
the 324 touched nets and two rounds of diodes routed with no violation. Its
whole sign-off run (``build/signoff/rac18c``, 49 minutes of DRC) ended in
SIGNOFF FAIL with 26 checks passing, DRC and LVS among them, and the same
failing classes as run 18:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 18
     - run 18c
   * - setup, slow corner (ns)
     - -2.27 (2,038 endpoints)
     - -2.64 (1,953), ``u_pipe.u_updq.written`` to ``u_mask.u_sram/A_ADDR[5]``
   * - hold in the functional mode
     - -0.048 at the fast corner
     - met at every corner
   * - shift mode, ``rst_n`` hold at the synchronizer (ns)
     - -0.48
     - -0.28
   * - shift mode, ``rst_n`` removal at the bank command registers (ns)
     - -0.59
     - -0.24
   * - port skew, slow corner (ns)
     - 1.03
     - 0.87
   * - clock-pin slew, typical corner (ps)
     - 417
     - 362
   * - SRAM input slew misses, slow corner
     - 18
     - 29
   * - pins over 300 fF, slow corner
     - 40
     - 45, the ``clk`` port among them at typical (396 fF)

The ECO's hold repair closed the functional hold, and the tree of run 18c
halved the shift-mode reset misses, but setup is 0.37 ns worse on the detailed
routes, the worst path now the mask macro's address round the stack. Run 18
stays the best database for setup, and ``runs/signoff.csv`` keeps its record.

Final revision
--------------

Run f18 takes the final revision (38,891 logic cells at synthesis) through the
flow of run 18c from a checkout of its own. After placement repair it reads
-0.25 ns on ideal clocks with 52.0% utilization and a 58.2% center column;
after the tree and repair -0.93 ns, hold -0.26 ns, 60.2% utilization, and 65.4%
in the center column and 65.9% in the tag channel, against its targets of about
55% and 65%. Run 16f had read -3.03 ns after the tree and overflowed on the
global routes.

The first global route of run f18 overflowed in 989 gcells, before any repair,
and the stage stopped. The overflow is horizontal, in the tag channel
(y = 600 to 860 um) and along the stack at y = 500 um, between x = 1,400 and
1,900 um: the forwarding logic sits in the tag channel, which is at 65.9%, and
every net between it and the core goes round the stack. The final revision
needs room in or beside the tag channel, or a stack that nets can cross.
