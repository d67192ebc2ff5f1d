Protocol models
===============

We check the cache's protocol with two Murphi models before the pipeline and tracker RTL is final. The protocol model (``model/murphi/rac_protocol.m``) follows the messages between the cache and the protocol engine, one decision at a time. The pipeline model (``model/murphi/rac_pipeline.m``) follows the same rules cycle by cycle through C0 to C3, with the update queue and its write in flight, the registered tracker compare, the registered completion pick and the bank ports. Both models implement the plan's sections Pipeline and Units, review findings R1, R4, R5, R7 and R9, and decisions D1, D2, D7 and D8, plus the rules listed under Rules for the specification below. Two further models cover the final revision of the plan's section Final revision: fill forwarding. The final model (``model/murphi/rac_pipeline_final.m``) is the pipeline model with the read slots and the forward register. The final protocol model (``model/murphi/rac_protocol_final.m``) is the protocol model with the read slots, the ``written`` mask, the lost-slot request and the writes that wait for a slot.

All four run with ``make model``. The target generates C with rumur, compiles it with ``cc -O2 -mcx16``, runs each verifier with 12 threads under a 900 s limit and fails on an error trace, a time-out or a log without the verdict and state count. The same target runs the broken copies ``rac_pipeline_final_broken.m``, ``rac_protocol_final_broken_f1.m`` and ``rac_protocol_final_broken_f2.m`` and fails unless each stops with an error trace on the check named for it in ``mk/model.mk``. A broken copy that passes or runs out of time fails the target. ``MODEL_THREADS`` and ``MODEL_SECONDS`` can be set on the make command line. Files go to ``build/model/``.

Size
----

Both models use the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - item
     - protocol model
     - pipeline model
   * - sets and ways
     - 1 set of 1 way
     - 1 set of 1 way
   * - lines, words per line
     - 2, 2
     - 2, 2
   * - tracker entries (fill tags)
     - 2
     - 1
   * - bridge IDs outstanding
     - 2
     - 2
   * - replay queue
     - 2
     - 2
   * - update queue
     - not modelled
     - 1 merged entry
   * - writeback buffer
     - 1 line
     - 1 line
   * - invalidations outstanding
     - 1
     - 1
   * - writes (bridge and other nodes)
     - 2 in all, values 0 to 2
     - 1 bridge write, values 0 to 1

The second line always collides with the first, so every miss on it evicts. Lines, tags and IDs are scalarsets, and idle fields are undefined. With one way only one line can be pending, so the pipeline model has one tracker entry. The protocol model keeps two, so that tags rotate.

Protocol model
--------------

A bridge request is decided atomically at acceptance, and a waiting request is decided again when it replays. The decision is the plan's C2 decision with the D1 entry masks and the D2 and D7 wait rules. The engine side is a free environment:

- it takes a miss request whenever it likes and snapshots its memory at that point,
- it returns the requested beats of any tag in any order after any delay,
- it sends an invalidation of any line with any non-empty word mask, one at a time,
- it takes writeback beats and acknowledgments whenever it likes, which stands for backpressure on ``pe_wb_ready`` and ``pe_ack_ready``,
- another node may write a word once the engine has taken the acknowledgment of an invalidation that covers it, when this cache holds no copy of the word (valid, in the writeback buffer, or as an unapplied write).

The model checks:

- a read returns a value no older than the latest write accepted before it, and no newer write from the bridge,
- a partial write merges with the latest value, and no write is applied over a newer one,
- the latest value of every word is always somewhere: at home, valid in the cache, in the writeback buffer, or in an accepted write not yet applied,
- a fill beat never overwrites a valid word of its entry,
- an acknowledgment never leaves while a dirty word that it covered at acceptance has not reached home,
- a writeback never makes the home copy older,
- the engine never sees a miss request that reuses a busy tag or repeats a requested word, and the cache never sees a beat for a free tag or an unexpected word,
- dirty implies valid, and every state has a successor that changes it (rumur's deadlock check).

Pipeline model
--------------

One rule advances every stage by one clock edge, and the ports are loaded between edges by environment rules, so a beat, an invalidation and a request can meet in one cycle. The stages are as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - model
   * - C0
     - slot: an allocation T write (with one queued M update), else the held invalidation, else a replay whose condition has cleared, else the bridge request, else an idle slot that writes the queued M update. The update written at the last edge then enters the queue.
   * - C1
     - tracker compare against the registered tracker, and the queue merged with the update in flight, both registered for C2
   * - C2
     - decision on T and M sampled at E0, merged with the array write of the last edge, the queue view registered at E1 and the update registered at E1, and with the tracker match qualified by busy plus the entry written at E1. The update that it decides is registered and enters the queue at the next edge.
   * - C3
     - bank access: response read, write, or the whole victim read into the writeback buffer

A fill beat writes its bank in any cycle in which C3 does not read or write its word, and is judged with the tracker bits registered at the start of that cycle. It never waits for a victim read. A C2 lookup that would read a victim at an edge at which a beat writes its bank leaves that bank out. When the word there is one that its writeback must send, the lookup reads nothing instead, so the request waits or the invalidation issues again. The response path after C3 is not modelled, so the bridge is always ready. The request port of the model holds one offered request until the slot takes it, which is what the request skid of the RTL does, so the skid needed no change to the model. ``CTRL.ENABLE`` is not modelled.

Completion follows the tracker's registered pick. At every edge the model picks a ready entry from the state before the edge (every requested word arrived, every miss request sent, the victim read and T written), unless C2 holds a lookup of its line, and registers a copy of its masks and primary read. The pick is dropped when C2 looks up its line. It completes in a C2 cycle without a lookup, or, when it has no primary read, beside a read of another line, and its M update is taken from the copy. An allocation's T update passes through the same write in flight and queue, so the allocation slot writes T at E4 at the earliest, which is the edge of the tracker's registered tag write pick. A miss request of a new line waits for that T write.

Besides the protocol model's data, order and writeback checks, the pipeline model checks:

- the tracker match seen by C2 always equals the tracker (R1),
- the replay and acknowledgment queues never overflow with the ready rule counting fresh requests in flight (R7),
- a read never returns a word of another line (R4),
- a partial write is never taken as a full-word write,
- a completion pick equals its entry in every cycle in which it is held, so it never completes from a stale copy,
- the update queue takes at most one write in a cycle,
- a victim read never leaves out a word that its writeback sends.

Final revision model
--------------------

The final model is the pipeline model with the tracker entry, the C2 decision, the completion pick and the fill path of the final revision. Everything else, including the stages, the update queue and the invalidation path, is the pipeline model's. It adds the following:

- Each entry holds read slots in place of the primary read. A read miss that allocates an entry takes slot 0.
- A read of a pending line whose word is requested and has not arrived attaches to the lowest free slot. A read of a word that is not requested attaches and adds the word to the requested mask, unless the line's writeback is leaving. With no free slot the read waits, and the word is still added.
- A read or write of a valid word is decided as in the base revision. A write of a word held by a valid slot waits in the replay queue.
- A good beat loads the forward register with the IDs of its word's slots, lowest slot first, and clears those slots at its grant edge. The register pushes one answer at every later edge. A beat with a slot for its word takes its bank only when the register is empty or pushes its last answer at that edge.
- The number of IDs that the register may take at a grant is chosen freely by the model, from none to all of them, which stands for the free entries of the response queue. Slots that are not taken stay in the entry.
- A slot whose word was invalidated is lost. When every requested word has arrived, no miss request is left and the line's writeback has left, the lost words are asked for again under the same tag, and their ``arrived`` and ``invalidated`` bits are cleared.
- The completion pick registers the lowest valid slot. A fire with a slot needs an idle C2, answers the slot with a bank read at C3 and clears it. The fire that clears the last slot, or a pick with no slot, completes the entry with its M update.

The model keeps every check of the pipeline model. It adds these:

- every read returns the value that its acceptance order requires, whether it is answered from the bank or from the forward register, and a forwarded answer carries its own line,
- every outstanding request is held in exactly one place (a stage, the replay queue, a slot or the forward register), so it is answered exactly once and never lost,
- a forwarded beat is the word that the cache holds after the grant edge, so a beat of an invalidated or locally written word is never forwarded,
- a valid slot never sits on a locally written word,
- an entry completes only when no slot is valid, and a slot is answered only from a valid word,
- the forward register is loaded only when it is empty after the edge,
- the completion pick equals its entry's lowest valid slot in every cycle in which it is held.

Size
~~~~

The final model uses the pipeline model's size, with these changes.

.. list-table::
   :header-rows: 1

   * - item
     - final model
   * - read slots per entry
     - 2
   * - forward register
     - 2 IDs, one word
   * - response queue
     - not modelled, the free entries at a grant are a free choice of 0 to 2
   * - invalidations
     - one word each

Two slots are as many as the bridge IDs, so two reads can attach to one entry, be forwarded from one beat, and be split between the forward register and the bank. A fifth read, which finds every slot taken, does not occur at this size. It waits as every waiting read of the base revision does.

The first versions did not finish. With invalidations of both words the model passed 52.8 million states in 500 s on 4 threads with a growing queue, and with one slot instead of two it passed 29.5 million states in 230 s at the same rate. Invalidations were therefore cut to one word, which the base pipeline model still covers with masks of both words.

Rules found
~~~~~~~~~~~

- A full-word write to a word that was not requested sets its ``local`` bit. An invalidation then clears the word's valid bit and writes it back. A read of that word finds it neither valid nor requested and, by the slot table, attaches and asks for it. Its beat is then dropped because the word has a local write, so the slot is never answered. The model found this as a slot on a locally written word. A read of a word that is not valid and has its ``local`` bit set now waits for the entry to complete and then misses again, as a read of an arrived word that is not valid does. The RTL of both revisions takes the other way out: the tracker clears a word's ``local`` bit when the word is invalidated and again when it is requested, so the read attaches, the word is asked for again and its beat is written and forwarded. The bench case ``forward_local_invalidated`` checks the value and a bound at the ports, which allow either way.
- The lost words are asked for again only when the lost word's own first beat has arrived too. Otherwise the second miss request repeats a word that is still outstanding under the tag, which D8 treats as an error.
- Asking for a lost word again clears its ``arrived`` and ``invalidated`` bits, so the new beat is written and forwarded. The new request is younger than the invalidation.

Final protocol model
--------------------

The final protocol model is the protocol model with the tracker rules of the final revision. Requests are decided atomically at acceptance and again at replay, and the engine, invalidation and writeback rules and every check of the protocol model are kept. Read slots replace the primary read, and the model adds the following:

- Each entry holds two read slots and a ``written`` mask. A read miss that allocates an entry takes slot 0, and the mask is cleared at allocation.
- A read of a pending line follows the slot table of the specification. A read of a requested word that has not arrived attaches to the lowest free slot. A read of a word that is not requested attaches and adds the word, unless the line's writeback is leaving. With no free slot, or when its word has arrived and is not valid, the read waits for the entry to complete.
- A write, full or partial, to a word held by a valid slot waits for the entry to complete. Requests that wait for the entry are bound to it and replay only after it completes. Every other waiting request replays as soon as its condition clears.
- A beat that writes its bank sets its word in ``written`` and answers the slots of its word, lowest slot first. How many it answers is a free choice from none to all, which stands for the free entries of the response queue. Slots left over are answered from the bank.
- A slot whose word has arrived and is not in ``written`` is lost. Once ``arrived`` equals ``requested``, no miss request is left to send and no writeback of the line is leaving, the lost words are asked for again under the same tag and their ``arrived`` and ``invalidated`` bits are cleared.
- A ready entry that holds slots answers its lowest slot with a bank read at each completion step, and completes with the last one. A slot of a written word is answered from the bank after an invalidation of its word too, so the model keeps the bank word for it. An entry without slots completes with its last beat, as in the protocol model.

Two rules are taken from the final tracker RTL, because the specification does not state them. An invalidation clears the local-write bit of its words, and a word added to ``requested`` clears its ``invalidated`` bit, since that invalidation is older than the new request.

The model adds these checks:

- reads of one word never return values in the reverse of their acceptance order. A read records the outstanding reads of its word that were accepted before it. When a read is answered, no older read may later return a newer value and no younger read an older one,
- a slot is answered from the bank only for a word that its beat wrote,
- a valid slot never sits on a locally written word,
- every outstanding request waits in exactly one place, the replay queue or one slot, so it is answered exactly once.

The size is the protocol model's, with two read slots per entry and one word per invalidation. Two slots are as many as the bridge IDs, so a read that finds every slot taken does not occur.

The first version did not finish. With invalidations of both words and a separate completion step for every entry, it was stopped after 11.7 million states in 205 s on 3 threads, with 2.6 million states in the queue. Each of two cuts alone still ran past 290 s, at 15.6 million states: invalidations of one word, and entries without slots completing at their last beat, as in the protocol model. The model keeps both cuts. The protocol model still covers invalidations of both words. Entries that hold slots keep their separate completion steps, because the F2 case needs a ready entry with a slot that waits while other requests and an invalidation go by.

The model found no fault in the rules of the final revision at this size.

Broken copies
~~~~~~~~~~~~~

Two copies restore the rules as they stood before findings F1 and F2 of the design review (Design review, section Review of fill forwarding). ``make model`` runs both and requires each to stop on its own check.

.. list-table::
   :header-rows: 1

   * - copy
     - rule restored
     - stops on
     - trace
   * - ``rac_protocol_final_broken_f1.m``
     - a slot is lost as soon as its word is invalidated, and the lost words are asked for again once every other requested word has arrived
     - miss request repeats a word
     - a read of word 1 misses and the engine takes its request. An invalidation of word 1 is accepted before the beat, the lost word is asked for again at once, and the engine takes a second request for word 1 under the same tag while the first beat is still owed.
   * - ``rac_protocol_final_broken_f2.m``
     - no ``written`` mask, so a slot of an invalidated word is lost even when its beat wrote the bank
     - reads of one word returned out of order
     - a full-word write of word 1 allocates the line. Read R1 of word 0 misses and its beat is written with no room to forward. Read R2 of word 0 hits and returns the beat's value. An invalidation of word 0 makes R1's slot lost, the word is asked for again, the acknowledgment is taken and another node writes the word. The new beat forwards the newer value to R1, which is older than R2.

The other new checks were each seen to fail on a copy made by hand and not kept, run for at most 120 s on 3 threads.

.. list-table::
   :header-rows: 1

   * - rule left out
     - result
     - states
   * - an entry with a lost slot is not ready
     - slot answered from a word that its beat did not write
     - 26,829
   * - an invalidation clears the local-write bit
     - slot on a locally written word
     - 15,055
   * - a forwarded slot is cleared
     - request lost or held twice
     - 307
   * - a write waits for a valid slot of its word
     - read returned a value outside its window, with the write's data from the bank
     - 6,376

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time (4 threads)
     - time (3 threads)
   * - protocol
     - no error
     - 5,149,760
     - 18,536,657
     - 62 s
     - 69 s
   * - final protocol
     - no error
     - 13,240,665
     - 47,301,270
     - not run
     - 236 s
   * - pipeline
     - no error
     - 58,362,198
     - 162,034,562
     - 431 s
     - 531 s
   * - final
     - no error
     - 57,104,949
     - 170,275,217
     - 648 s
     - 773 s

The 3-thread figures come from one run of ``make model MODEL_THREADS=3``, which passed every model and every broken copy in 29 minutes and peaked near 4.2 GB. The broken copies stopped after 26,302 states (F1), 782,465 states (F2) and 611 states (the final model's copy). The final protocol model stays inside five minutes on 3 threads. The two pipeline models run past five minutes, and the 900 s limit of the target stands for them as described below.

The figures come from ``make model MODEL_THREADS=4 MODEL_SECONDS=900`` (``build/model/*.log``) on the model of the frozen RTL's timing. The pipeline model peaks near 4.0 GB. It took 431 s on 4 threads, so the target's limit was raised from 300 s to 900 s. It has not been run on the target's 12 threads. Before the update queue write and the completion pick were registered, the pipeline model had 27,301,788 states and took 75 s on 12 threads. With two bridge writes that earlier model explored 34.7 million states in 220 s without an error and did not finish, so it was cut to one write.

The final model's figures come from ``make model`` for that model alone, with ``MODEL_THREADS=4``. Two runs gave the same counts in 639 s and 648 s. It runs past five minutes on 4 threads, as the pipeline model does, and stays inside the 900 s limit. It has not been run on 12 threads.

Once the fill beat's grant was taken from registers, the two pipeline models and the final model's broken copy were run again with ``MODEL_THREADS=2`` and ``MODEL_SECONDS=1500``. Neither wait for a beat can be reached at this size (see What the models leave out), so the counts stay within a few thousand states of the earlier ones.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time (2 threads)
   * - pipeline
     - no error
     - 58,364,718
     - 162,040,922
     - 788 s
   * - final
     - no error
     - 57,106,389
     - 170,278,769
     - 1,209 s
   * - final, broken copy
     - stopped on its check
     - 2,006
     - 3,334
     - under 1 s

The final model runs past the target's 900 s limit on 2 threads. Its state count is within 0.003% of the count before the change, so the overrun comes from the model's size on two threads and not from the change. The protocol models have no banks and were not run again.

The broken copy of the final model forwards a beat whose word was invalidated while it was pending. It stops in less than a second, after 31,360 and 37,113 states in two runs, because the forwarded word is not the one the cache holds. The other new checks were tried on copies made by hand and not kept, each run for at most 90 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - rule left out
     - result
     - states
   * - a write waits for a valid slot of its word
     - read returned a stale value, from a slot that no free entry let into the forward register
     - 168,146
   * - a forwarded slot is cleared
     - request held twice
     - 18,277
   * - the entry completes with the last slot
     - request lost
     - 146,238
   * - an entry with a lost slot is not ready
     - slot answered from an invalid word
     - 222,240
   * - a read of a locally written, invalidated word waits
     - slot on a locally written word
     - 438,308
   * - a beat with a slot waits for the forward register
     - no error in 90 s
     - 9.4 million, not finished
   * - lost words are asked for again
     - no error in 90 s
     - 9.4 million, not finished

The last two survive. At this size a beat forwards two answers only when both slots hold its word, and no slot is filled again before the register has emptied, so the wait for the register is never needed. A lost word that is never asked for again leaves its read without an answer, and only a liveness check would see that.

Each new check of the base pipeline model was seen to fail once on a broken copy of the model. With a C1 view that leaves out the write in flight, C2 reads an M word that was never written after 4,142 states. With a pick that may take an entry that C2 looks up, the stale pick check fails after 120,172 states.

Counterexamples
---------------

Every counterexample below was found by the protocol model, and the rule that follows it is in both models. The pipeline model found none with the rules in place.

Miss request ahead of a writeback (C1)
  Line X is present with word 1 dirty from a full-word write. An invalidation of X with mask word 1 moves that word into the writeback buffer while ``pe_wb_ready`` is low. A read of X word 1 then finds the word invalid on a present line, allocates an entry and sends a miss request for it. The engine answers from its memory, which still holds the value before the write, and the read returns it. The plan makes a line whose writeback is not accepted wait only when the line is not present.

  Bench case: write X word 1 with ``be`` 8'hFF, hold ``pe_wb_ready`` low, invalidate X with mask 8'h02, then read X word 1. No ``pe_miss_valid`` for X may appear before ``pe_wb_last`` is accepted, and the read returns the written data.

Primary read replayed behind a younger write (C2)
  A read of X word 0 misses and becomes the entry's primary read. A full-word write to X word 0 follows and waits (D2). An invalidation of X with mask word 0 arrives before the beat, so the beat is dropped. At completion the primary read replays as a new miss (R4), but it was appended behind the write, so the write replays first and the read returns the write's data.

  Bench case: read X word 0 (line not present), full-word write X word 0, invalidate X mask 8'h01, then deliver the beat. The read must return the data of its second fill beat, never the write data, and the write is acknowledged after it is applied.

Miss request taken before the acknowledgment (C3)
  The engine sends an invalidation of X word 1, and the cache accepts it while X word 1 is not held. A read of X word 1 then sends a miss request. If the engine takes that request and then the acknowledgment, and lets another node write the word on the acknowledgment, the beat with the old value is written (it is not invalidated, because the request is younger) and a later read returns the old value. This is a rule for the engine, not for the cache.

  Bench case: with the engine model, send the invalidation, then a read of the same word before the acknowledgment is taken. The engine must keep the word as held by this cache after the acknowledgment.

Two counterexamples showed a check that was too strict, and they fix the meaning of a rule:

- An invalidation of X word 0 is accepted while nothing is cached, and ``pe_ack_ready`` is held low. A full-word write to X word 0 then allocates X, and a miss on the other line evicts it dirty into the writeback buffer. The acknowledgment then leaves while a dirty word of X is still in the buffer. This is correct, because the write is younger than the invalidation.
- A full-word write to a line not present allocates it with no miss request (D7). The engine then has no record that this cache holds a dirty word, so another node's write to that word races with the later writeback. The model lets another node write only a word that this cache does not hold. The protocol engine must make the same assumption.

Rules for the specification
---------------------------

We had to decide the following while writing the models. Each one must be stated in the specification or the interface description.

Cache rules:

- A request that would send a miss request for a line that has words in the writeback buffer waits until the buffer's ``pe_wb_last`` is accepted. This holds for present and pending lines, not only for lines that are not present (C1).
- A primary read that replays at completion enters the replay queue ahead of every waiting request of its line (C2). Its entry must be counted in the queue space, or the ready rule of R7 is not enough when there are more bridge IDs than replay entries.
- A read or partial write of a word that has arrived but was dropped waits until the entry completes and then misses again. It never sends a second miss request with the same tag, because D8 drops a repeated word.
- A full-word write to a word that has arrived but was dropped writes it and sets its valid, dirty and local-write bits.
- A full-word write to a line not present whose victim is dirty reads the victim into the buffer at C3 and replays for its own bank write, because the victim read takes every bank in that cycle.
- An acknowledgment waits only for the dirty words that were present when its invalidation was accepted, and for the line already in the writeback buffer (R5).
- An invalidation that finds the writeback buffer busy while it has dirty words to write back is issued again from its holding register when the buffer is free. ``pe_inv_ready`` stays low while the register is occupied.
- A tracker entry completes from a pick registered one edge ahead, in a C2 cycle that holds no lookup of its line, and it is never picked or kept at an edge at which C2 looks up its line, so a word that C2 adds is never lost.
- C2 takes T and M from the E0 sample, then the array write of the last edge, then the update queue view registered at E1 (the queue and the update then in flight), then the update registered at E1. The tracker match registered at E1 is qualified by the entry's busy bit and extended by the entry written at E1.
- A fill beat yields its bank to the pipeline's C3 read or write of its word (``pe_fill_ready`` low for that cycle). A victim read leaves out the bank that a beat writes in the cycle of its decision, and gives way to the beat when its dirty word sits there.
- A replay issues only when it is the oldest waiting request of its line, so at most one replay per line is in flight.

Protocol engine rules:

- A miss request taken after the engine sent an invalidation, and before it took the acknowledgment, is younger than the invalidation, so the acknowledgment does not release the words of that request (C3).
- The engine applies every accepted writeback beat before it answers a later miss request for the same line.
- The engine must assume that this cache can hold a dirty word of any line that it never requested, because a full-word write allocates without a miss request.

What the models leave out
-------------------------

- The final protocol model decides at message level, so the grant-edge timing of findings F2 to F4, the forward register and its wait, the pick register and the response queue are not in it. Its free choice of answers at a beat stands for the queue. Invalidations cover one word, every entry without slots completes at its last beat, and a read that finds every slot taken cannot occur with two IDs.
- No check of the final protocol model depends on binding a waiting request to its entry. A copy that replays bound requests as soon as their condition clears ran 120 s (6.9 million states) without an error and did not finish.
- The final model cannot reach a fifth read or a beat that waits for the forward register (see Results). A read that stays attached forever is not caught, because liveness is not checked.
- Liveness is not checked. A property that every state can drain to no outstanding request ran for more than five minutes in its proof phase on the protocol model and was removed. Only rumur's deadlock check remains, and the engine environment can always act, so it proves little about waiting requests.
- With one way and one tracker entry, neither wait for a beat can be reached. A miss with a dirty victim never meets a beat, because a pending entry locks the only frame. An invalidation with dirty words meets only beats of its own pending line, and a dirty word of a pending entry is never the word of a beat that is written (a locally written or invalidated word takes no beat, and a word that was valid at allocation is never requested). Both waits are left to the bench.
- Sets, more than one way, the tree PLRU and frame locks of other ways, parity, the registers, the counters, resets and error responses are not modelled.
- Both models index the entries by the beat's tag, so the fill register's form (one bit per entry in the RTL) and tags beyond the last entry are not in them. The models were not run again when the fill register took that form, because no rule changed.
- The response queue and its reservations (R3) and the throughput budget (R2) are not modelled. The final model stands for the free entries by a free choice at each grant, so it does not check that a forwarded answer always finds its entry or that ``pb_req_ready`` falls when the queue, the stages and the forward register hold 8.
- The final model applies a beat before the C2 decision of the same edge, so a read that attaches in the grant cycle of its word's beat is seen as a hit. In the RTL that slot is written at the grant edge, is not forwarded, and is answered from the bank at completion. The model reaches a slot on a valid word only through a grant with too few free entries.
- A write that waits for a slot replays in the final model as soon as the slot is cleared, which can be before the entry completes. The RTL binds it to the entry and replays it after completion.
- The final model has no writes from other nodes, so a forwarded beat of an invalidated word would still carry the right value. The check that a forwarded beat is the word the cache holds is what catches it.
- The pipeline model has one tracker entry, one bridge write and one outstanding invalidation, so it does not check two writes to one word or acknowledgment order. The protocol model covers those at message level.
- Miss requests and beats have no port timing in the protocol model, and the pipeline model collapses C4 and C5 into the response at C3.
- The pipeline model's update queue is one merged entry with no space limit, so the free count (with the write in flight counted as a writer), the merge across entries and the dirty flags are left to the bench, which on the frozen RTL does not reach the flags (Limpopo-RAC verification, section Results). So are the clock-gate enables and the bank address and DIN selects.
- A primary read replays at completion in both models, while the RTL answers it with a bank read from the registered pick. The clash of that read with a fill beat's bank, and the idle slot that the RTL forces for a completion that waits 7 cycles for a host, are not modelled. The bridge of the model may leave any cycle idle, which gives the completion its host.
- A replay issues as soon as its condition has cleared, with the model's own classification. The RTL's wake-up logic must be at least as eager, or progress rests on the bench.
