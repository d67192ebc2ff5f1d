Runs
====

Each run that decided something has a note here. Figures are at the slow corner
with 5% derates and 210 ps of setup uncertainty. Up to run 04 the clocks are ideal
and the figures come from ``make ci-place place``, with the global placer's final
overflow. From run 07 on the clocks are propagated, hold is the worse of the slow
and fast corners, and the figures come from ``build/rac/reports/STAGE.txt``.
Overflow is then the global router's total. DRC is the ``check_placement`` count
until a run is routed, and then the detailed router's violation count after its last round.
Figures marked sign-off come from the whole ``signoff run`` of that run. From run
14 on, the flow's figures use the wire model fitted to sign-off's extraction and
all three corners, so they are not comparable with earlier rows.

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
   * - `07 <07-clock-tree.rst>`_
     - RTL of run 06, 3240 x 810
     - global route (GRT-0116)
     - -16.74
     - -33,162
     - 0.036
     - 9,760
     - 0
     - 868,522
     - 53.4%
   * - `08 <08-global-route-overflow.rst>`_
     - RTL before run 06, 3240 x 810
     - global route (GRT-0115)
     - -26.84
     - -70,282
     - 0.023
     - 8,676
     - 0
     - 861,170
     - 53.0%
   * - `09 <09-placement-buffering.rst>`_
     - RTL of run 06, 3240 x 810
     - detailed placement, gain buffering
     - -13.62
     - -14,593
     -
     -
     - 0
     -
     -
   * - `09 <09-placement-buffering.rst>`_
     - RTL of run 06, 3240 x 810
     - detailed placement, gain buffering and setup repair
     - -5.08
     - -11,850
     - 0.09
     -
     - 0
     -
     -
   * - `09 <09-placement-buffering.rst>`_
     - RTL with the new replay order, 3264 x 816
     - detailed placement, gain buffering (``make place``)
     - -15.30
     - -15,018
     - 0.00
     -
     - 0
     - 844,244
     - 51.0%
   * - `10 <10-timing-driven-placement.rst>`_
     - RTL of run 09, 3264 x 816, 150 um channels
     - detailed placement, variant A (gain buffering) with setup repair
     - -0.23
     - -15.6
     -
     -
     - 0
     - 998,798
     - 60.3%
   * - `10 <10-timing-driven-placement.rst>`_
     - RTL of run 09, 3264 x 816, 150 um channels
     - detailed placement, variant C (flow since)
     - -1.46
     - -1,887
     -
     -
     - 0
     - 847,416
     - 51.1%
   * - `11 <11-tree-and-route-congestion.rst>`_
     - RTL with the registered writeback select, 3264 x 816, 150 um channels
     - global route (GRT-0116)
     - -1.30
     - -260.5
     - 0.021
     - 8,128
     - 0
     -
     -
   * - `12 <12-first-full-pass.rst>`_
     - frozen RTL, A: 3372 x 842.94, 164 um channels
     - detailed route, first round (stopped)
     - -1.66
     - -731
     - 0.037
     - 3,690
     - 37,161
     - 907,013
     - 49.1%
   * - `12 <12-first-full-pass.rst>`_
     - frozen RTL, B: 3402.24 x 850.5, pin-edge keepouts
     - detailed route, 12 rounds (stopped, not converging)
     - -1.45
     - -1,186
     - 0.027
     - 1,647
     - 1,297
     - 918,359
     - 48.4%
   * - `13a <13-tag-stack-and-timing-rtl.rst>`_
     - RTL of ``f3d4d5e``, 3402.24 x 850.5, 170 um tag channel, 150 um above T0
     - global route, antenna reroute (stopped)
     - -0.81
     - -198.1
     - 0.038
     - 137
     -
     -
     - 47.3%
   * - `13b <13-tag-stack-and-timing-rtl.rst>`_
     - RTL of ``f3d4d5e``, tag stack at the north edge
     - GDS, whole sign-off run
     - -4.54 (sign-off)
     - -5,471 (sign-off)
     - -0.035 (sign-off, shift)
     - 0
     - 0
     - 899,502 (placed)
     - 47.4%
   * - `13c <13-tag-stack-and-timing-rtl.rst>`_
     - run 13b's routed database, ECO with per-corner SPEF
     - ECO detailed route (stopped, not converging)
     - -1.53 (repair estimate)
     - -900.8
     -
     - 0
     - about 820
     -
     -
   * - `14 <14-correlated-flow.rst>`_
     - RTL of ``21ba7e0`` (request skid), fitted wire model, three corners, 64 fF
       limit, shared ties
     - timing repair (stopped, ``reset_path`` unknown)
     - -1.82 (placement repair)
     - -1,461
     -
     -
     -
     - 967,064 (placed)
     - 50.9%
   * - `14b <14-correlated-flow.rst>`_
     - run 14's placement, leaf buffers, bank command skew
     - global route, repair on global routes (stopped: incremental reroute after
       the repair still running after 80 minutes)
     - -2.68 after the tree, -7.25 on global routes
     - -2,860
     - 0.028
     - 0 (19 rounds of rip-up)
     -
     -
     -
   * - `14f <14-correlated-flow.rst>`_
     - final revision, RTL of ``d85dfd9``, flow of run 14b
     - placement
     -
     -
     -
     -
     -
     - 1,075,495 (placed)
     - 56.6%
   * - `15 <15-turned-tags-and-bank-registers.rst>`_
     - RTL of ``dc54cbe``, tag macros turned upright, bank pin registers set at
       their pins
     - global route from placement, ideal clocks (failed: 2,943 overflowed gcells
       over the turned macros)
     - -1.10 (placement repair), -6.73 on global routes
     - -420
     -
     - 2,943
     -
     - about 980,000 (placed)
     - 51.6%
   * - `15b <15-turned-tags-and-bank-registers.rst>`_
     - run 15 with only the bank output registers set at their pins
     - placement repair
     - -1.60
     - -690
     -
     -
     -
     -
     -
   * - `16 <16-bank-registers-and-queue-space.rst>`_
     - RTL of ``ea76a84`` (registered queue space), facing stack, bank pin
       registers
     - global route, setup repair on global routes (not finished)
     - -3.35 after the tree, -4.10 on global routes, -6.70 after
       ``repair_design`` and reroute
     - -4,531 (tree)
     - 0.018
     - 0
     -
     - 969,354 (placed)
     - 51.0% (placed), 59.0% after the tree
   * - `16f <16-bank-registers-and-queue-space.rst>`_
     - final revision, RTL of ``ea76a84``, flow of run 16
     - global route (stopped: 2,749 overflowed gcells after ``repair_design``)
     - -3.03 after the tree, -5.32 on global routes
     - -4,923 (tree)
     - -0.025
     - 2,749
     -
     -
     - 56.7% (placed)
   * - `16b <16-bank-registers-and-queue-space.rst>`_
     - run 16's database after the tree, setup repair on global routes only
       within 1 ns
     - final layout and GDS (ECO without repairs)
     - -6.73 on the final layout
     - -9,416
     - 0.004
     - 0
     - 0 (61 after six rounds, mended by the ECO's routing)
     -
     - 63.1% (final layout)
   * - `17 <16-bank-registers-and-queue-space.rst>`_
     - run 16's tree, timing repair that removes rebuffer chains
     - timing repair after the tree
     - -2.63 after the tree
     - -3,457
     - 0.018
     -
     -
     -
     -

   * - `18 <18-capacitance-limit-and-clock-balance.rst>`_
     - RTL of ``c22798b``, the library's capacitance limit in place of 64 fF,
       long clock wires buffered
     - final layout and GDS (ECO without repairs), whole sign-off run
     - -0.59 after the tree, -2.39 on global routes, -2.27 on the final
       layout (sign-off)
     - -2,516
     - -0.048 (fast)
     - 0
     - 0
     - 1,039,207 (final)
     - 46.5% (placed), 53.4% after the tree, 54.7% (final)
   * - `18c <18-capacitance-limit-and-clock-balance.rst>`_
     - run 18's placement, gated branches and late leaves of the tree balanced
     - global route
     - -0.59 after the tree, -2.16 on global routes
     - -2,178
     - -0.333 (``rst_n`` hold)
     - 0
     -
     -
     -
   * - `18d <18-capacitance-limit-and-clock-balance.rst>`_
     - run 18c's tree with clock wires buffered round the tag stack
     - global route (stopped: 28 overflowed gcells after ``repair_design``)
     - -0.59 after the tree, -3.52 on global routes before repair
     - -2,200
     - +0.002
     - 28
     -
     -
     -
   * - `18e <18-capacitance-limit-and-clock-balance.rst>`_
     - run 18's routed database through the ECO stage with repairs
     - ECO (stopped in the third antenna round's routing)
     -
     -
     -
     -
     - 0 after the repair's routing
     -
     -
   * - `18f <18-capacitance-limit-and-clock-balance.rst>`_
     - run 18's placement, ungated loads across the stack hung from taps on
       their own side
     - global route (stopped: 25 overflowed gcells after ``repair_design``)
     - -4.32 on global routes before repair
     - -2,294
     - +0.005
     - 25
     -
     -
     -
   * - `18c routed <18-capacitance-limit-and-clock-balance.rst>`_
     - run 18c routed, ECO with repairs, whole sign-off run
     - final layout and GDS
     - -2.64 on the final layout (sign-off)
     - -2,041
     - +0.032 (met in the functional mode)
     - 0
     - 0
     -
     -
   * - `f18 <18-capacitance-limit-and-clock-balance.rst>`_
     - final revision, RTL of ``c22798b``, flow of run 18c
     - global route (stopped: 989 overflowed gcells before repair)
     - -0.93 after the tree
     - -555
     - -0.262
     - 989
     -
     -
     - 52.0% (placed), 60.2% after the tree
   * - `19 <19-tag-row.rst>`_
     - run 18's synthesis, T0 and T1 in one row under a north strip of wires,
       M at the south edge, clk port wire buffered
     - global route (router crashed removing rebuffer chains)
     - -1.33 after the tree, -2.68 on global routes before repair
     - -2,160
     - +0.031
     - 0
     -
     -
     - 47.9% (placed)
   * - `19b <19-tag-row.rst>`_
     - run 19's placement, port loads balanced after the port chain
     - final layout and GDS, whole sign-off run (SIGNOFF FAIL, 26 checks
       passing)
     - -0.80 after the tree, -2.42 on global routes before repair, -1.38 at
       the end of global routing, -1.14 on the final layout (sign-off)
     - -718 (sign-off)
     - -0.268 (shift-mode ``rst_n`` hold, sign-off)
     - 0
     - 0
     - 1,049,385 (final)
     - 47.9% (placed), 55.4% after the tree, 56.7% (final)
   * - `f19 <19-tag-row.rst>`_
     - final revision, run 19b's flow
     - global route (stopped in hold repair: a slot's clock 1.7 ns late)
     - -1.00 after the tree, -2.63 on global routes before repair
     - -1,482
     - -1.673
     - 0
     -
     -
     - 61.0% after the tree
   * - `f19c <19-tag-row.rst>`_
     - final revision, clock gates moved beside their roots
     - detailed routing (stopped in its sixth round at 79 violations)
     - -1.00 after the tree, -2.52 on global routes before repair, -1.62 at
       the end of global routing
     - -1,494
     - -0.180 (-0.772 before repair, a slot's clock still late)
     - 0
     - 79 (stopped)
     -
     - 61.0% after the tree, 62.4% after global routing
   * - `20 <20-eco-rounds.rst>`_
     - run 19b's routed database through the ECO stage in two rounds, with the
       reset inputs' hold and a delay cell where hold repair stops
     - final layout and GDS, whole sign-off runs (``rac20``: SIGNOFF FAIL, 27
       checks passing, on a stale pending row; ``rac20b``: SIGNOFF OPEN, 27
       checks passing)
     - -1.135 on the final layout (sign-off), as run 19b
     - -717 (sign-off)
     - +0.010 (shift mode, fast corner, sign-off)
     - 0
     - 0
     - 1,049,460 (final)
     - 56.7% (final)
   * - `f20 <20-eco-rounds.rst>`_
     - final revision, run f19c's global routes routed, then the ECO of run 20
     - final layout and GDS, whole sign-off run (SIGNOFF FAIL, 27 checks
       passing)
     - -1.22 routed, -1.77 on the final layout (sign-off)
     - -1,859 (sign-off)
     - -0.047 (shift-mode ``rst_n`` hold, sign-off)
     - 0
     - 6 after routing, 0 at sign-off
     - 1,161,056 (final)
     - 62.8% (final)
   * - `f20c <20-eco-rounds.rst>`_
     - run f20b's second round as a one-round ECO on the database of its
       first
     - final layout and GDS, whole sign-off run (SIGNOFF FAIL, 24 checks
       passing: routing, DRC and LVS failed on router violations left)
     - -1.215 on the final layout (sign-off)
     - -737 (sign-off)
     - -0.049 (shift-mode ``rst_n`` hold, sign-off)
     - 0
     - 296 after the antenna rounds
     -
     -
   * - `f20d <20-eco-rounds.rst>`_
     - run f20c's final database through the router repair on its own wires
     - final layout
     - -1.215
     - -741
     - -0.047
     - 0
     - 1 (a Metal4 short, three repairs)
     -
     -
   * - `f20e <20-eco-rounds.rst>`_
     - run f20d's final database, the violation's nets routed again from their
       guides
     - final layout and GDS, views, whole sign-off run (SIGNOFF FAIL, 27 checks
       passing: a 0.3 ps hold miss at typical without a pending row)
     - -1.215
     - -741
     - -0.047
     - 0
     - 0
     -
     -
   * - `21 <21-free-entry-writes.rst>`_
     - RTL with free entry writes and the writeback pick from its own state,
       the reset synchronizer's lead, the new scan stitch; the whole flow from
       synthesis
     - final layout and GDS, whole sign-off run (SIGNOFF FAIL, 27 checks
       passing, on a stale pending row)
     - -0.696 after the tree, -1.295 at the end of global routing, -1.095
       routed, -1.086 on the final layout (sign-off)
     - -895 (global routes), -552 (final)
     - met in both modes (sign-off)
     - 0
     - 0 after detailed routing, 0 at sign-off
     - 1,033,910 (final)
     - 47.6% (placed), 55.9% (final)
   * - `22a <22-useful-skew.rst>`_
     - run 21's placement, useful skew on ungated leaves (up to three delay
       cells)
     - global routing
     - -0.678 after the tree, -1.259 at the end of global routing
     - -78 (tree), -711 (global routes)
     - 0.041
     - 0
     -
     -
     -
   * - `22b <22-useful-skew.rst>`_
     - 22a with one clock trunk from the ``clk`` port
     - final layout and GDS, views, sign-off's timing group (FAIL on a new
       output miss at ``pe_fill_ready``)
     - -0.696 after the tree, -1.246 at the end of global routing, -1.073
       routed, -1.056 on the final layout (flow and sign-off)
     - -86 (tree), -727 (global routes), -278 (final)
     - met in both modes (sign-off)
     - 0
     - 0 after detailed routing and after the ECO
     - 1,033,983 (final)
     - 55.9% (final)
   * - `22c <22-useful-skew.rst>`_
     - 22b with the skew to 0.6 ns of capture slack (up to five cells) and
       launch-critical clock gates' balance buffers removed
     - global routing
     - -0.485 after the tree, -1.060 at the end of global routing
     - -49 (tree), -505 (global routes)
     - 0.029
     - 0
     -
     -
     -
   * - `22d <22-useful-skew.rst>`_
     - RTL with the fill grant from registers, the tree stage of 22b; the whole
       flow from synthesis
     - global routing
     - -0.13 at placement repair, -0.732 after the tree, -1.284 at the end of
       global routing
     - -151 (tree), -798 (global routes)
     - 0.029
     - 0
     -
     -
     -
   * - `f22 <22-useful-skew.rst>`_
     - final revision, RTL with the free entry writes; the whole flow from
       synthesis
     - tree stage (stopped at an SRAM clock tap), then global routing from the
       tree again (stopped on overflow)
     - -0.730 after the tree
     - -465 (tree)
     - 0.021
     - 5 gcells at the east tower's mouth
     -
     -
     -
   * - `23 <23-writeback-handshake.rst>`_
     - RTL with the fill grant from registers, run 22c's tree stage, hold repair
       keeping the setup margin; synthesis and placement of 22d
     - final layout and GDS, views, ``make signoff``: SIGNOFF FAIL with 27
       checks passing (slack fails on two items then without a row)
     - -0.769 after the tree, -1.482 at the end of global routing, -1.237 on the
       final layout, -0.999 at sign-off
     - -152 (tree), -878 (global routes), -469 (final)
     - 0.043 (flow); -0.0046 removal in the shift mode at sign-off
     - 0
     - 0 after the ECO
     - 1,063,160 (final)
     - 57.5% (final)
   * - `24 <23-writeback-handshake.rst>`_
     - 23 with the writeback's next beat selected by ``pe_wb_ready``; the whole
       flow from an empty build folder
     - final layout and GDS, views, sign-off's timing group (FAIL on port
       skew)
     - -0.778 after the tree, -1.388 at the end of global routing, -1.045 on the
       final layout (flow and sign-off)
     - -328 (tree), -1,115 (global routes), -549 (final)
     - 0.041; met at sign-off
     - 0
     - 0 after the ECO
     -
     -
   * - `f23a <f23-response-queue-fence.rst>`_
     - final revision, RTL with the fill grant from registers; the whole flow
       from synthesis, the tree stage again after its fix for locations
       outside the core
     - global routing (stopped on overflow)
     - -0.860 after the tree
     - -204 (tree)
     - 0.037
     - 71 gcells at the east tower's mouth
     -
     -
     -
   * - `f23b <f23-response-queue-fence.rst>`_
     - f23a with the response queue's registers fenced into the column's
       north-east corner during global placement
     - global routing (stopped on overflow)
     - -0.809 after the tree
     - -224 (tree)
     - 0.042
     - 3,959 gcells over the east tower
     -
     -
     -
   * - `25 <25-clean-signoff.rst>`_
     - RTL of commit ``0fcd68e`` (fill beat's entry one-hot); ``make views``
       and ``make signoff`` from an empty build folder
     - final layout, views, whole sign-off (FAIL: setup, shift-mode removal
       and port skew, and a stale row)
     - -0.558 after the tree, -1.157 at the end of global routing, -0.819 on
       the final layout (flow and sign-off)
     - -84 (tree), -777 (global routes), -289 (final)
     - 0.039; met at sign-off but shift-mode removal -0.0067
     - 0
     - 0 after the ECO; sign-off ``drc`` passes
     - 1,057,196
     - 57.3%
   * - `25b <25-clean-signoff.rst>`_
     - 25 with each bank's command registers as one run of a scan chain, from
       25's power grid
     - tree stage and its repair
     - -0.558 after the tree
     - -84 (tree)
     - 0.039; 1,077 hold cells against 25's 2,137
     -
     -
     -
     -
   * - `25c <25-clean-signoff.rst>`_
     - 25's routed database through the ECO with SRAM input drivers made
       stronger and setup repaired by sizing alone
     - ECO (final database, not streamed)
     - -0.315 on the final layout (flow)
     - -27 (final)
     - 0.015
     - 0
     - 0 after the ECO
     -
     -
   * - `26 <26-eco-sizing.rst>`_
     - RTL of 25; flow of ``2bd40ce`` (scan order, one delay cell on the issue
       registers, stronger SRAM input drivers and sizing in the ECO) from an
       empty build folder
     - final layout, views, whole sign-off (FAIL: two stale rows; setup open)
     - -0.558 after the tree, -1.146 at the end of global routing, -0.293 on
       the final layout (flow and sign-off)
     - -84 (tree), -764 (global routes), -50 (final)
     - 0.041; met at sign-off in both modes
     - 0
     - 0 after the ECO; sign-off ``drc`` passes
     - 1,041,946
     - 56.4%
   * - `f25 <f25-east-tower-mouth.rst>`_
     - final revision, current RTL; the response queue's module kept through
       mapping and fenced into the column's north-east corner
     - global routing (stopped on overflow)
     - -0.745 after the tree
     - -239 (tree)
     - 0.014
     - 4,533 gcells over the east tower
     -
     -
     -
   * - `f26a <f25-east-tower-mouth.rst>`_
     - final revision, current RTL, flow of ``6e18b87``; soft blockage over the
       first 200 um of the east tower
     - global routing (stopped on overflow)
     - -1.097 after the tree
     - -246 (tree)
     - 0.042
     - 2,831 gcells in the east tower
     -
     -
     -
   * - `f26b <f25-east-tower-mouth.rst>`_
     - final revision, current RTL, committed flow of ``6e18b87``
     - global routing (stopped on overflow)
     - -0.552 after the tree
     - -78 (tree)
     - 0.035
     - 35 gcells at the east tower's mouth
     -
     -
     -
   * - `f27a <f27-mouth-via-stacks.rst>`_
     - final revision, RTL before the three mends, flow of ``f4171c4``
     - global routing (stopped on overflow)
     - -0.552 after the tree
     - -86 (tree)
     - 0.034
     - 35 gcells (144), 27 of them in the column of the VDD strap 13 um
       inside the east tower
     -
     -
     -
   * - `f27b <f27-mouth-via-stacks.rst>`_
     - f27a's database after the tree, the core grid's via stacks in x 2,615
       to 2,665 um removed
     - global routing (trial)
     -
     -
     -
     - 0
     -
     -
     -
   * - `f27c <f27-mouth-via-stacks.rst>`_
     - f27a's database after the tree, routing adjustments of 0 on Metal3 and
       Metal5 over the mouths
     - global routing (trial)
     -
     -
     -
     - 2,368 gcells
     -
     -
     -
   * - `f27d <f27-mouth-via-stacks.rst>`_
     - run f27's routed database, the ECO's sizing repair alone (trial)
     - ECO sizing, not rerouted
     - -1.635 routed, -1.056 after sizing (estimate)
     - -638 (routed), -154 (after sizing)
     -
     -
     -
     -
     -
   * - `27 <27-clock-tap-removal.rst>`_
     - RTL of ``1d6ea76``, flow of ``258c589``, empty build folder
     - final layout, views, whole sign-off (FAIL: 80 registers without a
       clock, late leaf taps removed by the useful-skew step)
     - -0.515 after the tree, -1.260 at the end of global routing, -0.469
       on the final layout (flow, unclocked registers)
     - -59 (tree), -496 (global routes), -51 (final)
     - 0.044
     - 0
     - 0 after the ECO; sign-off ``drc`` passes
     -
     -
   * - `f27 <27-clock-tap-removal.rst>`_
     - final revision, RTL of ``1d6ea76``, flow of ``258c589``, empty build
       folder
     - final layout, views, whole sign-off (FAIL on two stale hold rows)
     - -1.049 after the tree, -1.624 at the end of global routing, -1.585
       on the final layout (flow and sign-off)
     - -273 (tree), -1,072 (global routes), -644 (final)
     - 0.048; met at sign-off in both modes
     - 0
     - 0 after the ECO
     -
     -
   * - `28a <28-sized-eco-and-router-repair.rst>`_
     - RTL of ``1d6ea76``, flow of ``b0ac4b2``, empty build folder
     - final layout, views, sign-off stopped before DRC (antenna failed)
     - -0.503 after the tree, -1.199 at the end of global routing, -0.339
       on the final layout (flow)
     - -58.0 (tree), -517 (global routes), -22.9 (final)
     - 0.041
     - 0
     - 4 left after the ECO (shorts at ``g_bank[5]``'s corner)
     -
     -
   * - `28 <28-sized-eco-and-router-repair.rst>`_
     - 28a's routed database through the ECO of ``6b69457``
     - final layout, views, whole sign-off (FAIL on an unmatched clocks row;
       OPEN with it mended)
     - -0.340 on the final layout (sign-off, 183 endpoints)
     - -23.1 (sign-off)
     - 0.041; met at sign-off in both modes
     - 0
     - 4 left after the ECO; sign-off ``drc`` passes
     - 1,031,200
     - 55.7%
   * - `f28 <28-sized-eco-and-router-repair.rst>`_
     - final revision, RTL of ``1d6ea76``, flow of ``b0ac4b2``, empty build
       folder
     - final layout, views, whole sign-off (FAIL on antenna, 6 nets; OPEN with
       its row)
     - -1.049 after the tree, -1.624 at the end of global routing, -1.254
       on the final layout (flow and sign-off)
     - -273 (tree), -1,072 (global routes), -306 (sign-off)
     - 0.041; met at sign-off in both modes
     - 0
     - 30 left after the ECO; sign-off ``drc`` passes
     - 1,178,440
     - 63.7%
   * - `29 <29-repeat-signoff.rst>`_
     - RTL of ``1d6ea76``, flow of ``6b69457`` at ``5240b96``, empty build
       folder
     - final layout, views, whole sign-off (OPEN)
     - -0.503 after the tree, -1.199 at the end of global routing, -0.340
       on the final layout (sign-off, 183 endpoints), as run 28
     - -58.0 (tree), -517 (global routes), -23.1 (sign-off)
     - 0.041; met at sign-off in both modes
     - 0
     - 4 left after the ECO; sign-off ``drc`` passes
     - 1,031,200
     - 55.7%
   * - `f29 <29-repeat-signoff.rst>`_
     - final revision, RTL of ``1d6ea76``, flow of ``6b69457`` at
       ``5240b96``, empty build folder
     - final layout, views, whole sign-off (OPEN)
     - -1.049 after the tree, -1.624 at the end of global routing, -1.254
       on the final layout (flow and sign-off), as run f28
     - -273 (tree), -1,072 (global routes), -306 (sign-off)
     - 0.041; met at sign-off in both modes
     - 0
     - 30 left after the ECO; sign-off ``drc`` passes
     - 1,178,510
     - 63.7%
