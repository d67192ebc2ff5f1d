Limpopo-RAC specification
=========================

The remote access cache (RAC) holds remote lines for the local processors of one
node controller. It is a 4-way, 64-set cache of 64-byte lines with a valid and a
dirty bit on every 64-bit word, built in IHP SG13G2 at 140 MHz around eleven
single-port SRAM macros. One instance sits on each chip, between the processor
bridge on its north edge and the protocol engine on its south edge. The
behaviour at the ports and registers is given in the Limpopo-RAC interface note,
and this note gives the structure that produces it, with its sizes and margins.

The block is delivered in two revisions with one outline and one pin placement.
The base revision stalls reads of a pending line until its fill completes. The
final revision answers up to four reads of a pending line from the matching fill
beat, which adds about 8% of logic, a bypass into the response steering and a
path in the hazard check.

The base revision's RTL is frozen at commit ``f3d4d5e`` (RTL freeze). That
commit registers the update queue write and the tracker's completion and tag write
picks, and takes the clock-gate enables of the banks, the tracker, the replay
queue and the update queue from registers. It was made for the timing report
after the clock tree, which showed setup slack down to -1.45 ns on clock-gate
enables and on paths from the tracker entries into the update queue. It replaces
the freeze at commit ``ad27887``. A later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, named in its commit.

One such change followed the routed sign-off run, whose output setup on
``pb_req_ready`` was -1.09 ns against the 2.9 ns output budget. The ready output
was the slot arbiter's whole decision. It now comes from registers through one
gate, and a one-entry request skid holds a request that is accepted in a cycle
without a slot (see Pipeline).

Another followed the sign-off of the routed base layout, which missed setup by up
to 1.14 ns on paths from the tag words registered at E1 through the C2 decision
into the tracker entries and the writeback buffer. The allocation no longer selects
the masks of every tracker entry, and the victim read no longer selects the line,
mask and next beat of the writeback buffer (see Fill tracker and Victim and
writeback).

A third followed the routed layout, which still missed setup by about 1.1 ns on
paths into the ``valid`` and ``arrived`` masks of the tracker entries. The fill
grant waited for the victim read, the last output of the C2 decision, and the
grant selects the beat entry's masks. The grant now depends only on registers and
the bank of the lookup in C2. A victim read skips the granted beat's bank, and
the lookup waits only when that bank holds a dirty word that its writeback needs
(see Victim and writeback).

A fourth followed the timing report of run 23 after the clock tree, in which
526 of the 789 failing setup endpoints started at the tracker's fill tag
register and ended in the entries' masks (worst -0.52 ns). The tag was decoded
behind the register and buffered to every entry before the 16-entry selection.
The fill register now holds the beat's entry decoded, one bit per entry (see
Fill path).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - sets, ways, line
     - 64 sets, 4 ways, 8 words of 64 bits
   * - tracker entries
     - 16 (``TRACKER_ENTRIES``, range 8 to 24), tags 5 bits wide
   * - replay queue
     - 4 entries
   * - update queue
     - 6 entries, and a dirty flag for each of the 256 frames
   * - response queue
     - 8 entries, bypassed when empty
   * - writeback buffer
     - one line, its words in the bank channels
   * - planned size
     - about 30,000 standard cells and 11 SRAM macros

The tracker size is the main size knob. It is set at the first synthesis to come
nearest to the planned cell count, and the result is recorded in the run table.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 784.48 x 64.36
     - tags, T0 holds ways 0 and 1, T1 ways 2 and 3
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - mask M, valid and dirty bits of 8 words for all 4 ways
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - 784.48 x 118.78
     - data banks B0 to B7

- A tag way is 32 bits: ``tag[27:0]``, ``state[1:0]`` and two parity bits. Way 0
  (and way 2) sits in bits 31:0 of its macro word. The line address is
  ``addr[39:6]``, the set ``addr[11:6]`` and the tag ``addr[39:12]``.
- M holds 16 bits per way (``valid[7:0]``, ``dirty[7:0]``). Writes use the bit
  mask, so one way or one word changes without a read.
- A line frame is {set, way}, which is the 8-bit bank address. Word w of a frame
  lives in bank ``w ^ set[2:0]``, so a line spans all eight banks and a whole
  victim is read in one cycle.
- Each macro sits behind a wrapper that ties the BIST port off and ``A_DLY`` high.
  The slow-corner Liberty gives 5.2 to 5.3 ns from ``A_CLK`` to ``A_DOUT`` and
  0.85 to 1.05 ns of hold on ``A_ADDR``, ``A_DIN`` and ``A_BM``. Every macro
  output therefore goes straight into a register beside the macro.

Pipeline
--------

Every lookup reads T0, T1 and M in one slot. Cycle numbers count rising edges
from acceptance (E0).

.. list-table::
   :header-rows: 1

   * - cycle
     - ends at
     - work
   * - C0
     - E0
     - slot arbiter picks an invalidation, a replay or the bridge request, which
       is the request skid while that is full and the port otherwise. The set
       index goes from the port through one mux to the tag and mask macros, which
       sample at E0.
   * - C1
     - E1
     - macro outputs into the tag and mask registers at the macro pins. Tracker
       line compare, registered.
   * - C2
     - E2
     - decide: 4-way compare, parity, word-valid check, merge of pending tag and
       mask updates, tracker hazard, replay-queue order check, victim choice. Bank
       commands, tracker and replay-queue writes and the update-queue write are
       registered at E2.
   * - C3
     - E3
     - bank command registers drive the banks, which sample at E3. The
       update-queue write enters the queue at E3.
   * - C4
     - E4
     - bank outputs into the output registers beside each bank
   * - C5
     - E5
     - steering tree to the response queue at the north edge

The response transfers at E6 when ``pb_rsp_ready`` is high, so the hit latency
is exactly 6 cycles, the limit. No stage can be added on the hit path, so every
long wire must fit inside one of these cycles. The C2 loop (tracker state to
decision to tracker write) is the one-cycle hazard check on which the next
lookup depends.

- Writes use the same slots and return their acknowledgment at the same latency.
- ``pb_req_ready`` is high while the request skid is empty, the core copy of
  ``CTRL.ENABLE`` is 1 and the init sweep has ended, three ``clk`` registers
  through one gate. A request that transfers in a cycle in which the arbiter
  gives the slot to other work, or in which a queue has no room for it, is
  held in the skid. The skid takes the next slot that the bridge would get,
  and ``pb_req_ready`` stays low while it is full, so requests reach C0 in
  acceptance order. A request that finds the slot free goes straight from the
  port to C0, so the hit latency from acceptance is still 6 cycles. A request
  in the skid was accepted, so it issues with ``CTRL.ENABLE`` at 0 too.
- C2 compares the request with the tracker as registered at E1, and also with the
  entry and frame lock written at E1, so two requests to one line in consecutive
  cycles see each other.
- The response queue reserves an entry at acceptance only for a response of fixed
  latency. A request that misses or waits returns its reservation at C2. A
  completion or a replay claims an entry when it issues, ahead of the bridge.
- Updates to T and M enter a 6-entry update queue. Entries merge by set, so at
  most one entry holds a set, and each holds the whole merged M word of its set.
  An update decided in C2 is registered at E2 and enters the queue at E3. The
  view of the C1 set merges that set's entry with the update then in flight and
  is registered at E1, and C2 merges the update registered at E1 on top, so a
  lookup never sees a stale set. An allocation writes T only and takes a slot,
  and a bridge request of that cycle waits in the skid. Its M port then carries
  one queued M update of any set. Other M updates ride on allocation slots, idle
  slots and the lookups of full-word writes, which read T only while an M update
  is queued. A full-word write that then misses its tag reads its victim's M bits
  in a later free M cycle, unless the victim's frame is known to be clean.
- The update queue keeps one dirty flag for each frame (one way of one set). A
  clear flag means that neither M nor the queue holds a dirty word of that frame.
  The flag follows every update written into the queue (the update decided at C2
  and the completion update), never the drain of the queue into M. An update that
  carries all eight dirty bits of a way sets the flag to their OR, a narrower one
  can only set it, and reset clears every flag, as the init sweep leaves every
  frame clean. The flag is written at the edge at which its update enters the
  queue (E3). The flags of the C1 set are merged with the update in flight and
  registered at E1, and C2 merges the update registered at E1, as for the queue
  entries.
- A request that must wait leaves the pipeline into a 4-entry replay queue and
  re-enters at C0 when its condition clears. The conditions are: a read of a
  pending word, a partial write to an invalid word, no free tracker entry, all
  four ways of its set pending, a dirty victim while the writeback buffer is busy,
  a dirty victim word in the bank of a granted fill beat, a line whose writeback
  has not been accepted, and an older waiting request to the same word. Waiting
  never stalls the pipeline, so invalidations always proceed.
- Queue space is counted with the decisions in flight. The bridge request waits
  in the skid, or the slot goes to the update queue, while the free entries of a
  queue are no more than the lookups in C0 to C2. A request in the skid holds no
  queue entry and no response reservation until it issues. The update queue
  takes an entry off its free count only when a write enters, so the write
  registered at the last edge is counted as a writer beside C1 and C2. Each
  queue holds its free count in registers as a thermometer (one flip-flop for
  each threshold), and the space check selects one of its bits by the number of
  lookups in flight. A completion beside a read in C2 fires only while the free
  entries exceed the writers in C1 and the write in flight by more than one,
  which keeps an entry for the slot in C0.

Order of requests to one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads and writes to one word take effect in acceptance order. A request waits
when an older request to the same word is still waiting, either as an entry of
the replay queue for that line and word or as the primary read of a pending
tracker entry for that word. A full-word write to a word that is requested and
has not arrived waits too. Waiting requests of one line replay in acceptance
order. Invalidations never wait for requests.

This closes the case in which a partial write W1 to an invalid word waits for its
fill while a younger full-word write W2 to the same word completes at once. W2
now waits behind W1, so the word ends with W2's data.

Rules from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models (see the note Protocol models) settled the following rules,
which the pipeline must keep.

- A request that would send a miss request for a line with words in the
  writeback buffer waits until the buffer's ``pe_wb_last`` is accepted, whether
  the line is present, pending or not held.
- A primary read that replays at completion enters the replay queue ahead of
  every waiting request of its line, and its entry counts in the queue space.
- A read or partial write of a word that arrived but was dropped waits until the
  entry completes and then misses again. It never sends a second miss request
  with the same tag. A full-word write to such a word writes it and sets its
  valid, dirty and local-write bits.
- A full-word write to a line not present whose victim is dirty reads the victim
  at C3 and replays for its own bank write, because the victim read also takes
  the write's bank in that cycle.
- An acknowledgment waits only for the dirty words present when its invalidation
  was accepted, and for the line already in the writeback buffer. An invalidation
  that finds the buffer busy while it has dirty words waits in its holding
  register, with ``pe_inv_ready`` low.
- An entry completes only in a C2 cycle that holds no lookup of its line, and it
  is picked only from its state before an edge at which C2 holds no such lookup
  (see Fill tracker). A word that C2 adds to the entry is therefore never lost.
- C2 takes T and M from the E0 sample, then the array write of the last edge,
  then the update queue view registered at E1, then the update registered at
  E1. The tracker match registered at E1 is qualified by the entry's busy bit and
  extended by the entry written at E1.
- A fill beat takes its bank only when the bridge or replay request in C2 wants
  another bank (``word ^ set[2:0]``), whether or not that request then uses its
  bank. A victim read decided in the same cycle skips that bank (see Victim and
  writeback). The bank grant therefore does not wait for the C2 decision. A beat
  that waits while the lookup in C1 also has its bank holds back the bridge and
  replay slots for the next cycle, so that C2 holds neither two cycles later and
  the beat has taken its bank by then.
- No miss request leaves in a cycle in which C2 holds an invalidation lookup.
- The PLRU bits of the set are read in C1 and written at E3, with a bypass of the
  write in flight to C1 and C2.
- Only the oldest waiting request of a line replays, so at most one replay per
  line is in flight. The replay queue issues the oldest woken entry whose line has
  no older entry waiting, so requests of different lines replay in any order, and
  up to three replays of different lines can be in C0 to C2 at once. An entry that
  waits again keeps its age.

Units
-----

Request pipeline (``rac_pipe``)
  Request skid, slot arbiter, decide logic, PLRU (3 bits per set in flip-flops),
  replay queue and update queue.

Fill tracker (``rac_tracker``)
  An entry holds ``line[33:0]``, the way, and the masks ``requested``,
  ``arrived``, ``local_write``, ``invalidated``, ``valid`` and ``dirty`` (8 bits
  each), the words still to send as miss requests, and one primary read (ID and
  word). The frame of a pending entry is locked against victim choice.

  The ``valid`` and ``dirty`` masks are loaded from the merged M bits of the way
  when the line is present (a word miss on a present line), and cleared for a new
  line. While the entry is pending, lookups of its line use these masks and never
  M, so a word that was valid or dirty before the miss still hits and stays dirty.
  A write hit sets the entry's dirty bit, a written beat sets its valid bit, and
  an invalidation clears both for its words. At completion one M update writes all
  16 bits of the way from the entry.

  The allocation is decided late in C2, so it sets only the busy bit of the first
  free entry. That entry loads the request's masks, flags and primary read at
  every edge while it is free, and its line and way in every cycle with a request
  in C2 (see Clock gates). The other free entries hold their fields. Every reader
  of an entry (the C2 view, the fill check, the completion and tag write picks
  and the miss requests) is qualified by its busy bit, so the fields of a free
  entry are never used.

  An entry is ready when every requested word has arrived, every miss request
  has left and its tag is written, unless its primary word was lost to an
  invalidation (see Fill path). The tracker picks the lowest ready entry one
  cycle ahead and registers its index, set, way, ``valid`` and ``dirty`` masks,
  primary read and the primary word's bank, so the completion's M update, bank
  read and response start from registers. The pick completes in a C2 cycle that
  holds a tag write or an idle slot. A pick without a primary read may also
  complete beside a read of another line.

  A pick never goes stale. Only a lookup of the entry's line in C2 can change a
  ready entry, so an entry that such a lookup matches is neither picked nor kept
  at that edge, and the entry that completes is left out of the next pick. The
  tag write of a new line is picked and registered in the same way. An entry
  that waits for its tag write can neither complete nor change its line, so a
  kept tag write pick is never stale either.

  .. list-table::
     :header-rows: 1

     * - read miss on a line not present, accepted at E0
       - earliest edge
     * - entry allocated
       - E2
     * - tag write picked
       - E3
     * - T written by the tag write slot
       - E4
     * - ``pe_miss_valid`` high
       - from E5
     * - entry picked for completion
       - one edge after the last beat writes its bank
     * - entry completes
       - two edges after the last beat writes its bank

  A word miss on a present line needs no tag write, and its miss request is
  valid from E3 at the earliest. So is a further word of a pending line.

Miss policy
  A read miss, or a partial write to an invalid word, requests the missed word
  only, so the fill port carries one beat per miss. A later miss on another
  invalid word of a pending line adds it to ``requested`` and sends one more miss
  request with the same tag.

Fill path
  A beat writes its word only if that word has no local write and no
  invalidation, judged in the cycle in which the beat writes its bank. A beat for
  a free tag, or for a word not requested or already arrived, is dropped and
  counted as a protocol error. Once ``arrived`` equals ``requested`` the entry is
  picked and completes as given under Fill tracker, and one M update then writes
  the way's bits. In the base
  revision the primary read is answered at completion by a bank read, unless its
  word was invalidated and not locally written. The entry then asks for that word
  again under the same tag and stays pending, which the protocol models do not
  cover (they replay the read as a new miss). Other reads of the line replay.

  The fill register at the south edge holds the beat's word and data, and its
  entry as one bit per entry, decoded from ``pe_fill_tag`` when the beat is
  taken. A tag beyond the last entry sets no bit and is dropped like a free tag.
  The check selects the entry's masks, line and way (and in the final revision
  its slots) by AND-OR on that bit, and the bit also marks the entry that the
  beat updates.

Victim and writeback (``rac_victim``, ``rac_writeback``)
  An invalid unlocked way is taken first, otherwise the tree PLRU way among the
  unlocked ones. The tree pairs ways 0 and 1 and ways 2 and 3, each bit points
  away from the way used last, and a locked way or pair is passed over. Every
  bridge or replay lookup that hits its line, finds it pending or allocates a
  way marks that way as used. Dirty words of the victim are read from all banks into a
  one-line writeback buffer, whose eight words sit in the bank channels, before
  the miss request leaves, so no fill beat can overwrite them. Beats go out on
  ``pe_wb_*`` with the dirty mask. The buffer holds one line, and a second dirty
  victim waits.

  A victim read is decided only while the buffer is idle. It reads every bank
  except the one that a fill beat granted in the same cycle writes. The
  writeback sends only the words of its dirty mask, so a clean word in that bank
  is not needed. When the word in that bank is dirty, a miss waits in the replay
  queue and replays at once, and an invalidation that must write the word back
  is issued again from its holding register. The dirty bit of that word is
  selected from each way's M bits by the beat's bank and the set, and joined with
  the grant, before the victim select. The beat's bank and grant come through
  the tracker's selection of the beat's entry, so the wait still reaches the
  victim read a few gate levels after the victim's own dirty test.

  A victim read sets the buffer busy with its dirty mask, and the first beat
  waits two cycles for the bank words.
  While the buffer is idle, its line and mask registers sample the C2 victim at
  every edge, and they are read only while it is busy. The word and bank of the
  next beat are registered from the buffer's own state, because no beat can start
  in the two cycles after a load, and by then the buffer holds the loaded line
  and mask. Both the word that follows if the current beat stays and the one
  that follows if it leaves are computed from registers, and ``pe_wb_ready``
  only selects between them, since it arrives 3.2 ns into the cycle (run 23).

Invalidation
  A lookup op. It clears the masked valid and dirty bits. Dirty words are written
  back first and the acknowledgment follows their last beat. A pending entry gets
  the invalidated bits. An invalidation of the line in the writeback buffer is
  acknowledged only after that line's ``pe_wb_last`` is accepted, and one that
  needs the buffer while it is busy holds ``pe_inv_ready`` low.
  Acknowledgments return in acceptance order.

Data banks and steering (``rac_bank``, ``rac_steer``)
  A per-bank DIN mux (pipeline write bus or fill bus), byte enables widened to the
  bit mask, per-bank output registers with their own clock gate, the writeback
  word register, the response tree and the writeback path.

  The DIN mux and byte enables of a bank take the fill bus whenever a fill beat
  for that bank is held and the lookup in C2 has another bank. They need to be
  right only for a bank that is written, so they do not wait for the fill grant.
  The victim read is decided last in C2, so it drives the last mux level of the
  bank address, ahead of the lookup, the fill beat and the completion read, in
  every bank but the granted beat's.

Registers (``rac_regs``, ``rac_stats``)
  The AXI4-Lite slave and the control register live in the ``cfg_clk`` domain.
  Each ``CTRL`` bit is registered once more on ``clk`` beside the logic that uses
  it (``ENABLE`` and ``PARITY_EN`` in ``rac_pipe``, ``COUNT_EN`` in ``rac_stats``),
  because the control register sits in the west strip, far from the decide logic
  and the north pins. A ``CTRL`` write therefore takes effect in the core one
  ``clk`` cycle after the register changes.
  Counters, the parity status and the protocol error count live in the core
  domain, and the slave reads them directly. The parity clear crosses as a level
  request and acknowledgment, so a reset of either domain alone causes no
  spurious clear.

Clocks, resets and modes
------------------------

``clk`` and ``cfg_clk`` are both inputs. The chip's clock unit divides ``clk`` by
two and delivers both with rising edges aligned, so the constraints time them
together and the crossings are ordinary timed paths. Values that cross are
levels or sticky flags, never single-cycle pulses.

The chip must keep the rising edges of the two clocks within 100 ps of each other
at the block's pins at every corner. The block's constraints add these 100 ps to
the uncertainty of every path between the two clocks (0.31 ns for setup and
0.15 ns for hold, against 0.21 and 0.05 within one clock). Without this bound a
skew at the chip level would break the crossings while both the block and the
chip signed off, because the chip is timed with the block's port model.

Resets
~~~~~~

Each reset passes a two-stage synchronizer in its own domain for assertion and
release, so every reset edge lands on a clock edge. The synchronized reset drives
the asynchronous reset pins of the domain's control registers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n``
     - 4 ``clk`` cycles (28.6 ns)
     - the whole core domain: pipeline, tracker, queues, writeback buffer,
       counters, parity status, protocol error count. An init sweep of 64 cycles
       then writes every set invalid.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (57.1 ns)
     - the AXI4-Lite slave and ``CTRL``, which returns to its reset value

The minimum length is two cycles for the synchronizer to take the assertion and
two more in which every register of the domain is held in reset, which clears
every pipeline stage and handshake of the domain. ``rst_n`` alone leaves the
configuration registers as they are, and the slave reads the counters as zero
while the core is reset. ``cfg_rst_n`` alone leaves the core running with the
control bits at their reset values. No port accepts a transfer while the logic
behind it is in reset or in the init sweep.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``, ``scan_en``
   * - ``func``
     - ``clk`` 7.14 ns, ``cfg_clk`` 14.28 ns
     - 0, 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - 1, 1

The design has full scan with 8 chains stitched by placement. Chains 0 to 6 are
on ``clk`` and chain 7 on ``cfg_clk``, so no chain mixes clocks and no lockup
latch is needed. In ``shift`` the clock gates pass the clock through their scan
enable and the reset synchronizers are bypassed. No chain ends on a
synchronizer's first stage.

Clock gates (``sg13g2_slgcp_1`` behind ``rac_clock_gate``) serve wide registers
that load on an enable, which saves a hold mux per flip-flop.

Clock gates
~~~~~~~~~~~

A gate sits above its registers in the clock tree, so its enable must settle
earlier than a register input. The enables of the gates below are therefore
taken from registers through a few gates. Where the real load condition is decided late in C2, the
gate opens on a wider condition, and the extra loads go only to registers that
are not read in that state. The command bits of the banks (``read_issue``,
``write_issue``) are ungated, so a bank gate that opens without a command loads
only address and data.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - opens on
   * - request skid gate
     - request skid
     - every cycle in which the skid is empty, so the skid samples the port and
       keeps the request only when its full flag is set
   * - bank access gate
     - bank address, victim flag
     - every lookup in C2, the bank of a picked completion with a primary read,
       the bank of a held fill beat
   * - bank write gate
     - bank DIN, byte enables
     - the bank of a write lookup in C2, the bank of a held fill beat
   * - tracker line gate
     - line and way of an entry
     - every bridge or replay request in C2, on the first free entry
   * - replay entry gate
     - request of a replay entry
     - every bridge request in C2, on the first free entry
   * - update queue entry gate
     - set, value and mask of an entry
     - the write in flight, on the entry of its set and on the first free entry

Clock tree
~~~~~~~~~~

The bank clock pins are fed from an earlier point of the tree, about 0.9 ns ahead
of the register clock at the slow corner. That meets the banks' input hold
without delay cells and gives their output paths the same time back. T0, T1 and
M capture ``pb_req_addr`` in C0, so they are registers on a port path and must
stay within the port-path window of 500 ps from the mean arrival. They lead by at
most 0.45 ns, and their register-driven inputs get about 0.3 ns of hold delay at
the slow corner. The ``clk`` and ``cfg_clk`` trees are balanced to each other for
the timed crossings. The kit's fanout limit of 8 binds the trees too.

The bank command registers are clocked late by ``sg13g2_dlygate4sd3_1`` delay
cells: the address, byte-enable and DIN registers behind the access and write
gates by two (about 1.4 ns at the slow corner), and ``read_issue`` and
``write_issue`` by one (about 0.7 ns), which keeps them within the port skew
limit in the shift mode, where they count as port registers. They take the C2 decision from
the center column and drive only their own macro, whose inputs had 3.2 ns of setup
slack after them in run 13b, so the skew moves that slack to the decision. Their
scan inputs then need hold delay from the registers beside them. The issue
registers take their reset through a delay cell too, because in the shift mode
``rst_n`` reaches them directly and would otherwise miss removal against their
late clock.

The tree builder leaves three kinds of imbalance that the tree stage mends after
it. A clock gate's registers get a shallower tree of their own, so buffers ahead
of each gate bring them to the mean of the ungated registers. A load further
than 300 um from its tree buffer gets buffers along the wire. An ungated leaf
that those buffers make more than 0.2 ns late is hung from an earlier point of
the tree, as the SRAM clock pins are. The ``clk`` port at the west edge drives
the tree's roots over up to 1,700 um, so that wire gets a buffer every 300 um,
and the nearer roots get buffers beside them until all roots are clocked within
60 ps of each other. A clock gate more than 150 um from the root buffer of its
own tree is moved beside it, so that neither of its clock wires goes round a
bank.

The register tree and the gated trees share one trunk from the ``clk`` port to
the root nearest it, about 1.4 ns of clock path at the slow corner. Paths
between them then get the derate on that trunk back as reconvergence credit,
where two chains from the port shared nothing.

Useful skew is taken where the tree leaves setup slack behind a register.
Registers of an ungated leaf that capture with negative slack, while the paths
they launch have more, are clocked later by delay cells ahead of the leaf's
buffer, one cell of about 0.2 ns a step. A step that leaves less than 0.05 ns of
hold at any of the leaf's D pins is undone. The valid and arrived masks of the
tracker entries, the replay queue's wake bits and the writeback data are such
registers. A leaf that clocks a register on a port path takes no
skew, because port registers must stay within the port window round the mean
(run 24).

Hold repair after the tree and on the global routes keeps the setup margin of
its stage (0.3 ns and 0.1 ns) on every path it delays. Without it, a delay cell
for a scan hop on a net that also fed the ``pe_fill_ready`` output took that
output 0.23 ns past its budget (run 22b).

The first stage of the core reset synchronizer is hung from a point 0.3 ns ahead
of the mean. In the shift mode ``rst_n`` is its data, timed from the mean with no
minimum delay, so a stage clocked after the mean needs hold delay on the reset
input, which also carries the input's setup limit. The short path to the second
stage takes the hold delay instead.

Floorplan
---------

The outline is a rectangle of 4:1 between the two long neighbours, fixed at RTL
freeze from the measured standard-cell area, so that cells cover about 51% of the
core area left after the macros and their halos, and the final revision's 8% more
logic reaches about 55%.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3421.44 x 865.62 um
   * - core
     - 3402.24 x 850.50 um, at (9.60, 7.56), 225 rows of 3.78 um
   * - macros and halos
     - 0.996 mm2 (8 banks of 784.48 x 118.78 um, 3 tag macros of 784.48 x 64.36 um,
       5 um halos)
   * - free core area
     - 1.898 mm2, of which the pin-edge keepouts take 0.10 mm2

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - contents
   * - west strip
     - 120
     - AXI4-Lite slave, registers, counters, clock, reset and test pins, the whole
       ``cfg_clk`` domain
   * - west tower
     - 794
     - banks B0 to B3 in two facing pairs
   * - center column
     - 1,694
     - T0 and T1 side by side under a strip of wires at the north edge, the
       request skid and response queue at the ends of that row, the decide logic
       and tracker below it, M at the south edge, and the fill, invalidation,
       miss and writeback registers along the south pins beside M
   * - east tower
     - 794
     - banks B4 to B7 in two facing pairs

- Each tower is two facing pairs: the lower bank mirrored (pins up), a 166 um
  channel, the upper bank unmirrored (pins down). Two pairs stacked are
  4 x 118.78 + 2 x 166 + 10 = 817 um, which leaves 15 to 17 um of rows above and
  below each tower.
- A strip of 10 um in front of every macro's pin edge, beyond the 5 um halo, is
  kept free of cells, so that the 345 pins of each macro leave on Metal2 and
  Metal3 (run 12). Each channel holds the DIN, command, output and writeback registers of its
  two banks, and opens toward the center column. The flow sets the 210 registers on each bank's
  pins in the seven rows at its pin edge before global placement, because the placer had left
  them up to 2,000 um away (runs 14b and 15).
- T0 and T1 side by side in one row across the middle of the center column,
  pins down, with a 30 um strip above them that holds no cells, and M at the
  south edge with pins up. Every tag and mask pin then faces the core. The
  earlier stack (T0 at the north edge, T1 mirrored below it across a 170 um tag
  channel, then M) sent the nets between the tag channel and the core round T1
  and M, up to 1,000 um for a 180 um hop, which took setup to -4.18 ns on the
  global routes of run 18. T0 and T1 turned upright beside the towers removed
  that detour, but the 670 nets that then cross each of them on Metal5
  overflowed global routing (run 15). Cells above the stack had overflowed it
  too (run 13), so the strip above the row carries wires only.
- Pins sit on the center column's north (``pb_*``) and south (``pe_*``) edges,
  facing their registers. Each edge takes its pins in two spans beside the
  middle of the column, requests first. The north pins reach the core through
  the strip and the 57 um gaps at the ends of the tag row, where 97 nets on
  each side have 71 tracks each of Metal3 and Metal5 along the strip. The AXI,
  clock, reset and test pins sit on the west edge. No port path crosses a
  macro.
- The 51% is a global figure. Every cell that serves one bank is placed in its
  channel, and no region may exceed 65% of its free area in the final revision.
  The region limit of the base revision is that figure divided by 1.08, so 60%.
  A project script measures the density of each region on the placed design.

The core is sized as the placed cell area over 0.51, plus the macros and halos,
at 4:1. At RTL freeze the placed area, after timing-driven placement and repair
to the flow's slew and wire limits, was 0.930 mm2 on a first outline of 3341 by
835 um, which gave a core of 3372 by 842.94 um (49.1% on a second placement,
run 12). The pin-edge keepouts then took 0.10 mm2 of rows, and the core grew to
3402.24 by 850.5 um, where the placed area of 0.918 mm2 gives 48.4%, with the
center column at 57.7%, the channel of B0 and B1 at 48.7% and the tag channel
at 48.9% (run 12). The RTL of the freeze places 0.900 mm2, 47.4%, with the center
column at 56.1% and the tag channel at 53.3% (run 13). The bank channels were
widened from 90 to 166 um because the towers overflowed in global routing with
90 um channels (run 08), and the tag channel from 110 to 170 um and the tag
stack moved to the north edge because the tag stack overflowed (runs 12 and 13).
With T0 and T1 in one row and M at the south edge (run 19b), the strip of wires
above the row leaves no tag channel, and the same RTL places 47.9% with the
center column at 54.6%, the strip counted as no free area. The clock tree and
hold repair add about 9 points after placement (56.7% on the final layout), more
than the 60% region limit leaves room for, so the final utilization and region
density are listed as open.

Power grid
----------

- Metal1 rails under every row.
- Metal5 horizontal straps that also cross every macro's Metal4 supply pins
  (``VDD!``, ``VDDARRAY!``, ``VSS!``). Over a macro only Metal5 is free for
  signals, so the straps there are narrow.
- TopMetal1 vertical straps, which are the block's supply pins.
- Nothing is drawn on TopMetal2, which belongs to the chip.

The static IR drop limit is 2% of the supply on each of VDD and VSS, 24 mV at
1.2 V, counted from the block's TopMetal1 pins. The chip's own drop to those pins
adds to it and must be budgeted at the chip level.

Budgets
-------

Ports
  Port budgets count at the slow corner from the mean clock arrival: north inputs
  2.5 ns and outputs 2.9 ns, south inputs 3.2 ns and outputs 3.6 ns, AXI 7.1 ns
  of the 14.28 ns ``cfg_clk`` period. Every port meets a register within about
  100 um of its pin, except the C0 path from the ``pb_req_*`` pins to the tag
  stack, which has about 3 ns after its input delay for the mux and the wire.
  Outputs leave from a register or from registers through one gate, except
  ``pe_ack_valid`` and ``pe_ack_line``, which pass the head mux of the 4-entry
  acknowledgment queue (4 to 5 levels of two-input logic).

Macro paths
  At the slow corner with 5% derate, from ``A_DOUT`` to its register there are
  about 2.2 ns at a bank (0.9 ns lead) and 1.6 ns at a tag macro (0.45 ns lead),
  and about 5 ns into a bank's ``A_MEN`` and ``A_WEN``.

Steering
  C5 covers up to 1.9 mm from a far bank register to the response queue, about
  2.5 ns with three mux levels.

Throughput
  Throughput is set by the two single-port resources that every lookup uses. Per
  accepted request of the sustained workload, T (T0 and T1) does 1 lookup, 0.1
  allocations and 0.025 invalidation lookups, 1.125 operations in all. M does 0.775
  lookup reads (full-word writes skip it), 0.025 invalidation reads, 0.2 fill
  completion and write-miss writes, 0.2f dirty-bit writes, 0.025 invalidation
  clears and 0.02 victim reads, about 1.045 + 0.2f. Here f is the share of write
  hits that queue a dirty-bit update. A full-word write reads T only, so it cannot
  see that its word is already dirty and always queues one, which puts f near 1.
  The bound is then the smaller of 1 / 1.125 and 1 / 1.245, about 0.80 with
  perfect packing, against the target of 0.8. Replays take further M reads that
  this count leaves out. With a 6-entry queue alone the bench found M busy in all
  but 168 of 25,045 cycles of the workload, so M binds, and it measured 0.799.
  With a 4-entry update queue the bench measured 0.787. The 6-entry queue absorbs
  bursts of M updates, and the dirty flags spare the victim reads and replays of
  full-word write misses to clean frames, which brought the measured figure to
  0.812. The frozen RTL, with the update queue write and the completion pick
  registered, measures 0.808, and 0.810 with the request skid. With the fill
  grant taken from registers, a miss whose dirty victim word sits in the granted
  beat's bank replays, and such an invalidation is issued again. Over the
  workload that is about 10 misses and 35 invalidation lookups, and the bench
  measures 0.803. The workload's seed alone moves the figure by about as much.
  Over seeds 1 to 6 the mean is 0.805, against 0.807 before. The margin is
  small, so the bench measures it on every run of the workload. The saving
  depends on how many victims of full-word write misses are clean. The figures
  above were measured with every new line placed in a set that held no resident
  line, so almost every victim was a clean line of one word. On the workload
  defined below few victims are clean, and the bench measures 0.750 to 0.763
  over seeds 1 to 8 (0.768 to 0.778 in the final revision), below the target.
  M is then busy in nearly every cycle of both revisions, at about 1.30
  operations per accepted request against the 1.25 that 0.8 allows (testbench
  note, M port on the workload).

Outstanding work
  At 0.8 requests per cycle, 0.16 misses per cycle with a mean fill time near 45
  cycles keep about 7 tracker entries busy, and the fill port carries 0.16 beats
  per cycle.

The sustained workload is fixed here so that it is not tuned later. The bridge
offers a request every cycle with unique IDs, 75% reads and 25% writes (90% of
them full-word), with addresses chosen so that 80% of requests hit and the misses
divide evenly between lines not present and invalid words of present lines. A new
line takes a fresh tag in a random set, so it replaces the PLRU victim among the
resident lines. Write hits spread evenly over the resident lines. Fills return 20
to 60 cycles after the miss request with beats in random order, the engine is
ready 90% of the time on miss and writeback, one invalidation of a whole resident
line (mask 8'hFF) arrives every 50 cycles, and the bridge is always ready for
responses. The bench prints ``FIGURE accepted_per_cycle`` over 20,000 requests
after warm-up, with the measured hit rate. Back-to-back read hits print
``FIGURE hits_per_cycle``, and an idle cache with one read hit prints
``FIGURE hit_latency_cycles``.

Final revision: fill forwarding
-------------------------------

The final revision keeps the outline, ports, pins, pipeline stages and queue
sizes of the base revision. It changes the tracker entry, the C2 decision for
reads and writes of a pending line, the completion pick and the write side of the
response queue. A read of a pending line attaches to the line's tracker entry and
is answered from the fill beat of its word. The base revision answers such a read
at completion with a bank read (the primary read) or replays it after completion
(every other read).

Slots
~~~~~

Each tracker entry holds four read slots. Slot 0 replaces the primary read of the
base revision, so a read miss that allocates an entry is placed in slot 0.

.. list-table::
   :header-rows: 1

   * - slot field
     - bits
     - meaning
   * - ``valid``
     - 1
     - a read is attached
   * - ``word``
     - 3
     - word index of the read
   * - ``id``
     - 6
     - ID of the read, returned in its response

Each entry also gains a ``written`` mask of 8 bits. A word's bit is set at the
edge at which its beat writes its bank, and the mask is cleared when the entry is
allocated.

Unlike the masks of the entry, the valid bits of the slots still load on the
allocation itself, because the beat's slot view reads them without the entry's
busy bit.

A slot holds no response queue entry. Holding one for the whole fill time would
cap the rate near 0.62 (Design review, finding R3), so an entry is claimed only
when the answer is ready to leave.

A read in C2 whose line is pending, with no error and no older waiting request to
its word in the replay queue, is decided from the entry as below. The rows in
which the read waits are those of the base revision.

.. list-table::
   :header-rows: 1

   * - word of the read in the entry
     - free slot
     - outcome
   * - valid
     - any
     - bank read, answered at the hit latency
   * - requested, not arrived
     - yes
     - attaches to the lowest free slot
   * - not requested
     - yes
     - attaches to the lowest free slot, and the word is added to ``requested``
       with one more miss request under the entry's tag. While the line's
       writeback is leaving, the read waits instead, bound to no entry.
   * - requested and not arrived, or not requested
     - no
     - waits for the entry to complete (the fifth read). A word that was not
       requested is added to ``requested`` unless the line's writeback is
       leaving.
   * - arrived, not valid
     - any
     - waits for the entry to complete and then misses again

An attached read counts as a read miss. It returns its C0 reservation at C2, like
every request that waits.

Writes
~~~~~~

A write, full or partial, to a word held by a valid slot of its entry waits in
the replay queue, bound to the entry, and replays after the entry completes. This
rule replaces the base rule that made a request wait behind the primary read of
its word. Every other write to a pending line is decided as in the base revision.
Reads never wait for a slot, because reads of one word return the same value
unless a write lies between them, and such a write waits.

A write accepted after a read attached is younger, so the read must return the
value before it. The write therefore waits until the read has left the entry, the
beat is written with no local write, and the write takes effect after the read,
as the acceptance order requires. The other choice, letting the write complete
and keeping the beat for the read, would need the beat's data beside the
pipeline's bank write and a merge for partial writes.

A slot's word therefore never has a local write, and the RTL asserts that. A read
never attaches behind an older write to its word either. A full-word write to a
word that is not requested, or whose beat was dropped and which no slot holds,
leaves the word valid, so the read is a bank read. Every other older write that
has not taken effect (a full-word write to a word that is requested and has not
arrived, a partial write to an invalid word, a write to a word held by a slot)
waits in the replay queue, so the read waits behind it.

Forwarding
~~~~~~~~~~

A forward register sits beside the response queue at the north edge. It holds one
64-bit word, up to four IDs and their count.

- A beat that is good and writes its bank, under the fill rules of the base
  revision, loads the forward register at its grant edge with the IDs of the
  entry's valid slots of its word, lowest slot first. Those slots are cleared at
  the same edge, and the word's bit in ``written`` is set.
- The register takes no more IDs than the response queue has free entries. Free
  means 8 less the queue's count, the reservations in C1 and C2, the responses in
  C3 to C5, the answers already held and a reservation taken in C0 at the same
  edge. The slots it cannot take stay valid in the entry and are answered from
  the bank.
- From the edge after the grant, the register pushes one answer into the response
  queue at every edge until its count is zero. Each answer brought its own
  reservation, so a push never waits. The queue takes up to two entries at an
  edge, the C5 response first and the forward answer second.
- Held answers count as reservations, so C0 stops reserving (``pb_req_ready``
  low) while the queue, the stages and the forward register together hold 8.
- A beat with a slot for its word takes its bank only when the forward register
  is empty or pushes its last answer at that edge. That wait is at most three
  cycles and never depends on ``pb_rsp_ready``. A beat with no slot for its word
  is written as in the base revision and loads nothing.
- The data and ID registers load at every edge at which a beat with slots for
  its word is held and the register is empty or pushes its last answer, which is
  the condition of the grant. Only the count waits for the grant itself, because
  the grant also depends on the bank of the lookup in C2, and the data must
  cross the center column in the same cycle.

A slot of a word whose beat writes its bank takes effect at the beat's grant
edge, whether the forward register takes it there or it is answered from the bank
later. A write, an invalidation or a completion decided after that edge does not
change its answer. The beat is judged on the entry as registered before the grant
edge, so an invalidation decided in the grant cycle itself is ordered after the
beat. The beat is then written and forwarded, and the word ends invalid.

Answers from the bank
~~~~~~~~~~~~~~~~~~~~~

A slot that the forward register did not take is answered from the bank. That is
a slot beyond the free entries of the response queue at the grant, or a slot that
attaches at the grant edge of its word's beat. The completion pick registers the
entry with its lowest valid slot in place of the primary read, and fires under
the rules of the base revision (a host C2 cycle with a reservation, no held beat
for the same bank, the idle slot after 7 cycles without a host). A fire answers
its slot with a bank read and clears it. The entry stays busy while another slot
is valid. The fire that answers the last slot, or a pick with no valid slot,
completes the entry with its M update. Only a pick with no valid slot may
complete beside a read of another line.

The pick register keeps its entry until the entry fires or C2 looks up its line.
Whenever it reloads, the entry that it held is left out, as in the base tracker.
An entry whose slot fires at edge E is therefore picked again at E+1 at the
earliest, from its state after E, in which that slot is clear. A fire is the only
change to a ready entry without a lookup of its line, and it changes only the
held entry, so a pick never goes stale.

A slot whose word is set in ``written`` is answered from the bank even when an
invalidation has cleared its word since the beat. The bank word cannot change
before that answer, because writes to the word wait for the slot, a second beat
of the word is a protocol error and the frame is locked. Such a word is not asked
for again while the entry is busy.

A valid slot whose word has arrived and is not set in ``written`` is lost,
because an invalidation dropped its beat. An entry with a lost slot is not ready.
The lost words are asked for again in one miss request under the same tag once
``arrived`` equals ``requested`` (their own dropped beats included), no miss
request is left to send and no writeback of the line is leaving. Asking earlier
would leave two beats of one word owed under one tag, and the first could carry
the value from before the invalidation. At the edge at which the request is
registered, ``arrived`` and ``invalidated`` of its words are cleared, whatever C2
writes into the entry at that edge. That includes an invalidation of the same
words decided in C2 at that edge, which was accepted before the new request can
transfer, so the engine orders the request after it and the new beat must not be
dropped. The slots stay attached and are answered from the new beats, so these
reads are ordered after the invalidation, which the interface allows.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - several beats for one entry, in any word order
     - each beat forwards the slots of its own word, and slots of outstanding
       words stay in the entry
   * - a beat for a word that no slot wants
     - written as in the base revision, nothing forwarded
   * - a beat that is a protocol error
     - dropped and counted, nothing forwarded
   * - a beat of an invalidated word
     - not written and not forwarded. The word's slots are lost, and the word is
       asked for again once every requested word of the entry has arrived.
   * - a beat of a locally written word
     - not written and not forwarded. No slot can want it.
   * - an invalidation between two beats of one line
     - only its own words change. Answers already in the forward register leave
       with the beat's data, slots of its written words are answered from the
       bank with that data, and slots of its words still waiting for a beat are
       lost.
   * - an invalidation of a written word with a slot left for the bank
     - the word ends invalid, the slot is answered from the bank with the beat's
       data, and the word is not asked for again
   * - ``pb_rsp_ready`` held low, response queue full
     - the forward register takes no IDs, beats are still written, and the slots
       are answered from the bank once reservations return
   * - ``rst_n``
     - clears every slot, the forward register and the queue. Attached reads get
       no response, like every request accepted before the reset.
   * - ``CTRL.ENABLE`` at 0
     - forwarding goes on. Idle slots still reserve entries and host completions,
       so every attached read is answered.
   * - ``cfg_rst_n`` alone
     - ``ENABLE``, ``PARITY_EN`` and ``COUNT_EN`` return to 1, and slots already
       attached are kept. A later read of a set with a tag parity error gets an
       error response where it would have attached before the reset.

Hazard check
~~~~~~~~~~~~

C2 gains two terms of the matched entry, a free slot and a valid slot with the
request's word. Both come from tracker registers and the C2 word, so they form in
parallel with the four-way compare and enter the decision as early terms, in place
of the base compare with the primary word. An attach writes its slot at E2 with
the other tracker writes, and the next lookup sees it through the entry written
at E1, like any tracker change. C1 is unchanged. The hazard check therefore still
resolves in C2 in one cycle, and no stage is added to the hit path.

The added storage is 48 slots of 10 bits, 16 ``written`` masks of 8 bits and the
forward register of 91 bits, about 700 flip-flops, with the slot compares, the
forward load and the second queue write port. The first placement of the final
RTL puts the center column at 63.7%, and the global routes overflowed there
after repair (run 16f, Design review, finding F7). The final protocol model
covers two slots an entry, the ``written`` mask, lost slots and writes that wait
for a slot, but not the forward register's timing (Protocol models, section What
the models leave out).

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - final revision
   * - hit latency
     - 6 cycles
     - 6 cycles
   * - read hits per cycle
     - 1
     - 1
   * - accepted per cycle, sustained workload
     - at least 0.8
     - at least 0.8
   * - attached read on an idle cache, accepted two or more cycles before its
       beat, beat transfer to response transfer
     - 7 cycles for the primary read, 10 for a replayed read
     - 3 cycles for the first read of the word, one more for each further read of
       the same word
   * - ``FIGURE fill_wait_cycles``
     - 7 or more by the pipeline timing
     - at most 5
   * - ``FIGURE forwarded_read_share``
     - 0
     - at least 0.15

Both figures come from the sustained workload at the ports. A read waits for a
fill when it is accepted at an edge before the transfer of the last fill beat of
its line and word that a miss request asked for, and its response transfers after
that beat. ``fill_wait_cycles`` is the mean
number of cycles from that beat's transfer to the read's response over the
measurement window. ``forwarded_read_share`` is the share of the window's
accepted reads that wait for a fill and are answered within 6 cycles of the beat,
which the base revision never achieves. About 20% of reads miss in the workload and
nearly all of them attach. A beat whose slots find no free response queue entry
leaves them to be answered from the bank at completion. The workload does that for
about 15% of the waiting reads (Limpopo-RAC verification, section Fill wait of the
final revision), and the bench measures a share of 0.21 on seed 1. No read waited
behind a write or a full entry.

Forwarded reads no longer replay, which spares a lookup and an M read for each
read that the base revision replays. The sustained rate should therefore not fall,
but its margin over 0.8 is small, so the bench run decides.
