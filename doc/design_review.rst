Design review
=============

The plan was read against the requirements by readers who had no part in it. Each
finding below was worked as a concrete case through the plan, and the plan was
changed as stated. A second reading of the plan added the cases S1 to S4. The last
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
   * - S4
     - The update queue and M could not sustain 0.8 requests per cycle. Per
       accepted request of the sustained workload, M does about 1.22 operations
       (lookup reads, completion and write-miss writes, dirty-bit writes,
       invalidation clears and victim reads), which leaves a bound of about 0.82
       with perfect packing. Bursts of M updates fill a 4-entry update queue, and
       every full-word write that misses must read its victim's M bits in a free M
       cycle or replay to do so. Both take M cycles that the count leaves out, and
       the rate falls below 0.8.
     - serious
     - The update queue has 6 entries and keeps a dirty flag for each of the 256
       frames. A clear flag means that neither M nor the queue holds a dirty word
       of that frame, so a full-word write that misses takes a clean victim at once,
       with no M read and no replay.
     - ``FIGURE accepted_per_cycle`` of the bench run workload. On the workload
       as the specification now fixes it (new lines over PLRU victims, write hits
       on every resident line), the current RTL measures 0.758, below 0.8, and
       the case is open with its cause in the specification (section Budgets,
       Throughput). With every new line in a set that held no resident line it
       measured 0.803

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

Review of fill forwarding
-------------------------

The rules of the final revision (Limpopo-RAC specification, section Final
revision: fill forwarding, and the final-revision text of the interface note) were
read in the same way, against the requirements and the base rules, with cases
worked at the limits and across mode changes. F1 to F5 changed rules, and the
specification now states them as given in the fix column. F6 is settled by the
final protocol model (Protocol models, section Final protocol model), and F7 stays
open until the first placement of the final RTL. No
bench case of the final revision exists yet, so every case named below is still
to be written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Read A of line X word 0 misses and takes slot 0. Read B of word 1 attaches
       and adds word 1. An invalidation of X word 0 is accepted before either
       beat, so A's slot is lost. When word 1's beat arrives, every other requested
       word has arrived, nothing is left to send and no writeback is leaving, so the
       rules ask for word 0 again under the same tag while its first beat is still
       owed. The engine then owes two beats of word 0 on one tag. The first can
       carry the value from before the invalidation and finds the word requested
       afresh, so it is written and forwarded although the acknowledgment may
       already have left. The second is counted as a protocol error.
     - serious
     - Settled. The lost words are asked for again in one miss request under the
       same tag only once ``arrived`` equals ``requested`` (their own dropped
       beats included), no miss request is left to send and no writeback of the
       line is leaving. The request clears ``arrived`` and ``invalidated`` of its
       words at the edge at which it is registered. The interface note says that
       the word is asked for again only after every beat owed under the tag has
       arrived.
     - bench case lost word asked after its beat (word 0's beat held until after
       word 1's). The engine model's check against a word asked twice under one
       busy tag catches it, and ``PROTO_ERR`` must stay 0
   * - F2
     - Read R1 of X word 2 is in C2 in the cycle in which word 2's beat is granted.
       It attaches at the grant edge, so the forward register cannot take it and
       it waits for a bank answer. Slots that the forward register cannot take for
       want of response queue space end the same way. Read R2 of word 2, accepted
       later, finds the word valid and is answered from the bank with the beat's
       data. An invalidation of word 2 then arrives while word 5 is still pending.
       R1's slot is lost, and R1 is answered from a new beat that can carry another
       node's write made after the acknowledgment. The older read returns the newer
       value, against the rule that requests to one word take effect in acceptance
       order. The base revision cannot do this, because R2 waits behind the primary
       read.
     - serious
     - Settled. Each entry has a ``written`` mask, set for a word at the edge at
       which its beat writes its bank. A slot of a written word takes effect at
       the grant edge, whether forwarded or answered from the bank later, and is
       answered from the bank even after an invalidation of its word, which is
       then not asked for again while the entry is busy. Only a slot whose word
       has arrived and is not written is lost. The interface sentence on asking
       again for a word whose beat has arrived is withdrawn, and a read waiting
       when its beat is written returns that beat's data.
     - bench case attach at the grant edge, then invalidation (R1 accepted one
       cycle before the beat transfers). The reference model lets each outstanding
       read return the old or the new value, so the case must check that R1 never
       returns a newer value than R2
   * - F3
     - An entry has two slots left for bank answers (the timing of F2 on two words,
       or a response queue without space at both beats). The pick registers the
       entry with slot 0, which fires at edge E and is cleared there. The pick
       registered at E is formed from the state before E, where slot 0 is still
       valid, and the rules leave out of the next pick only an entry that
       completes. Slot 0 is picked and fired again, so the bridge gets two
       responses with one ID. The argument that a pick never goes stale no longer
       holds, because a fire changes a ready entry without a lookup of its line.
     - serious
     - Settled. The pick register keeps its entry until it fires or C2 looks up
       its line, and whenever it reloads, the entry it held is left out. An entry
       whose slot fires at edge E is picked again at E+1 at the earliest, from
       its state with that slot clear.
     - bench case two slots answered from the bank (exactly one response for each
       ID)
   * - F4
     - Word 0 has four slots and its beat is granted at edge G, so the forward
       register pushes at G+1 to G+4. Word 1's beat, with one slot, is held from
       G+2 and is granted at G+4, the edge of the last push, as the rules allow. If
       "free" in the load rule means a count of zero, the data and ID registers
       still hold word 0's beat at G+4 while the count loads 1. A reader of word 0
       gets a second response and the reader of word 1 gets none.
     - serious
     - Settled (wording). The data and ID registers load at every edge at which a
       beat with slots for its word is held and the register is empty or pushes
       its last answer at that edge, the condition of the grant. Only the count
       waits for the grant itself.
     - bench case forwarded beats back to back (four reads of word 0 and one of
       word 1, beats two cycles apart with different data)
   * - F5
     - The lost words are asked for at an edge at which C2 also changes the entry
       (an attach of another read, an added word, or an invalidation of another
       word). The base tracker then clears ``arrived`` of the lost word but keeps
       its ``invalidated`` bit, so the new beat is dropped and the word is asked
       for a third time. Every attach changes the entry in the final revision, so
       this edge is no longer rare. Data stays right, and a round trip to home is
       lost.
     - minor
     - Settled. The request clears ``arrived`` and ``invalidated`` of its own
       words at the edge at which it is registered, whatever C2 writes into the
       entry at that edge, including an invalidation of the same words. That
       invalidation was accepted before the new request can transfer, so the
       engine orders the request after it, and keeping the bit would drop a good
       beat and ask a third time.
     - bench case request again beside an attach (a read of another word of the
       line swept over the cycles around the last beat, exactly one further miss
       request for the lost word)
   * - F6
     - The slots replace the primary read, lost slots are asked for again and
       writes wait for slots, which changes the tracker's ordering and replay
       rules. Neither protocol model covers them (Protocol models, section What the
       models leave out), and F1 and F2 are faults of exactly the kind the models
       exist to find. The read check of the models compares a read with writes
       only, so it would not see F2 either.
     - serious
     - Settled. No rule change. The final protocol model has two slots on an
       entry, the ``written`` mask, the lost-slot request and the write that
       waits for a slot, with a check that reads of one word never return values
       in the reverse of their acceptance order. It passes with the present
       rules, and its copies with the rules before F1 and before F2 each stop on
       their own check. It decides at message level with one word per
       invalidation, so the grant-edge timing of F2 to F4 is left to the bench.
     - ``make model MODEL_THREADS=3``: ``rac_protocol_final`` passes (13,240,665
       states, 236 s), ``rac_protocol_final_broken_f1`` stops on "miss request
       repeats a word" and ``rac_protocol_final_broken_f2`` on "reads of one
       word returned out of order"
   * - F7
     - After the clock tree, run 13 measured the base revision's center column at
       61.5% against its 60% limit, which the specification derives as the final
       revision's 65% divided by 1.08. The slots, their compares and the forward
       register go into the tracker and beside the response queue, both in the
       center column, so by the same scaling the final revision reaches at least
       66% there. The statement that the floorplan leaves room for this logic does
       not hold on the present figures.
     - serious
     - Open, and shown. No rule change. The final RTL places at 63.7% in the
       center column (run 16f), where the base revision places at 59.0% and
       reaches 65.7% after the tree, and its global routes overflowed in 2,749
       gcells of the center column after the repair's buffers. The outline and
       pins are fixed, so the room must come from the base revision's own
       density, which already misses its limit.
     - project floorplan check (``make ci-place``) on the final RTL, and the
       region densities after the tree

The following cases were worked through the rules without a fault. Each needs its
own bench case, because the present runs do not reach forwarding.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome under the rules
     - covered by
   * - fifth read of a line
     - waits bound to the entry and replays after completion. A younger request
       to its word waits behind it in the replay queue.
     - bench case fifth read replays
   * - full-word and partial write between a read's attach and its beat
     - the write waits bound to the entry, the read returns the beat's data and a
       later read returns the write's data
     - bench case write between attach and beat
   * - full-word write to a word whose beat was dropped while a slot of it is
       lost
     - the slot rule comes ahead of the base rule that writes a dropped word, so
       the write waits and the read is answered from the new beat. In the other
       order the write would set the local-write bit and the older read would
       return its data.
     - bench case write to the word of a lost slot
   * - ``pb_rsp_ready`` low for 200 cycles across several beats
     - the forward register takes no IDs, beats are still taken and written,
       invalidations are acknowledged, and the slots are answered from the bank
       after release. The engine model waives its 64-cycle limit on fill
       acceptance while ``pb_rsp_ready`` is low, and this case must keep it.
     - bench case response port held low
   * - response queue one entry short of the slots at a grant
     - the free count takes every reservation, response in flight and held answer
       into account, the queue takes two writes at an edge and never overflows.
       The slots left over meet F2 and F3.
     - bench case response port held low
   * - eight beats of one line in reverse order, a read of each word
     - each beat forwards the slots of its own word
     - bench case beats in reverse order
   * - beat that is a protocol error, for a word with a slot waiting for the bank
     - dropped and counted, never granted. Its data may enter the data register,
       which does no harm because the count is not loaded.
     - bench case duplicate beat with a bank slot
   * - tracker full, 16 lines pending with four slots each
     - attaches need no entry, all 64 IDs can be attached, and a read of a 17th
       line waits
     - bench case every ID attached
   * - ``rst_n`` while slots are attached and the forward register holds answers
     - every slot, the register and the queue are cleared, and no response leaves
       for those reads. The engine drops its transactions.
     - bench reset runs, with reads attached and a read in the first cycle after
       the sweep
   * - ``CTRL.ENABLE`` at 0 with reads attached
     - idle slots reserve entries and host the fires, so every attached read is
       answered while ``pb_req_ready`` stays low
     - bench case ENABLE 0 with reads attached
   * - replay queue full of requests bound to entries
     - ``pb_req_ready`` falls, so C0 has idle slots to host the fires, and the
       entries complete and wake the requests
     - bench case R7 with slots (ten reads and two writes of one pending line)
   * - update queue
     - only the fire that completes an entry writes M, and only a pick with no
       valid slot completes beside a read of another line, so the queue count is
       unchanged
     - bench run workload

Lesser points of the forwarding rules, each now taken into the specification:

- The row for ``cfg_rst_n`` alone named only ``ENABLE``. It now says that
  ``PARITY_EN`` and ``COUNT_EN`` return to 1 as well, so a later read of a set
  with a bad tag gets an error response where it attached before the reset.
- The text said that a full-word write older than the read leaves the word valid.
  It now says so only for a word that is not requested, or whose beat was dropped
  and which no slot holds. Every other older write waits in the replay queue with
  the read behind it, so the read still never attaches.
- A read that waits for a fill was defined as one accepted before the beat's
  transfer, which also took in reads of the word that hit before it was
  invalidated. The definition now also requires that the read's response
  transfers after that beat.
