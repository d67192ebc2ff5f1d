Restructured C2 decide cycle
============================

The first placements (``03-first-placement.rst``) failed setup by about 26 ns, and
every one of the worst paths started at the C2 stage register. We restructured the
decide cycle in the RTL and measured each step twice: with the wire-less estimate
(the netlist of ``flow/synth.tcl`` timed by ``sta`` at the slow corner with 5%
derate and 0.21 ns uncertainty, register to register on ``clk``), and with
``make place`` into a folder of its own.

Cause
-----

The wire-less estimate of the old RTL put the worst C2 path at 10.93 ns:

.. code-block:: text

   u_pipe.u_tracker.g_entry[15].stored[34]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    6.73   10.93   -4.20 (VIOLATED)
     121    1.83    1.83 ^ u_pipe.s2[7]$_DFF_P_/Q (sg13g2_dfrbpq_1)
       1    0.05    4.24 ^ _32324_/Y (sg13g2_nand2_2)
       1    0.07    4.30 v _32418_/Y (sg13g2_nand2_2)
       1    0.05    4.36 ^ _32512_/Y (sg13g2_nand2_2)

Reading the worst paths back to the RTL gave four causes:

- Every pick among tracker entries (free entry, completion, tag write, miss send,
  fill entry) was a loop in which the last match wins, so synthesis built a chain
  of 16 muxes. The dozen ``nand2`` in series above are one of these chains.
- The decision was one long if-else chain. Every output waited for the tag
  compare, the victim choice and every earlier branch.
- Wide state took its data from the decision itself: the fill beat's bank grant,
  DIN select and byte enables depended on the whole lookup decision, the update
  queue's data on the completion decision, and the PLRU write read the array
  again through a 64-way mux.
- The stage register ``s2`` and the update queue's ``busy`` bits drove 120 to 190
  loads each, which cost about 2 ns before the first gate.

Fixes
-----

- Picks are one-hot find-first with a log-depth prefix, followed by AND-OR
  selects. The fill entry is an indexed mux.
- ``rac_decide`` is a set of disjoint cases (error, order wait, pending line,
  present line, line not held, and the three invalidation cases). Each output is
  an OR of products of early terms and at most one compare. The hit and victim
  ways are one-hot, and every way's word bits are reduced before the way is known.
  The tracker's word bits are reduced per entry.
- C1 registers the compare of its line and word with the slot in C2, so the
  entry, replay push and update-queue write made at E1 are bypassed with one AND
  each instead of a 34-bit compare in C2.
- A fill beat takes its bank only when the request in C2 has another bank, so the
  DIN select and byte enables of every bank are known early. Only the victim read
  still stops the beat late.
- The PLRU touch is registered and written at E3. C1 reads the array and applies
  the touch in flight, and C2 applies the touch of the slot just ahead.
- The update queue takes its data by slot kind, because a completion never shares
  C2 with a write or invalidation lookup. Its entries select allocation data by the
  set compare, since the clock gate opens only for a merge or an allocation.
- ``s2`` has a copy for the stored fields, and the update queue's busy bits a copy
  for the free count. Both copies carry ``keep``, because synthesis otherwise
  merges each pair back into one register.
- The decoded slot kind (request, invalidation, full-word write) is registered at
  E1.
- Each response queue slot has a clock gate that opens on every push aimed at it,
  which takes the hold muxes off the C5 path. The protocol error event is
  registered like the other events, which takes the fill check off the counter.
- A miss request is not sent while C2 holds an invalidation, instead of while C2
  starts a writeback. Only an invalidation of a pending line can start a writeback
  of a line that is about to be sent, because a victim frame is never locked.

The latency and order of every response are unchanged. Four things can be seen at
the ports:

- A fill beat can wait a cycle longer, because a request in C2 for the beat's
  bank holds it back even when that request does not use the bank.
- A miss request can leave one cycle later when an invalidation is in C2.
- ``PROTO_ERR`` counts a dropped beat one cycle later.
- A write counts as a hit when its line is held and it waits for nothing, whether
  or not its word was valid, as the interface note now defines it.

Results
-------

The placed figures come from ``make place`` on the last RTL. The step before the
miss request change placed at -14.22 ns WNS and -35,260 ns TNS, so two placements
of nearly the same netlist differ by about 2 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - wire-less, worst C2 arrival (tracker entry)
     - 10.93 ns
     - 4.97 ns
   * - wire-less, worst ``clk`` slack
     - -4.20 ns
     - +1.18 ns
   * - placed WNS
     - -26.57 ns
     - -16.55 ns
   * - placed TNS
     - -69,749 ns
     - -33,463 ns
   * - logic cells after synthesis (flops)
     - 33,101 (6,699)
     - 32,071 (6,755)
   * - utilization after placement
     - 47.2%
     - 47.6%
   * - ``FIGURE accepted_per_cycle``
     - 0.774
     - 0.766
   * - testbench runs
     - 16 of 16
     - 16 of 16

The other C2 endpoints arrive at 4.87 ns (update queue entries), 4.80 ns (bank
addresses), 4.61 ns (writeback line) and 4.36 ns (acknowledgment queue) in the
wire-less estimate.

Placement still fails by a wide margin. The worst path runs from ``s2`` through
the allocation decision into a tracker entry:

.. code-block:: text

   u_pipe.u_tracker.g_entry[12].stored_id[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.51   23.05  -16.55 (VIOLATED)
   8 0.183 1.155 1.173 4.545 ^ fanout10438/X (sg13g2_buf_1)
   4 0.170 0.877 0.801 6.016 v fanout10279/X (sg13g2_buf_1)
   4 0.192 1.209 0.982 17.747 ^ fanout8112/X (sg13g2_buf_1)

That path has 21 logic gates and 25 repair buffers. The flow removes the synthesis
buffers, ``repair_design`` rebuilds every fanout tree from ``sg13g2_buf_1`` at 0.4
to 1.2 ns per stage, and no stage sizes gates for timing. The placed netlist is
therefore about three times slower than the wire-less estimate. A trial
``repair_timing -setup`` on the placed database of an earlier step moved WNS from
-16.38 to -9.60 ns. Closing needs a timing repair step in the flow as well as a
shallower C2 with fewer high-fanout nets.

Not done or not checked
-----------------------

- Placed WNS is far from the -0.36 ns aimed for, and the C2 arrivals are 0.3 to
  0.5 ns over the wire-less budget of 4.5 ns.
- The throughput goal of 0.8 is not met. With the replay queue at 8 entries the
  workload gave 0.788, and with the update queue at 6 as well 0.797. Those sizes
  add about 770 flops and were not placed. Most of the remaining loss is
  head-of-line blocking in the replay queue, where a woken request waits behind a
  read that waits for its fill.
- The mutant run on the last RTL caught 28 of 30, and 19 of 20 in control logic.
  Routing, the clock tree and hold at the fast corner were not run.
