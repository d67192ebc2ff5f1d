Limpopo-RAC verification
========================

The top-level testbench ``rac_tb`` drives every port of ``rac`` and judges it only
from what the interface description (Limpopo-RAC interface) says is seen at the
ports and registers. It never looks inside the design. A reference model decides
which data each read may return and what home must hold after each writeback and
acknowledgment, and a model of the protocol engine with its own home memory
answers the cache. Sign-off builds the bench with Verilator and runs it once for
each entry of ``bench.plusargs`` in ``design.json``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/rac_ref_pkg.sv``
     - reference model: address fields, register map, word histories, the check of
       every response, writeback and acknowledgment
   * - ``tb/rac_tb_pkg.sv``
     - state shared by the bench modules: cycle counters, queues, channel settings,
       statistics and ``fail``
   * - ``tb/rac_bridge.sv``
     - processor bridge: offers queued requests with free IDs, accepts responses
       and hands both to the reference model
   * - ``tb/rac_engine.sv``
     - protocol engine: takes miss requests, returns fill beats after a random
       delay, takes writebacks, sends invalidations and takes acknowledgments
   * - ``tb/rac_hold_check.sv``
     - valid held until ready and payload stable, on every output channel
   * - ``tb/rac_tb.sv``
     - clocks, resets, the design, the AXI4-Lite master, reset windows, helpers
   * - ``tb/rac_tb_tests.svh``
     - the runs
   * - ``tb/rac_tb_forward.svh``
     - the fill forwarding cases of the directed run
   * - ``tb/rac_tb_progress.svh``
     - the progress cases of the directed table, run at the end of
       ``+test=directed`` or alone as ``+test=progress``
   * - ``tb/rac_tb_probe.svh``
     - the fill wait probe, built only with ``FILL_PROBE`` defined
   * - ``tb/sram_models.sv``
     - simulation models of both SRAM macros and the parity injection package
       ``rac_fault_pkg``, used by sign-off in place of the PDK's models

``clk`` takes its period from ``+period_ns``. ``cfg_clk`` toggles on every rising
edge of ``clk`` in the same process, so its rising edges fall on every other
``clk`` edge with no delta between them. The bench drives inputs with
nonblocking assignments at rising edges and samples outputs at the next one.
Reset pins change at falling edges of ``clk``, since they are asynchronous.

Reference model
---------------

Every word has a history of versions in acceptance order. Version 0 is the home
value (a hash of the address), and every accepted write that is not answered
with an error appends the merge of its enabled bytes over the newest version.
Home holds one version of each word.

- A read must return the newest version at its acceptance. The only exception is
  a home change described below.
- A write is answered with ``pb_rsp_write`` 1 and data 0, and an error response
  with ``pb_rsp_error`` 1, data 0 and the request's write flag.
- A written-back word must equal a version newer than the one home holds, and
  home then holds that version. A writeback of an older value or of a clean word
  fails.
- When an invalidation transfers, the model notes for each masked word the
  newest write that has already been answered. When its acknowledgment
  transfers, home must hold that version or a newer one.
- Reads of one word return versions in acceptance order. When a home change
  lets two outstanding reads each return the old or the new value, an older read
  that returns the new value while a younger one returns the old value fails,
  whatever the order of their responses. The model keeps the versions returned
  by answered reads of a word while any read of that word is outstanding.
- A core reset drops every outstanding request and cuts each history back to
  the version home holds, because cache contents are lost.

The engine gives a word a new random home value at an acknowledgment that
covers it, which stands for a write by another node. It does so only when no
write to the word is outstanding, none was accepted or answered after the
invalidation was accepted, no fill beat of the word is pending, and no miss
request for it transferred after the invalidation. Reads of that word still
outstanding may then return the old or the new value. Every other read has
exactly one allowed value. A copy that the cache keeps past the
acknowledgment is then stale, and the next read of it fails.

Engine model checks
-------------------

- A miss request has a non-empty mask and a tag below 16. A busy tag keeps its
  line, a line is never held by two tags, and no word is asked for twice under
  one busy tag.
- A miss request for a line transfers while a writeback of that line is offered
  or has beats still to come only if it was offered before the writeback's first
  beat, and then it asks for none of the writeback's words.
- A writeback keeps its line and mask on every beat, sends the masked words in
  ascending order, and raises ``pe_wb_last`` on the last one only.
- Acknowledgments come in the order in which invalidations were accepted, one
  for each.
- A fill beat is accepted within 64 cycles, except while the backpressure run holds
  ``pb_rsp_ready`` low.

Fill data is the home value when the beat is offered. A tag becomes free when
its last requested beat transfers. ``PROTO_ERR`` must read 0 at the end of every
run that sends no bad beat.

While ``fill_hold`` is set, the engine offers only the beats that a case lets go
by word (``fill_release``), so a case can order the beats of a line and place a
request at a chosen cycle around a beat. The engine records the transfer cycle
of every good beat for the fill forwarding figures.

Reset windows
-------------

A reset pin changed at the falling edge after cycle ``c`` takes effect at the
rising edge of cycle ``c + 1`` of its own clock. From the next edge until the
init sweep ends, the bench requires ``pb_req_ready``, ``pe_fill_ready`` and
``pe_inv_ready`` low, and ``pb_rsp_valid``, ``pe_miss_valid``, ``pe_wb_valid`` and
``pe_ack_valid`` low. The sweep ends 64 cycles after the edge at which
``rst_n`` ends, so the first transfer may come at the 65th edge after it. During
``cfg_rst_n`` the bench requires ``axi_bvalid`` and ``axi_rvalid`` low. When a reset
pin falls, the bridge and the engine drop their transactions and hold their
valid and ready outputs low until the reset ends.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - stimulus
     - checks beyond the models
   * - ``+test=workload``
     - the sustained workload of the specification, section Budgets. The bench
       keeps its own view of the four ways of every set, with a tree PLRU touched
       in request order, so it knows which lines are resident and which of their
       words are valid. A replay touches the PLRU later than the bench does, so
       the view is not exact, and the counters' hit rate shows how close it is.
       Every way is first loaded with a line of one word. Then
       77.1% of requests go to valid words, 12.9% to invalid words of resident
       lines and 10% to new lines. The line of a hit or of an invalid word is
       chosen evenly among the resident lines, so write hits reach every line. A
       new line takes a fresh tag in a random set and replaces the PLRU way among
       the ways not pending a fill. A full-word write of an invalid word counts as
       a hit, so the counters see 80% hits and misses split evenly between the two
       kinds. The engine is ready 90% of the time on miss and writeback, fills
       return 20 to 60 cycles after the miss request, and a whole resident line
       (mask 8'hFF) is invalidated every 50 cycles
     - prints ``FIGURE accepted_per_cycle`` over 20,000 requests after 6,000
       warm-up requests, the hit rate from the four counters, the planned shares,
       the share answered in 6 cycles, and the cycles in which ``pb_req_ready`` was
       low or no request was offered. Over the same window it
       prints ``FIGURE forwarded_read_share`` and ``FIGURE fill_wait_cycles``
       (see Fill forwarding figures)
   * - ``+test=peak``
     - 32 fully valid lines, then 1,024 back-to-back reads of them
     - ``FIGURE hits_per_cycle`` (the lower of the acceptance and response rates),
       ``READ_HIT`` grows by 1,024
   * - ``+test=latency``
     - one read hit on an idle cache, then a write hit, a partial write hit, a
       full-word write of an invalid word, one of a line not present and an
       unaligned read, each on an idle cache. Then a partial write of an invalid
       word, and four writes to a line pending a fill
     - ``FIGURE hit_latency_cycles`` (response edge less acceptance edge), each
       fixed-latency outcome answered exactly 6 cycles after acceptance, counter
       changes by the write hit rule (see Counter cases)
   * - ``+test=reset_core``
     - a long ``rst_n`` with register reads inside it, then 16 passes of random
       traffic with ``rst_n`` pulsed for 4 cycles, 0 to 7 cycles after a PARITY
       clear or a READ_HIT read starts
     - counters and PARITY read 0 during the reset, ``CTRL`` keeps its value, PARITY
       is 0 after, counter sums, the first request and an invalidation offered
       when the reset ends are accepted after the sweep, the clear handshake still
       works
   * - ``+test=reset_cfg``
     - the same passes with ``cfg_rst_n`` pulsed for 8 ``clk`` cycles
     - ``CTRL`` returns to 7, PARITY keeps ``LAST_SET`` and ``LAST_WAY``, is cleared
       only by a clear that may have reached the core, the core accepts requests
       during the reset, the counters keep counting
   * - ``+test=reset_both``
     - the same passes with both pulses, in a random order up to 3 cycles apart
     - the union of both
   * - ``+test=backpressure``
     - random traffic on 3 sets with ready at 50%, then ``pb_rsp_ready``,
       ``pe_miss_ready``, ``pe_wb_ready`` and ``pe_ack_ready`` each held low for 400
       cycles, ``axi_bready`` and ``axi_rready`` low for 100 ``cfg_clk`` cycles, all
       of them low for 300 cycles, then ready at 30%
     - every request, fill and invalidation completes
   * - ``+test=errors``
     - unaligned bridge addresses, tag parity errors, protocol errors, unaligned
       and unmapped AXI addresses, write strobes, ``COUNT_EN`` and ``ENABLE`` at 0
     - see Error cases
   * - ``+test=directed``
     - the cases below, each after its own ``rst_n``, the three progress cases
       last. ``+test=progress`` runs those alone, and ``+case=replay``,
       ``fill`` or ``invalidation`` one of them
     - see Directed cases
   * - ``+test=random`` with ``+seed``, ``+sets``, ``+tags``, ``+write_pct``,
       ``+inv_pct``
     - random reads, full and partial writes and invalidations on five to seven
       lines in each of one to four sets, with ready at 70 to 80% and fills after 2
       to 40 cycles. The three entries differ in seed, sets, tags and mix
     - the models only

Error cases
~~~~~~~~~~~

- ``pb_req_addr[2:0]`` from 1 to 7 on reads and writes: error response at 6
  cycles, no state change, no count.
- A tag parity error injected through the SRAM model: reads and writes of the set
  get error responses at 6 cycles, PARITY shows ``ERROR``, ``COUNT`` 2, ``LAST_SET``
  and a ``LAST_WAY`` in the injected half. An invalidation of the set adds one to
  ``COUNT``. A write of 1 clears ``ERROR`` and ``COUNT`` and leaves ``LAST_SET`` and
  ``LAST_WAY``. 260 errors saturate ``COUNT`` at 255. With ``PARITY_EN`` 0 the set
  works and nothing is recorded. A core reset sweeps the bad tag away.
- Clear timing: two errors, a clear, then one read of the bad set accepted 0 to 6
  cycles after the clear's write response, six times over. A read accepted 5 or
  more cycles after the response must leave ``ERROR`` 1 and ``COUNT`` 1, and the
  offsets that count must be the upper ones. The run prints the first offset that
  counts.
- Two and three bad ways: four clean lines fill set 26, and dry commands find
  the half of the tag word that holds each (two in each half). The two tags of the
  high half are broken, which are ways 1 and 3 whatever the macro, so an error
  must record ``LAST_WAY`` 1. One tag of the low half is then broken too, and the
  next error must record ``LAST_WAY`` 0.
- A fill beat for a free tag, one for a word not requested, and a repeated word
  each add one to ``PROTO_ERR``. Their data never reaches a read, and the word of
  the unrequested beat still misses.
- AXI addresses 0x001, 0x002 and 0x006 return SLVERR with read data 0 and change
  nothing. 0x008, 0x00C, 0x024, 0x100 and 0xFFC return OKAY, read 0 and ignore
  writes. A write to READ_HIT is ignored. ``wstrb`` 0 and 4'hE leave ``CTRL``
  unchanged.
- ``COUNT_EN`` 0 stops all four counters. ``ENABLE`` 0 holds ``pb_req_ready`` low
  for 100 cycles while an accepted miss completes and an invalidation is
  acknowledged.

Counter cases
~~~~~~~~~~~~~

A write is a hit when its line is held (present or pending a fill) and it waits
for nothing. The latency run expects these counts, one request at a time.

.. list-table::
   :header-rows: 1

   * - request
     - line
     - counted
   * - full-word write of a valid word
     - present
     - write hit
   * - partial write of a valid word
     - present
     - write hit
   * - full-word write of an invalid word
     - present
     - write hit
   * - full-word write
     - not present
     - write miss
   * - partial write of an invalid word
     - present
     - write miss
   * - full-word write of a word not requested
     - pending
     - write hit
   * - partial write of a word written while pending
     - pending
     - write hit
   * - partial write of an invalid word
     - pending
     - write miss
   * - full-word write of the word the primary read waits for
     - pending
     - write miss

Directed cases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - check
   * - R1, same word
     - with fills held, a read miss, a full-word write and a read of one word
     - one miss word, the write waits behind the read, values in acceptance
       order
   * - R1, other word
     - with fills held, a read miss of word 0 and a full-word write of word 1
     - the fill does not overwrite word 1, which is written back by a later
       invalidation
   * - R1, read then read
     - two reads of one missing word
     - one miss word
   * - R1, every entry
     - with fills held, a read miss of word 0 and a full-word write of word 1 of
       one line, back to back, for 16 lines in turn, then a read of every word 1
     - 16 miss words on 16 tags, so no write took an entry of its own, whichever
       entry its read had just written. Every read returns the write's data
   * - R3
     - 17 line misses with fills held
     - 16 miss words on 16 tags, a read hit is answered and an invalidation
       acknowledged while the tracker is full
   * - R4
     - a full set of clean lines, a read miss that evicts one, an invalidation
       of the word, the beat delivered before the acknowledgment and the new miss
       request held until after it
     - the read never returns the victim's word, the word is read again from home
   * - R5
     - four dirty lines in each of two sets, ``pe_wb_ready`` low, a miss that
       evicts a dirty line, an invalidation of that line and two more dirty
       victims
     - no acknowledgment and no other writeback line while the buffer is held
   * - R7
     - with fills held, ten reads and a partial write of one pending line
     - an invalidation is acknowledged while reads wait, all complete
   * - R9
     - every word of four lines, fills after 100 to 150 cycles
     - 32 miss words, one tag per line
   * - dirty word during a word miss
     - word 0 dirty, a read of word 5 misses, then a read of word 0
     - word 0 hits in 6 cycles, ``READ_HIT`` grows by one, word 0 is written back
       with its data
   * - partial then full write
     - word 3 invalid, a write of byte 0 with 8'h11, a full-word write of
       8'h22 bytes, then a read, with fills held
     - the read and the written-back word are all 8'h22 bytes
   * - back-to-back hits
     - two fully valid lines of one set, then 400 reads, full writes and partial
       writes of words 0 to 3 at one per cycle, then invalidations
     - values in acceptance order, every dirty word written back
   * - C1
     - word 1 dirty, an invalidation of it with ``pe_wb_ready`` low, then a read of
       word 1
     - no miss request is offered while the writeback waits
   * - C2
     - a read miss, a full-word write of the same word, an invalidation of the
       word before the beat
     - the read never returns the write's data
   * - C3
     - an invalidation held before its acknowledgment, then a read of the word
     - the engine model does not change the word at the acknowledgment
   * - victims of new lines
     - in every set, eight lines read one at a time, then the last four read
       again, then the first four
     - the last four all hit and the first four all miss. A tree PLRU gives four
       different ways to four misses in a row on a full set, whatever its start
   * - victims and recent lines
     - in every set, six lines, 24 times reads of three of them (X, Y, then Z)
       at random, one at a time, then X and Y again
     - X and Y hit every time. A tree PLRU never replaces either of the two lines
       used last, whatever the pairing of its ways
   * - read hits behind mask updates
     - three partial writes of clean valid words in three sets, then 24 read hits
       with no gap
     - the 24 reads are accepted on 24 consecutive cycles, because a read hit
       needs no update queue entry
   * - skid request with ``ENABLE`` 0
     - two fully valid lines, ``pb_rsp_ready`` held low, then ten read hits
       offered back to back. ``CTRL`` is written with ``ENABLE`` 0 and
       ``pb_rsp_ready`` is released
     - exactly nine reads are accepted while responses are held, which is the
       8-entry response queue and one request in the skid. All nine are answered
       within 100 cycles of the release while ``ENABLE`` is still 0, and the tenth
       is not accepted until ``CTRL`` is restored
   * - dirty victims in every frame
     - in every set, four dirty lines, then four full-word write misses to new
       lines, one at a time, each right behind four full-word write hits in
       another set. The new lines are evicted the same way, and those by read and
       partial write misses. Every written word is then read back
     - home holds the last write of every word of each replaced line, no clean
       word is written back, and every read returns the last write
   * - update queue at its space limit
     - words 0 to 3 of one line in each of sets 0 to 31 valid and clean. Partial
       writes of word 0 in sets 0 to 15 offered back to back, each followed by a
       read hit. Then invalidations of word 2 in sets 16 to 31 together with
       partial writes of word 2 in sets 0 to 15 and read hits. Then reads of
       every written and invalidated word, invalidations of the written lines and
       reads of words 0 to 3 of them
     - ``pb_req_ready`` is low on at least one cycle of the first stream. The
       written words hit and the invalidated words miss (exact counter changes),
       each dirty word is written back before its acknowledgment and no clean
       word is, and every word misses after the invalidations
   * - replay exit (progress)
     - a partial write (``pb_req_be`` 8'h3C) of an invalid word, its beat 3
       cycles after the miss request, then a read of the word accepted 4 and
       then 5 cycles after the beat. Then a read miss and a full-word write of
       one word, and a read accepted 4 cycles after the beat
     - the read is answered within 100 cycles of acceptance, with the merged
       word or the write's data
   * - fill beats under a stream of hits (progress)
     - six words of bank 0 valid, a partial write miss and a read miss on bank 0
       with fills held, then 300 read hits of the six words at one per cycle.
       The two beats are offered 30 and 150 cycles into the stream
     - the partial write is answered within ``FILL_BANK_WAIT`` (3) cycles more
       after its beat than on an idle cache, and the read within that and
       ``COMPLETION_HOST_WAIT`` (8) more, since its completion waits for an
       idle slot. ``pe_fill_ready`` is never low with a beat offered for more
       than ``FILL_READY_LOW`` (3) cycles beyond the cycle after a transfer.
       ``READ_HIT`` grows by 300
   * - dirty invalidation beside a held miss request (progress)
     - word 0 valid and word 5 dirty, ``pe_miss_ready`` low, a read of word 2
       accepted at E0, an invalidation of word 5 at E6 and one of another line
       behind it
     - within 64 cycles of the first invalidation, word 5 is written back, the
       invalidation acknowledged and the second one taken, with the miss
       request still offered

The dirty-victim case is aimed at the dirty flag that the update queue keeps for
each frame. A full-word write that is looked up while an M update is queued reads
T only, and takes a victim whose flag is clear as clean. An update enters the
queue at E3, so the first request that can find it queued is accepted four
cycles after the write hit that made it. The four write hits ahead of each
full-word write are accepted on the four cycles before it, so the first one's
update is queued at its lookup. With three, the queue is still empty, the write
reads M, and the flag decides nothing. The four lines of a set are made dirty
in four ways (a partial write hit, a partial write miss, a full-word write of an
invalid word and a full-word write that allocates), and the kind that lands in
each way changes from set to set.

- The writes of one set are sent one at a time, each after the last was answered,
  so the four lookups meet four different victims by the rule of four misses in a
  row.
- Sets 0 to 31 are evicted first, with their write hits in sets 32 to 63, and then
  the other way round, so no write hit touches the PLRU bits of a set between its
  misses.
- The first pass evicts lines made dirty by the four kinds of write. The second
  evicts the lines that the first pass allocated with full-word writes, each
  dirty from its allocation and from the write hits that followed.

The update queue case is aimed at the space check of the 6-entry update queue.
A partial write hit to a clean word and an invalidation of a valid word each
leave an M update, and every update of this case has a set of its own, so each
takes an entry. The queue drains into M only in a slot with no lookup or with a
full-word write, and the read hits keep every slot a lookup, so only the space
check makes room. In the first stream there are no misses and no engine
traffic, so a cycle with ``pb_req_ready`` low can only come from that check. The
case fails if there is none, because it would then pass without having reached
the limit.

- A write that the queue dropped would lose its dirty bit, and the
  invalidations at the end would be acknowledged without the written-back data.
- A dropped invalidation would leave its word valid, and the read that follows
  would count as a hit and could return the value from before the home change.
- The check cannot see how many entries were busy. The space check keeps room
  for the three writers in C1, C2 and flight beside the busy entries, and a
  stalled slot drains one, so at most five entries are ever busy at an edge. A
  copy of the RTL with a probe on the busy bits showed five in this case and in
  the workload run, and never six.

Fill forwarding cases
~~~~~~~~~~~~~~~~~~~~~

The directed run also holds one case for each rule of the specification's
section Final revision: fill forwarding, for each finding F1 to F5 of the design
review and for each case that the review worked through without a fault. Every
case must pass on both revisions. The base revision answers a read of a pending
line at completion or by a replay, and the final revision answers it from the
fill beat, so a check that only the final revision meets is printed as a figure
(see Fill forwarding figures) and never judged in the run. Each case starts with
its own ``rst_n``, holds the fills and lets beats go one word at a time.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - check
   * - four reads of one requested word
     - four reads of word 2 of a line not present, the beat 20 cycles later
     - one miss word, four read misses counted, every read returns the beat's
       data. Prints the first and the fourth response time after the beat
   * - a read of an unrequested word
     - a read miss of word 0, then two reads of word 3, the beat of word 3 first
     - two miss words under one tag
   * - an unrequested word behind the line's writeback
     - word 1 dirty, a word miss on word 5, an invalidation of word 1 with
       ``pe_wb_ready`` low, then a read of word 6
     - the read is not answered and no miss request is offered for 100 cycles,
       two miss words in all
   * - fifth read
     - reads of words 0 to 4, a full-word write and a read of word 4, beats in
       the order 4, 0, 2, 1, 3
     - five miss words, the write waits for the fifth read, the fifth read is
       answered after the last beat, the last read returns the write's data
   * - write between attach and beat
     - two reads of word 2, a full-word (then a partial) write and a read of
       word 2, then the beat
     - the write is not answered before the beat, the first two reads return the
       beat's data and the later reads the write's data
   * - beats in reverse and random order
     - reads of all eight words of one line, the requested words' beats in
       reverse order. Then four words of each of two lines, beats interleaved in
       random order
     - values
   * - lost word asked after its beat (F1)
     - reads of words 0 and 1, an invalidation of word 0 acknowledged, the beat of
       word 1, then the dropped beat of word 0
     - no second request of word 0 while its first beat is owed (the engine
       model fails a word asked twice under one busy tag), three miss words,
       ``PROTO_ERR`` 0. A read of word 0 after its dropped beat is not answered
       before the word's new beat
   * - write to the word of a lost slot
     - as F1, then a full-word write and a read of word 0 after its beat was
       dropped
     - the write is not answered before the word's new beat, and the older read
       never returns the write's data
   * - invalidation between two beats
     - two reads of each of words 0 and 1, the beat of word 0, an invalidation of
       both words, the beat of word 1
     - values and read order. The miss words are printed
   * - response queue full at the beats (F3)
     - two reads of each of words 0 and 1, then 4 to 8 read hits held in the
       response queue by ``pb_rsp_ready`` low, both beats, an invalidation of
       word 0
     - the beats are taken within 64 cycles, the invalidation is acknowledged
       with ``pb_rsp_ready`` low, exactly one response for each ID
   * - ``pb_rsp_ready`` low across beats
     - four reads on each of three lines, ``pb_rsp_ready`` low for 200 cycles,
       an invalidation of a present line
     - every beat taken and the invalidation acknowledged within the 200 cycles
   * - protocol-error beats
     - a slot left for the bank by a full response queue, then beats for its
       word again, for a word written locally, for a word not requested and for
       a free tag
     - ``PROTO_ERR`` 4, no bad beat reaches a read
   * - every ID attached
     - 64 reads, two words of each of 16 lines not present. Then 63 such reads and
       a read of a 17th line
     - 16 tags busy, and no miss request for the 17th line while the others are
       pending. Prints the reads accepted while the fills are held
   * - ``rst_n`` with reads attached
     - four reads of one word, ``rst_n`` 0 to 7 cycles after their beat, then a
       read offered when the reset ends
     - no response for the dropped reads, the read after the sweep is accepted
       and answered
   * - ``CTRL.ENABLE`` 0 with reads attached
     - two reads of each of two words, eight hits held in the response queue,
       ``ENABLE`` 0, both beats, ``pb_rsp_ready`` high again
     - every attached read is answered within 200 cycles while ``ENABLE`` is 0,
       and a later read is not accepted
   * - ``cfg_rst_n`` alone with reads attached
     - ``CTRL`` at 3, two reads of each of two words, ``cfg_rst_n`` for 8 cycles,
       then both beats
     - ``CTRL`` reads 7 and every attached read is answered
   * - two reads of one word (F2)
     - words 5 and 2 requested, a read R1 of word 2 accepted from 3 cycles after
       to 4 cycles before the beat, a read R2 of word 2 after the beat, an
       invalidation of word 2 with word 5 still held
     - R1 never returns a newer version than R2. The engine changes the home
       value at every acknowledgment of the sweep
   * - forwarded beats back to back (F4)
     - four reads of word 0 of one line and one of word 1 of another, the second
       beat 2 to 4 cycles after the first, with different data
     - values, one response for each ID
   * - request again beside an attach (F5)
     - as F1, with a read of word 2 accepted from 2 cycles before to 4 cycles
       after the last beat
     - four or five miss words, ``PROTO_ERR`` 0. Prints the largest number of
       further requests of word 0
   * - ten reads and two writes of one pending line (R7)
     - six reads of word 0, reads of words 1 to 3, a partial write of word 0, a
       full-word write of word 2 and a read of word 0
     - an invalidation of another line is acknowledged while they wait, and all
       complete
   * - locally written word invalidated on a pending line
     - a read miss of word 0, a full-word write of word 3, which was never
       requested, an invalidation of word 3, a read of word 3, then the fills
     - no miss request of word 3 before the invalidation, the read is not
       answered in the 30 cycles before the beat of word 0, and it is answered
       within 200 cycles of that beat with the home value set at the
       acknowledgment. ``PROTO_ERR`` 0
   * - five reads of one word on every tag
     - for each tag N from 0 to 15, N lines held pending, then five reads of
       word 2 of one more line and its beat 20 cycles after the miss request
     - the line is asked under tag N, and the five responses leave at the same
       offsets after the beat as on tag 0

The response time of an attached read on an idle cache depends on the revision
and on the read's place among the reads of its word, but not on the tag, so the
case of every tag needs no knowledge of the revision. Tag 0 gives 3, 4, 5, 6 and 10
cycles on the final revision and 7, 10, 13, 16 and 19 on the base revision. The
earlier cases all place their lines in the lowest entries, so a fault in the
slot logic of one high entry passed them (see Surviving mutants).

The beat of a word written locally while it is requested cannot be made at the
ports. A full-word write to a requested word that has not arrived waits, and so
does a write to a word that a slot holds, so no requested word has a local write
when its beat arrives. The protocol-error case sends that beat for a word written
before any request, which the cache drops as not asked for.

Fill forwarding figures
~~~~~~~~~~~~~~~~~~~~~~~

The bench measures both figures of the specification at the ports, over the
reads accepted in the measurement window of the workload. A read waited for a
fill when the last good beat of its word before its response transferred after
the read was accepted. Its wait is the number of cycles from that beat's
transfer to its response.

- ``FIGURE fill_wait_cycles`` is the mean wait of the reads that waited for a
  fill.
- ``FIGURE forwarded_read_share`` is the share of the window's accepted reads
  that waited for a fill and were answered within 6 cycles of the beat.

The directed run prints four figures from its forwarding cases. Sign-off reads
each as ``bench_`` and its name. Their values on the base revision are under
Results, and the final revision's goals follow from the specification.

.. list-table::
   :header-rows: 1

   * - figure
     - measured in
     - final revision's goal
   * - ``attach_first_read_cycles``
     - four reads of one requested word, beat transfer to the first response
     - 3
   * - ``attach_fourth_read_cycles``
     - the same, to the last of the four responses
     - 6
   * - ``attached_reads_accepted``
     - every ID attached, reads accepted while the fills are held
     - 64
   * - ``written_word_asked_again``
     - response queue full at the beats, with 8 hits held, miss words beyond the
       two of the case
     - 0
   * - ``lost_word_requests_again``
     - request again beside an attach, the largest number of further requests of
       the lost word over the sweep
     - 1

Fill wait of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit ea76a84 the workload gives ``fill_wait_cycles`` 8.11
against the goal of 5, with ``forwarded_read_share`` 0.166. We split that
wait with a probe that is compiled only when ``FILL_PROBE`` is defined. It
watches the fill grant, the forward register, the completion fire and the C2
answer inside the design, takes each read's wait exactly as the bench does, and
only prints. The sign-off runs never define it. The probe build gives the same
figures as the sign-off run, which was::

    signoff run signoff/rac_final.toml --only design,bench --out build/fillwait -j 3

The probe build is the bench build with ``-DFILL_PROBE`` added to the Verilator
command, run with ``+test=workload``. In the window, 2,960 of the 15,076
accepted reads waited for a fill beat. ``pb_rsp_ready`` never held a response,
and no waiting read was replayed or answered by its own lookup.

.. list-table::
   :header-rows: 1

   * - answer
     - reads
     - share
     - mean wait
     - median
     - 90th percentile
     - max
     - share of the summed wait
   * - forwarded from the beat
     - 2,512
     - 0.849
     - 4.00
     - 4
     - 5
     - 8
     - 0.42
   * - from the bank at completion
     - 448
     - 0.151
     - 31.15
     - 24
     - 60
     - 201
     - 0.58

.. list-table::
   :header-rows: 1

   * - wait (cycles)
     - 3 or less
     - 4
     - 5
     - 6
     - 7 to 20
     - over 20
   * - forwarded
     - 560
     - 1,475
     - 405
     - 62
     - 10
     - 0
   * - from the bank
     - 0
     - 0
     - 0
     - 0
     - 181
     - 267

The mean cycles of each step, from the beat's transfer to the read's response
transfer, are below. For a forwarded read the middle step ends at the push into
the response queue, and for a bank answer at the completion fire.

.. list-table::
   :header-rows: 1

   * - step
     - forwarded
     - from the bank
   * - beat transfer to grant
     - 1.17
     - 1.10
   * - grant to push or fire
     - 1.00
     - 25.76
   * - push or fire to response
     - 1.83
     - 4.28
   * - total
     - 4.00
     - 31.15

- A forwarded read takes 3 cycles at best. The grant waited for its bank in 368
  cases, behind a C2 lookup or a victim read, and never for the forward
  register. 1,678 of the 2,512 pushes came at the edge of a C5 response, which
  the queue places first, so the answer left one cycle later. That makes 4
  cycles the usual case.
- Every bank answer was a slot that the forward register left at the grant for
  want of a free response queue entry. In all 448 grants the queue had exactly
  one free entry before C0, and C0 reserved it at the same edge (428 lookups,
  10 tag writes and 10 idle slots). The slot then waited about 26 cycles for a
  completion host, a tag write slot or the idle slot taken after 7 cycles
  without one.
- Seeds 2 and 3 give 7.93 and 7.74, with 14.7% and 13.7% of the waiting reads
  answered from the bank and the same steps.

The figure is therefore set by the bank answers, 15% of the waiting reads and
58% of the wait. They alone add 0.151 times 31.15, or 4.7 cycles, to the mean,
so the goal of 5 cannot be met with this RTL on this workload, even if every
forwarded read took the best case of 3 cycles. The goal can be reached if C0
leaves the last free entries to a held beat with slots, that is if
``response_ok`` counts the slots of a held beat as reserved while the forward
register is free. The grant then finds room whenever ``pb_rsp_ready`` is high.
With ``pb_rsp_ready`` low the queue still fills and the slots go to the bank as
now, so the beat never waits for the port. With the 448 reads forwarded at the
4 cycles of the others, the mean would be about 4.0. This was not built or run.
It costs C0 a slot at those grants (448 in 24,417 cycles) and saves the idle
host slots of the bank answers, so we expect the rate of 0.819 to stay above
0.8, but only the bench can show it. It also puts a count of the beat's slots
into the arbiter's queue space term, which must be checked for timing.

Parity injection
----------------

The bench cannot tell T0, T1 and M apart, so the injection works on content. It
loads a line whose tag is 28'hA5C3E17, writes the set and the tag into
``rac_fault_pkg`` and bumps ``flip_request``. At its next clock edge every 64x64
macro model looks for that tag at bits [27:0] and [31:4] of each half of the
stored word and flips the lowest tag bit where it finds it. The bench requires
exactly one find. A dry command (``flip_dry``) only reports the half of the word
that holds the tag, so the bench can choose which ways to break. A flipped tag bit
breaks the parity whatever the bit layout of the state and parity fields is. The
lines used for injection are clean, so a victim with the changed tag is never
written back.

Running
-------

The sign-off command builds and runs every entry, and measures coverage and
mutants on the same runs::

    signoff run signoff/rac.toml --only design,bench --out build/tb2/bench -j 4
    signoff run signoff/rac.toml --only coverage --out build/tb2/coverage -j 4
    signoff run signoff/rac.toml --only mutants --out build/tb2/mutants -j 4 -v

A single run can be repeated with the command in the ``.cmd`` file beside its log.
``+trace`` prints every transfer, ``+max_failures=N`` raises the limit of 20
failures after which a run stops, and ``+cycles=N`` moves the watchdog from
400,000 cycles. The 12 runs take about 7 s of simulation together on the
base revision, against the 40 s allowed, and about 10.5 s on the final
revision. The directed run is the longest, at about 56,000 cycles on the final
revision and 60,000 on the base revision, of which the forwarding cases take
about 15,000 and the dirty-victim case about 23,000.

Results
-------

We measured five RTL revisions: the RTL of commit 333342d, the restructured RTL
of commit cc50682, the RTL of commit ad27887 with its 6-entry update queue and
dirty flags, the frozen RTL, which registers the update queue write and the
tracker's completion and tag write picks (the specification, first section), and
the frozen RTL with the request skid that drives ``pb_req_ready`` from registers.
The first two were measured before the dirty-victim case was added.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 333342d
     - RTL of cc50682
     - RTL of ad27887
     - frozen RTL
     - request skid
   * - bench
     - 11 of 12 runs pass. The latency run fails on the write hit rule (see
       Known misses)
     - 12 of 12 runs pass, 4.4 s of simulation
     - 12 of 12 runs pass, 6 to 7 s of simulation, 0.812 accepted per cycle
     - 12 of 12 runs pass, 0.808 accepted per cycle, 1 hit per cycle, hit
       latency 6
     - 12 of 12 runs pass, 0.810 accepted per cycle, 1 hit per cycle, hit
       latency 6
   * - coverage, lines
     - 99.8% (924 of 926)
     - 100% (795 of 795)
     - 100% (839 of 839)
     - 100% (879 of 879)
     - 100% (895 of 895)
   * - coverage, branches
     - 99.4% (357 of 359)
     - 99.7% (336 of 337)
     - 99.7% (351 of 352)
     - 99.7% (368 of 369)
     - 99.7% (380 of 381)
   * - mutants, all modules
     - 29 of 30 caught
     - 28 of 30 caught
     - 27 of 30 caught
     - 28 of 30 caught
     - 28 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught
     - 20 of 20 caught
     - 20 of 20 caught
     - 20 of 20 caught
     - 20 of 20 caught

The figures of the frozen RTL come from::

    signoff run signoff/rac.toml --only design,bench --out build/tbfix/bench -j 4
    signoff run signoff/rac.toml --only coverage,mutants --out build/tbfix/mut -j 4

The figures with the request skid are those of the bench with the skid case,
from one run of the design and bench checks and one of the bench, coverage and
mutant checks (``--only bench,coverage,mutants -j 4``). Before the skid case was
added, one run of all three gave the same figures except for the control draw,
in which ``clear_set == s`` stuck at 1 survived (19 of 20). Sign-off proved that
mutant equivalent in the later run. The draw holds no mutant of the skid's full
flag or request mux, so we also ran hand-made mutants of them (see Surviving
mutants).

Before the skid case, no run held a request in the skid while ``CTRL.ENABLE``
fell. The ``ENABLE`` case of the errors run writes ``ENABLE`` 0 only after its
request has entered the pipeline. We ran the 12 runs on a copy of the RTL in
which ``ctrl_enable`` is put back into ``bridge_ok``, the slot condition through
which the skid issues. The directed run fails in the skid case and nowhere else,
and the other 11 runs pass::

    BENCH FAIL cycle 21226: read 9 of 10 accepted at cycle 21073 not answered 100 cycles after pb_rsp_ready returned with CTRL.ENABLE 0

On the RTL as it is, the nine reads are accepted on nine consecutive cycles,
the ninth is answered one cycle after the eighth once ``pb_rsp_ready`` returns,
and the tenth is accepted only after ``CTRL`` is restored. The other two checks
of the case were seen to fail on the directed run with two more copies of the
RTL. With ``pb_req_ready`` blind to ``ENABLE``, the tenth read is accepted
(``request accepted with CTRL.ENABLE 0 after the skid drained``). With a
7-entry response queue, eight reads are accepted and the case reports that it
did not reach the skid (``8 read hits accepted with pb_rsp_ready held low,
expected 9``).

On ad27887 we also ran the directed run 256 times on a copy of the RTL in which
the dirty flag of one frame was held at 0, once for each frame. Every one of the
256 runs failed in the first pass of the dirty-victim case, and again in the
second pass and in the reads that follow. The same runs pass with no flag held.

On the frozen RTL the update queue write enters the queue at E3, one edge later
than on ad27887. With three write hits ahead of each full-word write miss, the
dirty-victim case no longer reached the dirty flags there, and the mutant
``dirty_ways[183]`` stuck at 0 survived (27 of 30 caught). The case now sends
four write hits ahead of each such write.

We repeated the sweep of all 256 frames on the frozen RTL, with a copy of the RTL
in which a plusarg (``+held_frame``) holds the dirty flag of one frame at 0. The
directed run was built once with the case as it is now and once with three write
hits.

.. list-table::
   :header-rows: 1

   * - directed run
     - no flag held
     - one flag held, 256 runs
   * - three write hits per full-word write
     - passes
     - all 256 pass
   * - four write hits per full-word write
     - passes
     - all 256 fail in the first pass of the dirty-victim case

With frame 183 held, the first failing line is::

    BENCH FAIL cycle 27387: full-word write victims of four kinds: set 45 line 0240380ed word 0 holds 1312b47ec465fe79 at home, last written 1312b47e6a705527

On 333342d, coverage and mutants need every run to pass with no mutant, so we
measured them with the two counter expectations of the latency run set to the
counts that this RTL gives. Nothing else was changed for that measurement.

The branches not reached are the ``test_mode`` arm of the reset synchronizer
(scan is not driven) and, on 333342d only, a full-word write to a pending line
whose word is requested and not arrived while no older request of that word
waits. No run builds that state, and we have not shown that it can be reached.

Fill forwarding on the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarding cases and figures were run on the base revision, the only RTL
that exists so far, with::

    signoff run signoff/rac.toml --only design,bench,coverage --out build/ftb_base -j 3

All 12 runs pass, and coverage is unchanged at 100% of lines (895 of 895) and
99.7% of branches (380 of 381). The figures show the base revision's stalls.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - final revision's goal
   * - ``accepted_per_cycle``
     - 0.810
     - at least 0.8
   * - ``forwarded_read_share``
     - 0.000
     - at least 0.15
   * - ``fill_wait_cycles``
     - 28.16
     - at most 5
   * - ``attach_first_read_cycles``
     - 7
     - 3
   * - ``attach_fourth_read_cycles``
     - 16
     - 6
   * - ``attached_reads_accepted``
     - 21
     - 64
   * - ``written_word_asked_again``
     - 1
     - 0
   * - ``lost_word_requests_again``
     - 2
     - 1

In the workload window 2,965 of 14,894 reads waited for a fill, none within 6
cycles of the beat. The mean wait of 28 cycles is far above the 7 of an idle
cache, because most of these reads replay after the whole line has arrived. The
first attached read is the primary read, answered 7 cycles after its beat as the
specification gives. With fills held, the base revision accepts 21 reads of 16
pending lines (16 primary reads, 4 in the replay queue and one in the request
skid). In the F2 sweep the second read was accepted from 3 cycles after to 4
cycles before the beat, and the engine changed the home value at all 8
acknowledgments, so the order check had two values to tell apart each time.

The order check of the reference model was seen to fail on a made-up input
outside the bench, where two reads of one word were answered across a home
change with the older read holding the new value::

    reads of 1234567890 out of acceptance order: ID 2 accepted at cycle 11 returned version 0, ID 1 accepted at cycle 10 returned version 1

Locally written word invalidated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's pipeline model found a read that attaches to a word whose
local-write bit outlived an invalidation. The word's beat is then dropped and the
read is never answered (Protocol models, section Rules found). The case of that
name drives the same sequence at the ports. It passes on both revisions, with
the other 11 runs, in::

    signoff run signoff/rac_final.toml --only design,bench -j 3
    signoff run signoff/rac.toml --only design,bench -j 3

Both revisions clear the local-write bit of a word when it is invalidated and
when it is requested. The read therefore adds word 3 to the entry,
which sends one more miss request under the line's tag, and the read is answered
from that beat. The model keeps the bit and makes the read wait for the entry to
complete and miss again. The ports allow either, so the case checks only the
value and the bound.

.. list-table::
   :header-rows: 1

   * - revision
     - miss request of word 3 after the read is accepted
     - beat of word 0 to response
     - beat of word 3 to response
   * - base
     - 4 cycles, same tag
     - 28 cycles
     - 10 cycles
   * - final
     - 4 cycles, same tag
     - 18 cycles
     - 3 cycles

We ran the directed run on a copy of the final RTL in which the tracker keeps
the local-write bit until the entry is freed. The tracker's assertion that no
slot holds a locally written word stops the run in this case. With
``+verilator+error+limit+100000`` the run goes on, the beat of word 3 is dropped
and the word is asked for again after every beat, and the case fails::

    BENCH FAIL cycle 30801: read of a locally written, invalidated word not answered 200 cycles after the line's beat

Fill grant from registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The fill beat's grant no longer waits for the victim read. The victim read
leaves out the granted beat's bank and waits only for a dirty word there
(specification, Victim and writeback). Both revisions were run with::

    signoff run signoff/rac.toml --only lock,design,bench,coverage,mutants --out build/signoff/base -j 2
    signoff run signoff/rac_final.toml --only lock,design,bench,coverage,mutants --out build/signoff/final -j 2

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - bench
     - 12 of 12 runs pass, 0.803 accepted per cycle
     - 12 of 12 runs pass, 0.819 accepted per cycle, fill wait 8.06 cycles,
       0.166 of reads forwarded
   * - coverage, lines
     - 100% (932 of 932)
     - 100% (1,005 of 1,005)
   * - coverage, branches
     - 99.7% (390 of 391)
     - 99.5% (413 of 415)
   * - mutants, all modules
     - 27 of 30, survivors ``replay_wait``, ``rac_plru`` and ``rac_init``
     - 28 of 30, survivors ``rac_plru`` and ``rac_init``
   * - mutants, control logic
     - 18 of 20, survivors ``taken`` in ``rac_updq`` and ``clear_set == s`` in ``rac_plru``
     - 17 of 20, survivors ``taken``, ``clear_set == s`` and ``forward_load``

The survivors are those listed under Surviving mutants. No mutant of either
draw falls in the new terms, so we ran six hand-made mutants of them on the base
revision, on a copy of the RTL whose two checks in ``rac_pipe`` were taken out,
as the mutant runs take out every assertion.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - a miss never yields
     - caught by the workload run: ``BENCH FAIL cycle 7067: writeback of line
       0080014bc word 3: data ae20926f571217db is no local write newer than
       home acf16a2d8d3715aa``
   * - the beat's word taken as its bank, without the set
     - caught by the workload run, on a writeback word
   * - an invalidation of a pending line never retries for a beat
     - caught only by the random run with one set and 7 tags, on a writeback
       word
   * - an invalidation of a present line never retries for a beat
     - caught by the workload run, on a writeback word
   * - the victim read also takes the beat's bank
     - caught by the workload run: a read returns 0
   * - a yielded miss is not woken at once
     - survives. It waits for the next completion, writeback or finished
       replay, which comes within a few cycles, and the workload gives 0.804
       accepted per cycle against 0.803. The interface sets no bound on the
       response time of a miss

``make xcheck xcheck-fault`` passes on the synthesized netlists of both
revisions: 12 control outputs known after reset, and 2,200 unknown outputs when
the resets never act.

Fill entry held one-hot
~~~~~~~~~~~~~~~~~~~~~~~

The fill register now holds the beat's entry as one bit per entry, and the
tracker selects the entry's fields by AND-OR on it (specification, Fill path).
Nothing at the ports may change, so we checked the trackers against their
copies at ``b595284`` with Yosys (``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct -seq 2``). A decoded view of the old tag is matched by name with
the new register, and the clock gates of both copies are written as enables for
the check.

.. list-table::
   :header-rows: 1

   * - tracker
     - equivalence cells
     - result
   * - base revision
     - 5,421
     - all proved
   * - final revision
     - 7,509
     - 7,473 proved. The 36 others are ``fill_slot_ids`` and the slot words of
       a beat whose tag is beyond the last entry, which the old mux took from
       entry ``tag[3:0]`` and the new selection leaves at zero. The forward
       register loads the IDs only with a slot of the beat's word, and the IDs
       are proved equal under that condition and for every tag in range
   * - base revision, the tag's low four bits decoded alone
     - 5,421
     - 16 not proved, the bits of the register

The bench had never sent a beat with a tag beyond the last entry. That arm of
the final revision's slot selection was the one branch it missed besides
``test_mode``, and it is gone with the AND-OR selection. The errors run now has
two more cases, each expecting the beat to be dropped and counted:

- a read miss's beat is held, and a beat for the same word comes under the
  pending tag plus 16,
- a beat for the first free entry comes while reads of one word pass C2. That
  entry loads the masks of the request in C2 at every edge, so its requested
  word has not arrived.

Both cases were later rewritten (see Fill cases from the interface), because
each hit its mutant only through the tracker's inner form.

Both revisions were then run with ``make ci-function ci-final CI_JOBS=4``.

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - bench
     - 12 of 12 runs pass, 0.803 accepted per cycle
     - 12 of 12 runs pass, 0.819 accepted per cycle, fill wait 8.06 cycles,
       0.166 of reads forwarded
   * - coverage, lines
     - 100% (937 of 937)
     - 100% (1,016 of 1,016)
   * - coverage, branches
     - 99.7% (391 of 392)
     - 99.8% (413 of 414)
   * - mutants, all modules
     - 27 of 30, survivors ``replay_wait``, ``rac_plru`` and ``rac_init``
     - 28 of 30, survivors ``rac_plru`` and ``rac_init``
   * - mutants, control logic
     - 18 of 20, survivors ``taken`` and ``clear_set == s``
     - 17 of 20, survivors ``taken``, ``clear_set == s`` and ``forward_load``

Both end in SIGNOFF PARTIAL, because ``--only`` leaves the other checks out.
Every survivor is listed under Surviving mutants with its argument.

No mutant of either draw falls in the new lines, so we ran two hand-made
mutants on copies of the RTL. Each copy was built and run with the sign-off's
own bench command.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - the register decodes only the tag's low four bits, so a tag beyond the
       last entry selects entry ``tag[3:0]``
     - passed the errors and workload runs of the base revision before the
       first new case. With it the errors run fails on both revisions: ``BENCH FAIL
       cycle 1840: ID 39 read 0700004660 accepted at cycle 1825: data
       dead000000000004, expected d273e8c928c022e4`` (base)
   * - the beat check leaves out the entry's busy bit
     - passed the errors and workload runs of both revisions, because the one
       beat for a free tag went to an entry that held no requested word. With
       the second new case the errors run fails on both revisions: ``BENCH
       FAIL cycle 1992: register 020 reads 00000003, expected 00000004 (mask
       ffffffff)`` (base)

The tracker asserts that a held beat selects at most one entry. A short
simulation of the base tracker alone stops on it with a copy whose decode sets
two bits for one tag, and passes with the RTL. ``make xcheck xcheck-fault``
passes on the synthesized netlists of both revisions with the figures above.
We did not run the pipeline models, gate-level simulation or any flow stage
after synthesis on this change.

Fill cases from the interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two cases above were written with the tracker change and aimed at its
mutants. The first could catch only a decode onto the one pending entry, and the
second only a beat check on entry 0, which takes the masks of the request in C2
because it is the first free entry. Neither is given at the ports, so a change
of either would have left a second copy of the older free-tag case. We replaced
them with cases that hold for any decode and any choice of free entry:

- 16 read misses on lines of sets 32 to 47 are held, each with a second read of
  word 4, so every entry is pending. A beat for word 4 comes under each tag from
  16 to 31. Each must be dropped and counted, no read may be answered before its
  own beat, and every read returns the home value. A second read that waits at
  the port until its line arrives is counted as a hit, so the counters must show
  32 reads with at least 16 misses.
- for each tag from 0 to 15 and each offset from 0 to 5 cycles, six hits of one
  word are queued and a beat for that tag and word follows after the offset.
  Each beat must be dropped and counted, and every hit answers at 6 cycles with
  its data. The 576 hits must all count as read hits.

The hand-made mutants were run again on copies of the tree with the scratch
build of the sign-off's bench command.

.. list-table::
   :header-rows: 1

   * - mutant
     - errors run, base revision
     - errors run, final revision
   * - the tag's low four bits decoded alone
     - ``data dead000000000410, expected 8fb4c241a82e01f4`` (tag 16)
     - ``data dead000000000410, expected 8fb4c241a82e01f4``
   * - the beat check without the busy bit
     - ``data dead000000000500, expected 2eff7a09c1f91fb0`` (tag 0)
     - ``data dead000000000500, expected 2eff7a09c1f91fb0``

With the busy-bit mutant and failures left unbounded, the base run takes the
beat for tag 0 at every offset from 0 to 5 and no other tag. Both mutants pass
the workload run. ``make ci-function ci-final CI_JOBS=4`` then gave:

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - bench
     - 12 of 12 runs pass, 0.803 accepted per cycle
     - 12 of 12 runs pass, 0.819 accepted per cycle, fill wait 8.06 cycles
   * - coverage, lines and branches
     - 937 of 937, 391 of 392
     - 1,016 of 1,016, 413 of 414
   * - mutants, all modules and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20

Both end in SIGNOFF PARTIAL with the same survivors as before, except that
``replay_wait`` of the base revision is now proved equivalent in its draw.

Workload with PLRU victims
~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run used to keep resident lines in sets 0 to 47 and send every new
line to sets 48 to 61, so a line that took write hits was never a victim and
almost every victim was a clean line of one word. The specification now fixes
new lines in random sets over PLRU victims, write hits on every resident line
and whole-line invalidations, and the run follows it. The counters see a hit
rate of 0.789 to 0.801 over the seeds below. The bridge offered a request in
every cycle of every window. The 24-entry build is the base RTL with the
parameter's default changed in a scratch copy, and the engine model's tag limit
raised to match. The columns marked mended are the RTL of commit ``1d6ea76``,
with the replay queue's word compare, the fill wait bound and the invalidation
retry mended; the others are the RTL before those mends.

.. list-table::
   :header-rows: 1

   * - seed
     - base revision
     - base, mended
     - base, ``TRACKER_ENTRIES`` 24
     - final revision
     - final, mended
   * - 1
     - 0.758
     - 0.758
     - 0.766
     - 0.774
     - 0.773
   * - 2
     - 0.744
     - 0.757
     - 0.766
     - 0.767
     - 0.774
   * - 3
     - 0.754
     - 0.755
     - 0.767
     - 0.765
     - 0.778
   * - 4
     - 0.757
     - 0.751
     - 0.765
     - 0.772
     - 0.778
   * - 5
     - 0.752
     - 0.752
     - 0.771
     - 0.771
     - 0.775
   * - 6
     - 0.756
     - 0.750
     - 0.762
     - 0.774
     - 0.777
   * - 7
     - 0.750
     - 0.761
     - 0.768
     - 0.771
     - 0.778
   * - 8
     - 0.757
     - 0.763
     - 0.763
     - 0.776
     - 0.768

Every cycle of the window either accepts a request or has ``pb_req_ready`` low,
which follows the skid. A scratch probe read the arbiter's terms inside the
design in the cycle before each low cycle, when a request waited for a slot,
and took the first term that held it in the arbiter's order. The probe is not
part of the bench, which reads only the ports. Seed 1:

.. list-table::
   :header-rows: 1

   * - cause
     - base revision
     - base, 24 entries
     - final revision
   * - slot to the tag write of an allocation
     - 2,068
     - 2,015
     - 2,046
   * - slot to a replay
     - 1,660
     - 1,358
     - 1,473
   * - slot to a completion host
     - 1,204
     - 1,168
     - 392
   * - slot to an invalidation lookup
     - 627
     - 637
     - 621
   * - replay queue full
     - 610
     - 688
     - 241
   * - update queue full
     - 229
     - 260
     - 1,077
   * - response queue full
     - 0
     - 0
     - 0
   * - cycles with ``pb_req_ready`` low
     - 6,398 of 26,398
     - 6,126 of 26,126
     - 5,850 of 25,850

The tracker was full in 2,109 cycles of the base run (369 with 24 entries) and
in 666 of its blocked cycles. Replays came mostly from line misses whose victim
was dirty: 264 full-word writes with a dirty or unknown victim and 240 misses
held by a busy writeback, against 261 held by a full tracker (52 with 24
entries). On the base revision, tag writes, replays, completion hosts and
invalidation lookups take 0.28 slots per accepted request, which alone holds the
rate near 0.78 before any queue fills. The final revision needs 0.23 slots and
loses most of the rest to a full update queue.

Sign-off's bench group on this bench gave 12 of 12 runs passing on both
revisions, with ``bench_accepted_per_cycle`` 0.758 (base) and 0.774 (final), and
on the final revision ``bench_forwarded_read_share`` 0.206 and
``bench_fill_wait_cycles`` 7.40. Both end in SIGNOFF PARTIAL. The goal of 0.8 is
missed on both revisions and stands in the pending list. No RTL change was
tried, and coverage, mutants and gate-level runs were not repeated.

M port on the workload
~~~~~~~~~~~~~~~~~~~~~~

A second scratch probe counted the operations of M, the single-port mask macro,
over the whole traffic period of seed 1 (lookup reads, replays and invalidations
included, and drains of the update queue). M is busy in nearly every cycle of
both revisions, so it bounds the rate. A lookup slot given to a tag write or a
completion host leaves M free for a drain, which is why those slots cost the
bridge without freeing M.

.. list-table::
   :header-rows: 1

   * - seed 1, whole traffic period
     - base revision
     - final revision
   * - cycles
     - 34,234
     - 33,774
   * - M reads
     - 23,264
     - 22,866
   * - M drains of the update queue
     - 10,656
     - 10,834
   * - updates written into the queue
     - 11,026
     - 11,351
   * - M operations per accepted request
     - 1.30
     - 1.30

At 0.8 accepted per cycle M can do at most 1.25 operations a request, so the
rate stays near 0.77 until M does fewer. The replays that the probe counted are
M reads too. Full-word write misses whose victim is dirty or unknown replay
twice (355 first waits and 374 second ones in the final revision), and misses
held by a busy writeback are woken by every completion and replay end, so 304 of
their 626 waits are repeats.

Three queue sizes were tried in scratch copies of the RTL, with the workload on
seeds 1 to 8. None is in the RTL.

.. list-table::
   :header-rows: 1

   * - trial
     - base revision
     - final revision
     - logic cells at synthesis
   * - as delivered (6-entry update queue, 4-entry replay queue)
     - 0.750 to 0.763
     - 0.768 to 0.778
     - 36,405 and 40,692
   * - update queue of 12 entries
     - 0.761 to 0.773
     - 0.794 to 0.807
     - 40,387 and 45,694
   * - update queue of 16 entries
     - 0.756 to 0.772
     - 0.808 to 0.814
     - final revision 47,035
   * - replay queue of 8 entries
     - 0.714 to 0.746
     - 0.804 on seed 1, with a 12-entry update queue
     - not synthesized
   * - a full-word write miss beside its victim read, and waits for the
       writeback woken only by its end
     - not built
     - 0.777 to 0.787
     - not synthesized

The deeper update queue merges more updates of one set before they drain, and
only the final revision, whose queue was full in 1,460 cycles, gains from it. The
gain costs about 830 logic cells an entry and takes the final revision over the
sign-off bar of 45,000 cells. A deeper replay queue admits more requests that
then wait and replay, so the base revision lost rate. With 16 update entries the
update-queue case of the directed run needs 32 sets to reach the queue's limit.

The last trial writes the bank of a full-word write that misses beside the
read of its dirty victim, which skips that bank unless the victim's word there
is dirty, and binds a wait for a busy writeback to the writeback's end. On seed
1 it cut the final revision's replays from 1,937 to 1,618 and the second waits
of such writes from 374 to 58, but the M reads it saved went to drains, and the
rate rose by about 0.007. A random sweep of 520 runs (seeds 4 to 133, four
shapes) passed on the final revision as delivered and failed 2 runs on this trial, each at a
writeback of a word that a full-word write and a later one-byte write left with
the same value. The reference model matches a writeback to the newest version
of the word with that value, so the failures may be the model's and not the
trial's. This was not settled, and is listed as a weakness of the model.

Surviving mutants
-----------------

The draw follows the text of the RTL, so each revision draws its own mutants.
The table gives every mutant that survived this bench or an earlier form of it
on any of the three revisions, and what happens to it now.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports
     - outcome
   * - ``rac_plru``: ``touched[0]`` stuck at 0 (333342d)
     - the pair bit always points at ways 0 and 1, so ways 2 and 3 of a full set
       are never replaced
     - caught by victims of new lines
   * - ``rac_plru``: the write of bit 1 of set 20 lost (an earlier draw)
     - the left pair always gives way 0 in set 20
     - caught by both victim cases, which run on every set
   * - ``rac_pipe``: ``s1_kind == OP_LOOKUP`` stuck at 0 in ``writers_c1``
       (333342d)
     - a read in C1 counts as an update queue writer, so ``pb_req_ready`` falls
       for a cycle in a stream of read hits while two queue entries are busy
     - caught by read hits behind mask updates
   * - ``rac_tracker``: ``alloc_last[11]`` stuck at 0 (cc50682)
     - a request right behind the allocation of entry 11 misses that entry
     - caught by R1 on every entry
   * - ``rac_updq``: ``dirty_ways[183]`` stuck at 0 (ad27887, frozen RTL)
     - the frame of set 45, way 3 always reads as clean, so a full-word write
       that misses while an M update is queued takes its line as a clean victim,
       and the dirty words of that line are never written back
     - caught by dirty victims in every frame. On the frozen RTL it survived
       that case with three write hits ahead of each full-word write, and is
       caught with four
   * - ``rac_pipe``: ``replay_wait`` stuck at 1 at the replay queue (ad27887,
       frozen RTL)
     - none. A replay in C2 either finishes or waits again, and an entry that
       finishes leaves the queue ahead of the wait. Only the tag and the bound bit
       of the freed entry change, and both are written again when the entry is
       reused
     - survives on ad27887, proved equivalent by sign-off on the frozen RTL
   * - ``rac_init``: bit 4 of the sweep set inverted (every revision)
     - none. The counter reads its own bit 4 inverted, so the sweep visits the
       sets in the order 16, 1, 18, 3 and so on, each once, and still ends on set
       63 at the same edge. T0, T1, M and the PLRU array take constant values at
       the sweep set, so the order does not matter, and no port accepts a transfer
       before the sweep ends
     - survives, proved equivalent by ``make equiv-mutants``
   * - ``rac_plru``: the sweep clear of one set lost (cc50682, ad27887, frozen RTL,
       request skid)
     - none. The victim choice reads the PLRU bits only when every open way is
       present, and then only the bits above an open way. A way becomes present
       only by an allocation, which touches it in C2 after the sweep, and a touch
       writes the pair select and the bit of its own pair. Each bit that the
       choice reads has therefore been written since the sweep, whatever the lost
       set held
     - survives, proved equivalent by ``make equiv-mutants`` under the premise
       that a present way was touched after the sweep
   * - ``rac_plru``: ``clear_set == s`` stuck at 1 (request skid, control draw,
       sign-off, base and final revision)
     - none. A set is cleared in every cycle of the sweep instead of once. No
       touch is held during the sweep, so every set leaves it at zero either way
     - survives, proved equivalent by ``make equiv-mutants`` under the premise
       that no touch is decided while the sweep is active
   * - ``rac_pipe``: ``complete_bank == fill_bank`` stuck at 1 in ``fill_clash``
       (333342d)
     - a completion that answers a primary read waits while any fill beat waits,
       not only one for its own bank. Only the response time of a read miss
       changes, and the interface sets no bound on it
     - survives
   * - ``rac_pipe``: ``CTRL.ENABLE`` added to the slot condition of the request
       skid (hand-made)
     - a request held in the skid when ``ENABLE`` falls waits until ``ENABLE``
       returns to 1, so an accepted request does not complete while ``ENABLE``
       is 0
     - caught by the skid case of the directed run, see Results
   * - ``rac_pipe``: the ID, the write data or the set index of a skid request
       taken from the port (hand-made, three mutants)
     - a held request issues with a field of the next request offered
     - each caught by the directed, backpressure, workload and random runs
   * - ``rac_pipe``: the full-word write test of the M drain taken from the port
       (hand-made)
     - a held partial write is taken as a full-word write and skips its M read
     - caught by the backpressure, workload and all three random runs
   * - ``rac_updq``: one bit of ``~mask[i]`` inverted in the view of the C1 set
       (an earlier draw)
     - none. The queue merges by set, so a view takes one entry and the inverted
       bit meets a zero
     - not drawn now. We ran the 12 runs once on a copy of the RTL with an
       assertion that no two busy entries hold one set. It never fired, and at
       most 3 entries were busy
   * - ``rac_updq``: ``~&busy`` forced to 1 in ``taken`` (control draw, frozen
       RTL with the request skid, reported as stuck at 0)
     - none. The term matters only when a write that allocates meets six busy
       entries, and the space check never lets a sixth entry fill while a write
       is in flight (see the update queue case)
     - survives. The update queue case reaches the space limit but cannot reach
       six busy entries. A copy with ``taken`` held at 0, so that the free count
       never falls, is caught by the dirty-victim case and, on its own, by the
       update queue case
   * - ``rac_pipe``: the write in flight left out of ``writers_c1``, and
       ``light_ok`` read one threshold lower (hand-made, two mutants)
     - the space check leaves less room for writers. With the first, six entries
       were busy in the workload run and in the update queue case, and no write
       was dropped, because the slot that stalls on the full queue drains an
       entry before the next write is decided
     - both survive all 12 runs
   * - ``rac_tracker`` (final revision): ``~&slot_valid[i]`` stuck in the free
       slot view of entry 7 (all draw)
     - entry 7 never shows a free slot, so a read of its pending line waits for
       the entry to complete instead of attaching, as on the base revision.
       Values stay right, and the second to fifth reads of a word leave 10, 13,
       16 and 19 cycles after the beat instead of 4, 5, 6 and 10
     - caught by five reads of one word on every tag, on tag 7
   * - ``rac_pipe`` (final revision): ``|fill_slots`` stuck at 1 in
       ``forward_load`` (control draw)
     - none, see below
     - survives. The argument under Forward register load is checked only in
       part, because its proof did not finish

On the final revision we ran::

    signoff run signoff/rac_final.toml --only design,bench,coverage,mutants --out build/mut2_final -j 4
    signoff run signoff/rac.toml --only design,bench --out build/mut2_base -j 4

All 12 runs pass on both revisions. Coverage of the final revision passes, with
one branch not reached besides the ``test_mode`` arm (the out-of-range tag arm
of ``fill_slot_valid``).

.. list-table::
   :header-rows: 1

   * - draw
     - before the case on every tag
     - with it
   * - all modules
     - 27 of 30, survivors ``rac_plru``, ``rac_init`` and the entry 7 slot
     - 27 of 30, survivors ``rac_plru``, ``rac_init`` and ``replay_wait``
   * - control logic
     - 19 of 20, survivor ``forward_load``
     - 19 of 20, survivor ``forward_load``

The slot mutant is now caught by the directed run, with::

    BENCH FAIL cycle 31660: five reads of one word on tag 7 answered 3 10 13 16 19 cycles after the beat, unlike tag 0

The all-modules figure does not rise, because ``replay_wait`` stuck at 1, which
sign-off proved equivalent in the run before, was left undecided within the
time limit of its proof this time. Its argument is the row above. A copy of the
RTL in which every entry always shows a free slot loses the fifth read of a word
and hangs the directed run in the fifth read case, so that polarity was already
caught.

The three survivors of the init sweep, one in ``rac_init`` and two in
``rac_plru``, are checked by ``make equiv-mutants``, which writes the mutated
copy of each unit at run time and proves it against the original with sby. Each
proof must finish within 120 s, and a time-out fails the target. For each proof
a mutant of the same unit that does change the ports must fail the same check,
which shows that the check can fail.

- The sweep check runs the original and the changed ``rac_init`` from the same
  resets, at any time. It proves that both are active in exactly the same cycles
  and that the changed sweep writes every set exactly once before it ends.
- The PLRU check runs the original and the changed ``rac_plru`` behind the real
  sweep, each feeding its own ``rac_victim``, with the touches, reads and resets
  of the pipe left free. The lost set is free too, so one proof covers all 64.
  It proves that both give the same victim for every C2 set read after the
  sweep. Its premise, that every present way of the C2 set was touched since the
  sweep last cleared that set, is assumed from the pipe and not proved.
- The second PLRU check uses the same harness with ``CLEAR_EVERY_SET`` set,
  against the copy that clears every set in every sweep cycle. It proves the same victim for every C2 set read after the sweep.
  Its premise is that no touch is decided while the sweep is active, because the
  pipe issues no lookup before ``init_done``. This is assumed and not proved.
  Resets stay free, so a second sweep can start while the arrays hold touched
  bits.

.. list-table::
   :header-rows: 1

   * - mutated copy
     - engine
     - expected
     - result
     - time
   * - ``rac_init``, bit 4 of the sweep set inverted
     - abc pdr
     - proof
     - proved
     - 54 s
   * - ``rac_init``, bit 0 of the sweep set inverted
     - abc pdr
     - counterexample
     - fails at step 33, where the original is still active and the changed
       sweep, having visited only the odd sets, has ended
     - 34 s
   * - ``rac_plru``, the sweep clear of one set lost
     - smtbmc yices, k-induction to depth 6
     - proof
     - proved
     - 32 s
   * - ``rac_plru``, the touch write of the left pair bit lost in one set
     - smtbmc yices, k-induction to depth 6
     - counterexample
     - fails at step 3 on the invariant that the two arrays differ only in bits
       not written since the sweep
     - 33 s
   * - ``rac_plru``, every set cleared in every sweep cycle
     - smtbmc yices, k-induction to depth 6
     - proof
     - proved
     - 27 s
   * - ``rac_plru``, every set cleared in every sweep cycle and the touch write
       of the left pair bit lost in one set
     - smtbmc yices, BMC to depth 72
     - counterexample
     - fails at step 67, after a touch that follows the sweep, on the
       invariant that both arrays hold the same bits outside the sweep
     - 90 s

The six checks run three at a time and take 93 s in all, so each time above
includes the wait for a shared processor. The PLRU check closes by induction
only because it also asserts that the copies differ only in the lost set, and
there only in bits that no touch has written since the sweep. With those
invariants taken out, abc pdr did not finish the lost clear within 120 s, and
found the lost touch write as a different victim at step 66, the first C2 slot
read after the sweep.

The second PLRU check asserts instead that the copy is all zero after the first
edge of a sweep, that the original is zero below the sweep set, and that both
hold the same bits outside the sweep. Under its premise no touch is held during
the sweep, so its fault copy cannot differ from the original before a touch
after the sweep. That copy therefore runs as a BMC deep enough to pass the 64
sweep cycles, and at 90 s it is the closest of the six to the time limit.

Forward register load
~~~~~~~~~~~~~~~~~~~~~

With ``|fill_slots`` stuck at 1, ``forward_load`` is ``fill_held & forward_free``,
so the forward register also loads at an edge where a beat with no slot for its
word is held and the register is free. Nothing at the ports changes:

- ``forward_load`` opens only the clock gate of the data and ID registers. The
  mask of answers still to push (``waiting``), and with it ``push``, ``held`` and
  ``free``, follows ``grant`` and ``take`` alone, which the mutant leaves as
  they are.
- At an added load no slot wants the beat, so ``take`` is 0, and the register is
  free, so nothing waits after that edge. The answer that may be pushed at that
  edge still leaves with the data and ID from before it.
- A grant that takes slots needs the fill request, which with slots needs
  ``forward_free``. The real enable is therefore 1 at every such edge, and both
  copies load the same data and IDs there. While any answer waits, the data and
  IDs are those of the last such grant in both copies, so ``push_id`` and
  ``push_data`` differ only while ``push`` is 0.
- The response queue takes the forward entry while ``push`` is 0 only into the
  free slot at its write pointer, when a C5 response goes straight to the head.
  That slot is written again before it is read, and the head loads the forward
  entry only with a forward push, so every ``pb_rsp_*`` output is the same in
  every cycle.

Sign-off did not settle the mutant within its time limit. We checked the
argument with sby on a miter of two ``rac_forward`` and two ``rac_rspq``
instances, one pair loaded by the real enable and one by the mutant's, with
the same beats, C5 pushes and ``pb_rsp_ready``, every register starting at zero
and the clock gates modelled as latches. The premises taken from the pipe are
that ``take`` lies within ``fill_slots``, that a grant with a take comes with a
held beat and a free register, and that the queue is never pushed beyond 8.
The check asserts that all ``pb_rsp_*`` outputs, the queue count and ``held``
and ``free`` agree in every cycle. A fault copy that loads whenever a beat is
held, free or not, must fail the same check.

.. list-table::
   :header-rows: 1

   * - copy
     - engine
     - expected
     - result
     - time
   * - ``forward_load`` without the slot term
     - abc pdr
     - proof
     - not finished, stopped after 200 s
     - over 200 s
   * - ``forward_load`` without the slot term and the free term
     - abc pdr
     - counterexample
     - fails at step 7 on ``pb_rsp_rdata``
     - 5 s

The fault copy shows that the miter can fail, but the proof of the mutant did
not close, so the argument still rests on the reading above. The miter is not
part of ``make equiv-mutants``, and no target repeats it.

Known misses
------------

On the RTL of commit 333342d the latency run fails, because ``WRITE_HIT`` and
``WRITE_MISS`` count a full-word write of an invalid word of a held line as a miss.
The interface counts it as a hit. From the log::

    BENCH FAIL cycle 396: writes to a present line: counter change read hit 0 miss 0, write hit 2 miss 3, expected 0 0 3 2
    BENCH FAIL cycle 536: writes to a pending line: counter change read hit 0 miss 1, write hit 1 miss 3, expected 0 1 2 2

On the base revision a lost word can be asked for a third time, which is the
fault of finding F5 in the base tracker. In the case request again beside an
attach, the read of word 2 accepted at the edge of the last beat joins the
request of the lost word 0. The new beat of word 0 is then dropped and the word
is asked again, although the invalidation came before the request. Data stays
right, and the interface's rule that such a beat writes its word is broken by
one round trip. From the trace::

    31293 fill tag 0 word 1 data 5422d6aff8d69482
    31297 miss line 028000618 mask 05 tag 0
    31355 fill tag 0 word 0 data 94ca8f4204c5d336
    31357 fill tag 0 word 2 data 137b1e1cdaa239fa
    31361 miss line 028000618 mask 01 tag 0
    31405 fill tag 0 word 0 data 94ca8f4204c5d336

The case accepts a second further request so that both revisions pass, and
``lost_word_requests_again`` (2 on the base revision) holds the final revision to
one.

The reference model matches a writeback beat to the newest version of its word
that holds the beat's data. When two writes leave a word with the same value and
the line is written back after each, the model can take the first writeback as
the second write's and then reject the second writeback. The bench did not fail
this way on the delivered RTL, and it failed 2 of 520 random runs on a scratch
trial of the final revision (section M port on the workload), which was not
settled as the model's fault or the trial's.

Not tested
----------

- Scan shift and ``test_mode``. Both are tied to 0.
- The exact edge at which a PARITY clear reaches the core. An error accepted 5
  cycles after the clear's response must count, but the ports do not show how many
  cycles later the error is recorded, so a clear that is late by less than that
  passes.
- ``LAST_WAY`` of a single bad way, which the bench knows only to the half of the
  tag word. Two and three bad ways in one set are exact.
- The order of responses, which the interface leaves free.
- Victim choice beyond two rules of any tree PLRU (four misses in a row on a
  full set replace four different lines, and the two lines used last are never
  replaced). The exact PLRU order is seen only through the data and writeback
  checks.
- The response time of a read miss, which the interface does not bound.
- Counter values per request in random traffic. Only the sums of hits and misses
  are exact there.
- Pulses shorter than the minimum reset length, and a clock skew between ``clk``
  and ``cfg_clk``.
- Whether a full-word write miss read T only. The ports do not show it, so the
  dirty-victim case reaches the dirty flags by timing alone, with write hits
  accepted on the four cycles before the write. A later change to the slot or
  queue timing could leave the case passing without reaching the flags. The
  sweeps of all 256 frames described under Results are the evidence for the RTL
  of ad27887 and for the frozen RTL.
- Whether a read was forwarded or answered from the bank, the grant edge and the
  forward register's free count. The ports show only values, response counts
  and times, so the F2, F3 and F4 cases reach their timing by sweeps and
  print the offsets that they reached.
- The three extra cycles that ``pe_fill_ready`` may stay low while forwarded
  answers leave. Only the 64-cycle limit of the engine model is checked.
- The final revision's response times and counts of the forwarding cases other
  than those that ``signoff/rac_final.toml`` holds as goals (share of forwarded
  reads, fill wait, first and fourth attached read).
- A read of a set with a tag parity error after ``cfg_rst_n`` alone, where it
  attached before the reset. The cfg_rst_n case checks only that attached reads
  are kept.
- The beat of a requested word with a local write, which the ports cannot
  produce (see Fill forwarding cases).
