Limpopo-RAC interface
=====================

The remote access cache (``rac``) sits between the local processor bridge and the
protocol engine of one node controller. It holds remote lines of 64 bytes in a
4-way, 64-set array with a valid and a dirty bit on every 64-bit word. This note
gives what is seen at its ports and registers, which is all a testbench needs. The
internal pipeline is in the specification (Limpopo-RAC specification).

Every channel of the bridge and the protocol engine uses valid and ready. A
transfer happens at a rising edge of ``clk`` where both are high. A sender keeps
valid high and its payload stable until the transfer, and never lowers valid
without a transfer. The cache's ready outputs depend only on its own state, never
combinationally on an input of the same cycle. A receiver may hold ready low for
any number of cycles unless a rule below says otherwise.

Addresses are byte addresses of 40 bits. A line is ``addr[39:6]`` (34 bits), its
set is ``addr[11:6]``, its tag ``addr[39:12]`` and the word within the line
``addr[5:3]``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 140 MHz (7.14 ns)
   * - ``cfg_clk``
     - in
     - configuration clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``cfg_rst_n``
     - in
     - configuration reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 0 in functional operation, 1 in scan test
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``cfg_clk``
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs

The chip must deliver the rising edges of ``clk`` and ``cfg_clk`` at the block's
pins within 100 ps of each other at every corner. The block is timed with that
skew added to the uncertainty between the two clocks, so it is a requirement on
chip integration.

Each reset passes a two-stage synchronizer in its own clock domain for assertion
and for release. A reset therefore takes effect at the second rising edge of its
clock after the pin falls, and ends at the second rising edge after the pin
rises. The minimum asserted length is 4 cycles of the domain's clock: 4 ``clk``
cycles for ``rst_n`` and 4 ``cfg_clk`` cycles (8 ``clk`` cycles) for
``cfg_rst_n``. A shorter pulse may be missed.

``rst_n`` resets the whole core domain: the request pipeline, the tracker, the
queues, the writeback buffer, the hit and miss counters, the protocol error count
and the parity status. Cache contents are lost. When the reset ends, an init
sweep writes all 64 sets as invalid, which takes 64 cycles. ``pb_req_ready``,
``pe_fill_ready`` and ``pe_inv_ready`` stay low from the edge at which the reset
takes effect until the sweep ends, and ``pb_rsp_valid``, ``pe_miss_valid``,
``pe_wb_valid`` and ``pe_ack_valid`` are low over the same time.
``pe_inv_ready`` rises one cycle after the sweep ends, since it comes from a
register at the invalidation port. The protocol
engine must drop every transaction with the cache when ``rst_n`` is asserted,
because tracker tags are reused after it. The configuration registers keep their
values, and the AXI4-Lite slave keeps answering. It reads the core's counters and
status as zero while the core is in reset.

``cfg_rst_n`` alone resets the AXI4-Lite slave and the configuration registers,
which return to their reset values. An AXI4-Lite transfer in progress is lost.
The core keeps running. Its copies of the control bits take their reset values
one ``clk`` cycle after the edge at which the reset takes effect. Both resets may be asserted together,
in any order.

In scan test (``test_mode`` and ``scan_en`` high, both clocks at 40 ns) the reset
synchronizers are bypassed and the clock gates pass the clock.

Processor bridge
----------------

The bridge sends 64-bit word reads and writes. It never has two requests
outstanding with one ID, so the cache may return responses in any order. Every
accepted request gets exactly one response.

.. list-table:: Request channel
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``pb_req_valid``
     - in
     - request valid
   * - ``pb_req_ready``
     - out
     - cache accepts
   * - ``pb_req_write``
     - in
     - 1 for a write, 0 for a read
   * - ``pb_req_addr[39:0]``
     - in
     - byte address, ``[2:0]`` must be zero
   * - ``pb_req_be[7:0]``
     - in
     - byte enables of a write (bit i enables ``wdata[8i+7:8i]``), ignored on reads
   * - ``pb_req_wdata[63:0]``
     - in
     - write data
   * - ``pb_req_id[5:0]``
     - in
     - request ID, returned with the response

.. list-table:: Response channel
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``pb_rsp_valid``
     - out
     - response valid
   * - ``pb_rsp_ready``
     - in
     - bridge accepts
   * - ``pb_rsp_id[5:0]``
     - out
     - ID of the request
   * - ``pb_rsp_rdata[63:0]``
     - out
     - read data, zero for a write or an error
   * - ``pb_rsp_write``
     - out
     - 1 for the acknowledgment of a write
   * - ``pb_rsp_error``
     - out
     - 1 for a request that failed, with no effect on the cache

``pb_req_ready`` is low while the core is in reset or in its init sweep, while
``CTRL.ENABLE`` is 0, and while an accepted request still waits for the lookup
slot. A request waits when the cache needs the slot for its own work (an
invalidation, a replayed request, an allocation, a queued mask update or a fill
beat that waits for its bank) or has no room to hold the outcome of one more
request, so ``pb_req_ready`` is low from the cycle after such a request
transfers until that request has its slot.

Outcomes
~~~~~~~~

A read returns the value of its word as left by every older write to that word,
or the value from home when the word was not held. Reads and writes to one word
take effect in acceptance order. Requests to different words are independent.

.. list-table::
   :header-rows: 1

   * - request
     - condition at lookup
     - outcome
   * - any
     - ``pb_req_addr[2:0]`` not zero
     - error response, no change, not counted
   * - any
     - ``CTRL.PARITY_EN`` is 1 and a tag of any of the set's four ways fails its parity
     - error response, no change, the error is recorded in ``PARITY``
   * - read
     - word valid in the matching way (a hit)
     - data response at the hit latency
   * - read
     - line not held, or word invalid (a miss)
     - the word is requested from home (one fill beat), then the data response
   * - write
     - word valid (a hit)
     - enabled bytes written, word dirty, acknowledgment at the hit latency
   * - write, all 8 bytes
     - word invalid and not already requested
     - word written, valid and dirty, acknowledgment at the hit latency. A line that
       is not held takes a way (its victim is written back if dirty), and only this
       word is valid. No fill is requested. When the victim may hold dirty words,
       the write waits for its victim read and is acknowledged later.
   * - write, some bytes
     - word invalid
     - the word is requested from home, then the bytes are written over the fill
       data, then the acknowledgment. A write with no byte enabled is such a
       write, and the word ends valid, dirty and equal to the fill data
   * - any
     - an older request to the same word still waits
     - waits behind it, and takes effect after it

A request that cannot complete at once waits inside the cache and completes
later. Waiting never stops the cache from accepting invalidations and fill
beats.

In the final revision, up to four reads of a line pending a fill are answered
from the fill beats of their words. The response of such a read may leave after
the responses of younger requests, including the acknowledgment of a younger
write to the same word, and it still carries the value before that write.

Latency and rate
~~~~~~~~~~~~~~~~

The acceptance edge E0 is the edge at which a request transfers. On an idle cache
the response of a hit, or of an error, is valid from just after E5 and transfers
at E6 when ``pb_rsp_ready`` is high, so the hit latency is 6 cycles. Back-to-back
read hits are accepted at one per cycle and answered at one per cycle. A miss
returns its response after the fill beat, with no bound set by the cache.

In the final revision, a read accepted at an edge before its word's fill beat
transfers is normally answered from that beat. On an idle cache with
``pb_rsp_ready`` high, when the read was accepted at least two cycles before the
beat, the first such read of a word transfers its response 3 cycles after the
beat's transfer edge, and each further read of the same word one cycle later. A
fifth read of the line, or a read that waits behind a write, is answered after
the whole line has arrived, as in the base revision. A read accepted less than
two cycles before its beat, or one that finds the response queue full when the
beat is written, may also be answered after the whole line has arrived.

Protocol engine
---------------

The engine is the home side. It keeps the cache's lines coherent with the other
nodes, and it must follow the rules of each channel below.

.. list-table:: Miss requests (cache to engine)
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``pe_miss_valid``
     - out
     - miss request valid
   * - ``pe_miss_ready``
     - in
     - engine accepts
   * - ``pe_miss_line[33:0]``
     - out
     - line address
   * - ``pe_miss_mask[7:0]``
     - out
     - words asked for, at least one bit
   * - ``pe_miss_tag[4:0]``
     - out
     - tracker tag, to be returned with each fill beat

.. list-table:: Fill beats (engine to cache)
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``pe_fill_valid``
     - in
     - fill beat valid
   * - ``pe_fill_ready``
     - out
     - cache accepts
   * - ``pe_fill_tag[4:0]``
     - in
     - tag of the miss request
   * - ``pe_fill_word[2:0]``
     - in
     - word index within the line
   * - ``pe_fill_data[63:0]``
     - in
     - data of that word

.. list-table:: Writebacks (cache to engine)
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``pe_wb_valid``
     - out
     - writeback beat valid
   * - ``pe_wb_ready``
     - in
     - engine accepts
   * - ``pe_wb_line[33:0]``
     - out
     - line address, the same on every beat of one line
   * - ``pe_wb_mask[7:0]``
     - out
     - the words written back by this line, the same on every beat
   * - ``pe_wb_word[2:0]``
     - out
     - word index of this beat
   * - ``pe_wb_data[63:0]``
     - out
     - data of that word
   * - ``pe_wb_last``
     - out
     - last beat of the line

.. list-table:: Invalidations and acknowledgments
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``pe_inv_valid``
     - in
     - invalidation valid
   * - ``pe_inv_ready``
     - out
     - cache accepts
   * - ``pe_inv_line[33:0]``
     - in
     - line address
   * - ``pe_inv_mask[7:0]``
     - in
     - words to invalidate
   * - ``pe_ack_valid``
     - out
     - acknowledgment valid
   * - ``pe_ack_ready``
     - in
     - engine accepts
   * - ``pe_ack_line[33:0]``
     - out
     - line of the acknowledged invalidation

Miss requests and fills
~~~~~~~~~~~~~~~~~~~~~~~

A miss asks for the missed word only. A tag names one tracker entry, from 0 to
the tracker size less one (16 entries in this revision), and one line. A later
miss on another word of a pending line sends one more miss request with the same
tag and line. The engine returns exactly one fill beat for each word that a miss
request asked for, with that request's tag, after the miss request has
transferred. Beats of one tag, and of different tags, may come in any order and
at any time after that. The cache takes at most one beat every second cycle, and
``pe_fill_ready`` may be low for up to 3 more cycles while the bank of the beat
is busy, whatever the bridge sends. In the final revision it may also be low for
up to three more cycles while the answers of the previous beat leave. It never
waits for any other engine channel or for ``pb_rsp_ready``.

A miss request may ask for several words of one line when they were missed
before the request could leave. When an invalidation drops the beat of a word
that a waiting read still needs, the cache may ask for that word again under the
same tag, but only after every beat asked for under that tag has arrived. The tag
is free at that point, and the request reuses it for the same line. The engine
answers such a request like any other, with one more beat for that word.

A fill beat writes its word only if that word has not been written by the bridge
and not been invalidated since it was requested, as judged in the cycle in which
the beat writes its bank. A newer local write or an invalidation wins over the
beat. A word counts as asked for from the lookup that decides to request it, and a
word asked for again from the edge at which its new miss request is registered.
A beat for such a word that comes before its miss request has transferred is
therefore taken and is not an error. A beat for a tag with no pending entry, or
for a word that was not asked for or has already arrived, is a protocol error. It is dropped, changes nothing
and is counted in ``PROTO_ERR``. A tag is free again, and may be reused, once
every beat asked for under it has arrived.

Writebacks
~~~~~~~~~~

A line's dirty words leave as one writeback: a beat for each word of
``pe_wb_mask``, in ascending word order, with ``pe_wb_last`` on the final beat.
The cache writes back a dirty line that it evicts, and the dirty words that an
invalidation covers. A miss request that is valid on ``pe_miss_valid`` before
the first beat of a writeback of its line is valid may transfer before, between
or after the beats of that writeback. It asks only for words that are not valid,
so never for a word that the writeback carries. Every other miss request for the
line transfers after the writeback's last beat. The engine must accept writeback
beats without waiting for any other channel, and must apply every accepted
writeback beat before it answers a miss request for the same line that
transferred after that beat.

A full-word write to a line that is not held takes a way with no miss request, so
the cache can hold dirty words of a line that the engine never sent it. The
engine must allow for that, and a writeback can arrive for any line.

Invalidations
~~~~~~~~~~~~~

An invalidation clears the valid and dirty bits of the masked words of its line,
whether the line is held, pending a fill, or not held at all. It leaves the
line's tag, so a line whose words are all invalid is still held. A full-word
write to it is a write hit, and its way does not count as an invalid way when a
victim is chosen. Masked words that
are dirty are written back first, and the acknowledgment leaves after their last
writeback beat has transferred. An invalidation of a line whose writeback is
still leaving is acknowledged only after that writeback's last beat. Every
invalidation is acknowledged exactly once, and acknowledgments leave in the order
in which the invalidations were accepted. The port holds one invalidation at a
time, so ``pe_inv_ready`` is low from each transfer until the lookup of that
invalidation is decided, which takes at least three cycles (at most one
invalidation every four cycles), and longer while the update queue has no room
for it. It is also low while the writeback buffer is busy or the acknowledgment
queue is full, and for a few cycles more when a dirty word of the invalidation
sits in the bank of a fill beat. At every other time after the init sweep
``pe_inv_ready`` is high. The engine must accept acknowledgments without waiting for any other
channel.

A miss request that the engine accepts after it has sent an invalidation, and
before it has accepted that invalidation's acknowledgment, is younger than the
invalidation. The acknowledgment therefore does not release the words that such a
miss asks for, and the engine must still count them as held by this cache.

An invalidation of a word that a miss has requested makes the later fill beat of
that word be dropped. This holds for every invalidation decided after the word
counts as asked for (see Miss requests and fills), even one accepted before the
miss request transferred. A read waiting for that word is then requested again from
home. A read or write and an invalidation of the same line may be accepted in
either order relative to each other when both arrive together. Each takes effect
whole, before or after the other, and the cache may choose either order.

Configuration registers
-----------------------

The registers sit on an AXI4-Lite slave clocked by ``cfg_clk``, with 12-bit byte
addresses and 32-bit data. The slave handles one write and one read at a time.
An address that is not a multiple of 4 returns SLVERR, ignores a write and reads
as zero. An aligned address that holds no register returns OKAY, ignores a write
and reads as zero. ``axi_wstrb`` selects the bytes of a write, and a write to a
read-only register is ignored with OKAY.

The address and data of a write may arrive in either order or together.
``axi_bvalid`` rises at the first ``cfg_clk`` edge after both have transferred,
and the register changes at that edge, so the response can transfer at the
second edge. A read samples its register at the edge at which its address
transfers, and ``axi_rvalid`` rises at that edge, so the data can transfer at
the next edge. Every ready of the slave is low while ``cfg_rst_n`` holds
it in reset, and a write or read that has not completed when the reset takes
effect is dropped, its response included.

In the registers below, bits that no field names read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - read, write
     - bit 0 ``ENABLE`` (reset 1), bit 1 ``PARITY_EN`` (reset 1), bit 2 ``COUNT_EN`` (reset 1)
   * - 0x004
     - ``PARITY``
     - read, write 1 to clear
     - bit 0 ``ERROR`` (sticky), bits 15:8 ``COUNT`` (saturates at 255), bits 21:16
       ``LAST_SET``, bits 23:22 ``LAST_WAY``
   * - 0x010
     - ``READ_HIT``
     - read
     - read hits
   * - 0x014
     - ``READ_MISS``
     - read
     - read misses
   * - 0x018
     - ``WRITE_HIT``
     - read
     - write hits
   * - 0x01C
     - ``WRITE_MISS``
     - read
     - write misses
   * - 0x020
     - ``PROTO_ERR``
     - read
     - fill beats dropped as protocol errors

The core sees a change of ``CTRL`` one ``clk`` cycle after the register
changes. ``ENABLE`` at 0 holds ``pb_req_ready`` low. Requests already accepted complete,
and invalidations and fills go on. ``PARITY_EN`` at 0 ignores tag parity.
``COUNT_EN`` at 0 stops the four hit and miss counters.

Writing 1 to ``PARITY.ERROR`` clears ``ERROR`` and ``COUNT``, and leaves
``LAST_SET`` and ``LAST_WAY``. A parity error sets ``ERROR``, adds one to
``COUNT`` and records the set and the lowest failing way. When a clear and a
parity error meet in one cycle, the clear wins for ``ERROR`` and ``COUNT`` and
``LAST_SET`` and ``LAST_WAY`` take the new error. A clear written while the core
is in reset takes effect when the reset ends. An invalidation that
meets a parity error records it too and treats that way as not matching.
Parity bit 0 of a tag way is the even parity of ``tag[13:0]`` and bit 1 that of
``{state[1:0], tag[27:14]}``.

The counters are 32 bits wide, wrap, and are cleared only by ``rst_n``. A request
counts once, at its first lookup. A read is a hit when its word is valid and it
needs to wait for nothing. A write is a hit when its line is held (present or
pending a fill) and it needs to wait for nothing, so a full-word write to an
invalid word of a held line is a hit. Every other first lookup is a miss. A replayed request is not counted
again, and neither is an error response. The counters, ``PARITY`` status and
``PROTO_ERR`` live in the core domain. A write that clears ``PARITY`` takes
effect in the core within 4 ``clk`` cycles of the write response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a bridge write and a fill beat on one word
     - the bridge write wins whenever it takes effect before the beat writes its
       bank. A write that must wait for the beat (a partial write, or any write
       behind an older waiting request) takes effect after it.
   * - a request and an invalidation on one line
     - each takes effect whole, in an order the cache chooses. A read after the
       invalidation misses and is filled again. A write before it has its dirty
       word written back ahead of the acknowledgment.
   * - a hit, a fill beat and a writeback on one bank
     - the hit keeps its latency. The fill beat waits for a cycle in which the
       lookup has another bank, within the bound given in Miss requests and
       fills. A writeback read skips the beat's bank and waits only when it
       needs the word there. All complete.
   * - a fill beat and a miss or an invalidation with a dirty word in the beat's
       bank
     - the fill beat takes its bank first. The miss and the invalidation are
       looked up again a few cycles later and take effect after the beat.
   * - a read waiting for a fill beat and a younger write to the same word
     - the write waits until the read has its value, and the read returns the
       beat's data. In the final revision their responses may leave in either
       order.
   * - a read waiting for a fill beat and an invalidation of its word
     - an invalidation that takes effect before the beat writes its bank drops the
       beat, and the read is answered from a beat asked for again under the same
       tag. In the final revision a read that waits for the beat when the beat
       writes its bank returns the beat's data, and is ordered before an
       invalidation that takes effect in the same cycle or later, even when its
       response leaves after that invalidation. Reads of one word still return
       values in acceptance order.
   * - two requests to one line in consecutive cycles during a miss
     - the second sees the first: a read of the same missing word waits for the
       same fill, a read of another missing word adds it to the same entry, and a
       write of the pending word waits behind the read.
   * - requests to one set with updates queued
     - every lookup sees the set as left by all earlier updates
   * - an invalidation and a dirty victim still being written back
     - the acknowledgment follows the victim's last writeback beat
   * - a miss on a line whose writeback is still leaving
     - the miss request leaves after that writeback's last beat
