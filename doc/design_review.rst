Design review
=============

The plan was read against the requirements by readers who had no part in it. Each
finding below was worked as a concrete case through the plan, and the plan was
changed as stated. A second reading of the plan added the cases S1 to S3. The last
column names the test or run that covers each case. The bench runs are described
in the testbench note.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A read of line X allocates an entry at E2. A full-word write of X accepted
       one cycle later compared the tracker at E1, so it hits the new tag, sets no
       local-write bit, and the fill beat then overwrites its data. A read in its
       place opens a second entry for X.
     - serious
     - C2 also compares with the entry and frame lock written at the previous edge.
     - bench run directed, cases R1 same word, R1 other word and R1 read then read, and the pipeline model
   * - R2
     - M updates (completion bits, dirty bits, invalidation clears) need more M
       cycles than are free. The sustained rate falls to about 0.72, and a 4-entry
       queue cannot absorb a deficit that never ends.
     - serious
     - Allocation writes T only and carries one queued M update. The pending entry
       stands in for the way's M bits. M updates ride on allocation, idle and
       full-word write slots, entries merge by set, and both ports are budgeted
       (bound about 0.82).
     - ``FIGURE accepted_per_cycle`` of the workload run
   * - R3
     - Every request held a response entry until its response left. A read miss
       holds it about 50 cycles, so 8 entries cap the rate near 0.62 and the
       tracker is never full.
     - serious
     - Reserve at acceptance only for fixed-latency responses. Misses and waits
       return the entry at C2, and completions and replays claim one when they
       issue.
     - bench run workload, and run directed, case R3 (17 line misses with fills held)
   * - R4
     - Read R misses and evicts clean line Y. Its word is invalidated before the
       beat, the beat is dropped, the entry completes, and the completion bank read
       returns Y's word to R.
     - serious
     - A primary read whose word was invalidated and not locally written replays as
       a new miss.
     - bench run directed, cases R4 and C2, and the protocol model
   * - R5
     - Miss A puts dirty victim Y in the writeback buffer while ``pe_wb_ready`` is
       low. An invalidation of Y finds no tag and no entry and is acknowledged
       before Y's data. A second dirty victim in the next cycle overwrites the busy
       buffer.
     - serious
     - A busy buffer is a wait condition. Invalidations compare with the buffer's
       line, are acknowledged after its ``pe_wb_last``, and hold ``pe_inv_ready``
       low while they need the busy buffer.
     - bench run directed, cases R5 and C1, and the protocol model
   * - R6
     - T0, T1 and M capture ``pb_req_addr`` in C0, so they are registers on a port
       path. Clocked 0.9 ns early, they fall outside the 500 ps port-path window at
       the slow corner.
     - serious
     - Banks lead by about 0.9 ns, the tag stack by at most 0.45 ns, with about
       0.3 ns of hold delay on its register-driven inputs.
     - sign-off ``clocks`` and ``slack`` at every corner, not run yet
   * - R7
     - Replay and update queue fullness was judged without the three decisions in
       flight, so a queue at 3 of 4 can reach 6 and drop requests.
     - serious
     - Space is counted with the decisions in C0 to C2, and ready falls or the slot
       goes to the queue early.
     - bench run directed, case R7 (ten reads and a partial write of one pending line)
   * - R8
     - With a 3000 by 750 um core at 51% globally, the bank channels need 0.05 of
       their 0.28 mm2, and the center column then runs at 83% (90% in the final
       revision).
     - serious
     - Bank-bound logic, the writeback words included, is placed in the channels.
       No region may exceed 65% in the final revision, and the floorplan is
       redesigned at first placement if one does.
     - project floorplan check (``make ci-place``), worst region 56.0% in run 04
   * - R9
     - Fetching every invalid word of the line needs about 1.28 fill beats per cycle
       at 0.16 misses per cycle, on a port that carries one.
     - serious
     - A miss requests the missed word only. Another miss on a pending line adds
       its word and sends one more request with the same tag.
     - bench run workload, and run directed, case R9 (every word of four lines)
   * - S1
     - Line A is present with word 0 dirty. A read of word 5 misses and opens an
       entry that stands in for the way's M bits but has no field for words already
       valid or dirty. A read of word 0 then looks invalid, is requested from home,
       and its beat overwrites the dirty data. Consulting M instead fails for a new
       line, whose M bits are still the victim's.
     - serious
     - Each entry holds valid and dirty masks, loaded from the merged M bits for a
       present line and cleared for a new one. Lookups of a pending line use them,
       and completion writes all 16 bits.
     - bench run directed, case dirty word during a word miss
   * - S2
     - Word 3 of line A is invalid. W1 writes byte 0 only, so it requests the word
       and waits. W2, accepted later, writes the whole word, completes at once and
       sets the local-write bit. The beat is dropped, the entry completes, and W1
       replays over W2's data. The word ends with the older byte.
     - serious
     - A request waits behind any older waiting request to the same word, the
       primary read included, and waiting requests of a line replay in acceptance
       order.
     - bench run directed, case partial then full write
   * - S3
     - The two clocks enter on separate pins with no bound on their skew. With
       ``cfg_clk`` 200 ps late, a crossing signed off with 20 ps of hold slack fails
       by 130 ps. The chip is timed with the block's port model, which does not
       hold this path, so both levels sign off clean.
     - serious
     - The skew at the pins is bounded at 100 ps in every corner, as a chip
       integration requirement, and added to the uncertainty between the two
       clocks in the block's constraints.
     - the func mode constraints (uncertainty between the clocks), the integration note; sign-off ``slack`` not run yet

Review of the dirty flags
~~~~~~~~~~~~~~~~~~~~~~~~~

The 6-entry update queue and the dirty flag per frame were read in the same way
after RTL changes for throughput.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The plan said the flag is written after the M write, which is the drain of
       the queue. A write hit makes word 3 of way 1 in set 5 dirty in the queue,
       the entry drains into M in the slot of a full-word write miss W to set 5,
       and W reads a clear flag one edge before the drain's update lands. W takes
       way 1 as a clean victim and the dirty word is lost.
     - serious
     - The plan now says that the flag follows each update written into the
       queue, never the drain. The RTL already did so.
     - bench run directed, case dirty victims in every frame (a flag held at 0 in any frame fails it); the drain timing of this exact case is not forced
   * - D2
     - The M count took f = 0.9 for every write hit, but a full-word write reads T
       only and always queues a dirty-bit update. The bound is about 0.80, not
       0.82.
     - moderate
     - Count corrected in the budgets.
     - bench run workload (0.808 measured on the frozen RTL)
   * - D3
     - The saving of the flags depends on the share of clean victims, which the
       workload definition does not fix. With write hits spread evenly over
       resident lines, about 14% of victims are clean, and the figure would be
       about 0.80 with no margin.
     - serious if confirmed
     - None yet. Open, recorded in the budgets. The bench does not print the share
       of clean victims.
     - estimate only, not run
   * - D4
     - The interface note promises the hit latency for a full-word write to a line
       not held, but a dirty victim, or a set flag with unread M bits, makes the
       write replay.
     - minor
     - The interface note now says that the hit latency holds only when the victim
       is known to be clean.
     - bench run latency (clean victims only)

Lesser points
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - point
     - taken into the plan as
   * - A cold set should not evict a valid line while a way is free.
     - An invalid unlocked way is taken before the PLRU way.
   * - A full-word write that misses has no M read of its victim.
     - It takes the victim at once when the victim's dirty flag is clear, and
       otherwise replays, which reads M.
   * - A fill beat for a free tag, or a word not requested or already arrived.
     - Dropped and counted as a protocol error (bench error run).
   * - A local write or invalidation decided in the cycle of the beat's bank write.
     - The drop decision is taken in that cycle, so the write or invalidation wins.
   * - A reset released without synchronization makes crossings untimed.
     - Resets are synchronized for assertion and release (bench reset runs).
   * - Status counts written from two domains.
     - They live in the core domain, and the clear crosses as a level handshake.
   * - Tracker tags reused after a core reset.
     - The engine must drop its transactions with the cache on ``rst_n``.
   * - Crossings between ``clk`` and ``cfg_clk`` need matched trees.
     - The two trees are balanced to each other (clock tree stage).
   * - Channel mouths carry about 300 wires on about 430 tracks.
     - Global routing did not confirm it. After the clock tree the towers
       overflow (run 08), so the bank channels were widened to 170 um.
   * - The bypass of the dirty flags at C1 and C2 is redundant once the flag
       follows queue writes, and the C2 one adds a little logic to C2.
     - Kept. It is one merge of a registered update and does not set the cycle.
       Since the update queue write is registered at E2, the flags are written
       at E3 with the queue entry, and the merge is how C1 and C2 see the update
       in flight.
