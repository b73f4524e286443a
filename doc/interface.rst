Skalica-RUA interface
=====================

Skalica-RUA (top module ``rua``) takes one 128-bit update per core cycle from
four forwarded-clock lanes, combines updates to the same key in four hash-table
banks, and sends evicted and aged entries to the router port as packets of up
to eight records. This page gives everything that can be seen at its ports and
registers. Times are in core cycles (1.0 ns) unless a clock is named.

Ports
-----

=================  =====  =====  ==========  ==================================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  ==================================================
``core_clk``       in     1      \-          core clock, 1.0 GHz
``core_rst_n``     in     1      async       core reset, active low
``rx_clk0..3``     in     1      \-          forwarded lane clocks, 1.0 GHz, both edges used
``rx_data0..3``    in     16     rx_clkN     lane data, double data rate, center-aligned
``rx_rst_n``       in     1      async       lane reset, active low, all four lanes
``rtr_valid``      out    1      core_clk    flit valid, one flit per cycle
``rtr_head``       out    1      core_clk    flit is a packet header
``rtr_data``       out    128    core_clk    flit
``rtr_credit``     in     1      core_clk    one-cycle pulse returns one credit
``cfg_clk``        in     1      \-          register port clock, 100 MHz
``cfg_rst_n``      in     1      async       register port reset, active low
``cfg_req``        in     1      cfg_clk     request, four-phase handshake
``cfg_write``      in     1      cfg_clk     1 = write, 0 = read
``cfg_addr``       in     8      cfg_clk     register word address
``cfg_wdata``      in     32     cfg_clk     write data
``cfg_ack``        out    1      cfg_clk     acknowledge
``cfg_rdata``      out    32     cfg_clk     read data, valid while ``cfg_ack`` is high
``scan_en``        in     1      \-          scan shift enable, 0 in functional mode
``scan_in``        in     13     \-          scan chain inputs
``scan_out``       out    13     \-          scan chain outputs, 0 until the chains are stitched
=================  =====  =====  ==========  ==================================================

The 13 chains are numbered as follows: 0 to 7 core, 8 to 11 lanes 0 to 3, and 12
the register port.

Lane words
----------

Lane *k* carries one 32-bit lane word per ``rx_clkk`` cycle. Bits [15:0] are
presented around the rising edge and bits [31:16] around the following falling
edge. Each bit is valid from 150 ps before to 150 ps after its edge.

=======  ========================================================
Bits     Field
=======  ========================================================
31       sequence bit, toggles every link cycle, equal on all lanes
30       parity, chosen so that the 32-bit word has odd parity
29:0     payload
=======  ========================================================

The four payloads form the 120-bit update payload: update bit *i* is payload
bit *i* mod 30 of lane *i* / 30 (lane 0 holds bits 29:0, lane 3 bits 119:90).

Update format
-------------

===========  ===============================================================
Bits         Field
===========  ===============================================================
39:0         key; bits 39:30 are the destination node
41:40        operation: 0 add (modulo 2^64), 1 unsigned min, 2 unsigned max, 3 OR
105:42       64-bit operand
106          valid; a word with this bit clear is idle and is ignored
119:107      reserved, ignored
===========  ===============================================================

The training marker is the payload ``30'h3A5C_96E1`` on every lane. Its bit 16
on lane 3 (update bit 106) is 0, so a marker is never a valid update.

Alignment
---------

The lane clocks have the core frequency and a fixed, unknown phase. Each lane
word is captured at the pins, resampled on the rising edge and written into that
lane's 16-entry FIFO every ``rx_clk`` cycle while the lane is out of reset.

You start alignment by writing 1 to ``CTRL.ALIGN``. Lock is dropped and the
sender must then send the training pattern on all lanes in the same link
cycles: one marker word followed by idle words (payload zero), repeated every
32 link cycles or more. The lane-to-lane skew of the markers at the pins may be
up to 4 link cycles.

When a search starts or restarts, each lane's read pointer moves to its
synchronized write pointer, so older words are discarded. A write of
``CTRL.ALIGN`` while ``rx_rst_n`` is asserted is ignored, and a lane reset ends a
search.

During the search the aligner reads every lane that is not empty. A lane that
reads a marker after at least 16 idle words in a row, all read since the search
started or restarted, stops and holds it. When all four lanes hold a marker, every lane
is held for one more cycle as margin, and then all four lanes read together from
the next cycle on: ``STATUS.LOCKED`` is set and ``CTRL.ALIGN`` clears. If the
four markers do not all arrive within 8 cycles of the first, all lanes are
released and the search goes on with the next marker. Lock is reached within two marker periods plus
16 cycles of the write when the pattern is present.

Valid updates that arrive after the ``CTRL.ALIGN`` write, before the pattern,
are discarded and never cause a lock. Lane 3 of a valid update is never idle,
and the four held markers lie within 13 link cycles of each other (7 cycles of
window and up to 6 of lane skew and synchronization), so all four come from
the same link cycle at the sender.

Once locked, every lane is read in every cycle and the aligned stream is never
stalled. The update of a cycle is valid when update bit 106 is set, the block is
locked and no lane error is seen in that cycle. While unlocked, the FIFOs are
read whenever they are not empty and no update is valid.

Lane errors
-----------

Each of the following drops lock at once, clears the update valid bit from that
cycle until you align again, sets its bit in ``LANE_ERROR`` and counts one in
``LOCK_LOSSES``. Errors are checked only while locked, except the lane reset.

===============  =========================================================================
Error            Condition
===============  =========================================================================
underflow        a lane is read while its registered empty flag is set (a stopped lane clock)
overflow         a lane's synchronized occupancy exceeds 12 entries
parity           a read lane word has even parity
sequence         the four sequence bits of one read differ
lane reset       ``rx_rst_n`` is asserted (also sets the bits while unlocked)
===============  =========================================================================

Hashing and dispatch
--------------------

Dispatch forms ``x = {operation, key}`` (42 bits) and the 17-bit hash

``h = x[16:0] ^ {x[26:17], x[33:27]} ^ {x[41:34], 9'b0}``

Bank = ``h[1:0]``, home slot = ``h[8:2]``, fingerprint = ``h[16:9]``. Each bank
has a queue of ``QUEUE_DEPTH`` entries. A valid update whose bank queue is full
is dropped and counted in ``UPDATES_DROPPED``. Every other valid update is
counted in ``UPDATES_ACCEPTED``. Dispatch never stalls.

Combining
---------

Each bank is a table of 128 slots. An update probes the four slots home to
home+3 (modulo 128). An entry holds key, operation, value and insertion time.
Entries match on key and operation together, so one key can hold up to four
entries, one for each operation.

* A hit merges the operand into the stored value with the entry's operation.
* A miss inserts the operand as the value, in the first free slot of the window.
* A miss in a full window evicts the oldest entry of the window and inserts in
  its place. The age is kept in ticks of 64 cycles, so entries inserted within
  the same tick are equally old. An age stops at 256 ticks, so all entries of
  that age or more are equally old. Ties go to the lowest probe position (home
  first). The evicted entry goes to the packer.

Updates to one key and operation are merged in arrival order, and the next
update to a key always sees the merged value of the previous one, even in the
next cycle. For every accepted update, its operand reaches the router in exactly
one record, alone or merged with others of the same key and operation. At the
destination, combining all records of one key and operation with that
operation gives the same result as combining all of its accepted updates. The
order of records for one key with different operations, and for different
keys, is free. Records of one key and operation reach the router in the order
in which their entries left the table.

Ageing and flush
----------------

With ``CTRL.AGE_EN`` set, an entry whose age exceeds ``TABLE_TIMEOUT`` ticks is
flushed: it is removed from its table and sent to the packer like a victim. A
scrubber in each bank examines one slot per cycle in turn and stops at an
expired entry until it is flushed. A flush takes only the packer capacity
that the evictions leave. While any table has evicted in the last 32 cycles, a
flush waits until at most four records wait in the victim FIFOs, fewer than
six closed packets wait for the router port and fewer than four flushed
entries are on their way from their bank to the packer, and the banks take
these turns in rotation. A flushed record then reaches the router only in an
intake turn that no bank's evictions need. This pacing is lifted when the
router port is no faster than the evictions: when a victim FIFO has been
full, and when the port has sent 192 flits while the pacing held every flush
back. The evictions then already wait for the packer
or for the port, so a flush takes its turn with them, and updates that the
packer cannot take are dropped and counted. Each case lifts the pacing from
the 2nd to the 32nd cycle after it, and the eviction window also covers the
2nd to the 32nd cycle after the eviction. An expired entry is then flushed
in the next cycle in which the pacing admits the bank's flush, its lookup stage
is idle and at most three of its eight victim entries are in use. If the bank stays busy, the
scrubber takes the lookup stage for one cycle after 16 cycles of waiting in
which the pacing admitted its flush; this also holds for an entry whose key is updated in
every cycle. Updates in flight to the flushed entry are merged into the flushed
value, and later updates of that key start a new entry. An entry is flushed no
earlier than its timeout. In a bank with idle lookup cycles it is flushed
within 128 cycles plus one tick after it; in a bank that is busy in every cycle
each expired entry ahead of it in the scan can add 16 cycles, so the bound
there is 128 x 16 cycles plus one tick. Both bounds hold while the router port
returns credits faster than the evictions need them. At a port that is no
faster than the evictions, each flush can also wait for the time that the
router port takes to send 256 flits, until the pacing is lifted and a victim
entry is free. An expired entry is then flushed within 128 cycles, plus that
time, plus one tick after its timeout in a bank with idle lookup cycles, and
in a busy bank each expired entry ahead of it in the scan can add 16 cycles
plus that time. A busy bank's turn needs 16 cycles in which the pacing
admitted its flush, and a pacing that lifts for single cycles in that time
gives one of them each time, so each such wait can then repeat up to 16 times. An age stops at 256 ticks, whatever the scrubber waits for
and however long the router port holds its credits, so every
``TABLE_TIMEOUT`` from 0 to 255 works.

Writing 1 to ``CTRL.FLUSH`` flushes every valid entry of every table, whatever
its age, and then closes every open packet. Every update accepted before the
write is in a record of that flush or of an eviction, so the tables are empty
when the flush completes if no update arrived during it. ``STATUS.FLUSH_BUSY``
stays set until the last closed packet has entered the send queue. Updates that
arrive during a flush are handled as usual, and each one is either in a record
of the flush or in the table afterwards. Because the flush uses only spare
packer capacity, it causes no drops under the workload; as at any time, an
update can still be dropped and counted when the packer cannot keep up. Every packet is
seven flits and keeps one of the 32 packet descriptors until its last flit is
sent, so a flush completes only after all but 32 of its packets have been sent.
Its packets are those waiting to be sent at the write and those closed before
the flush completes. When the router port returns credits, the banks have
idle lookup cycles and the tables do not evict, a flush completes within 1,000
cycles of the write, or within 7 x (packets - 32) + 50 cycles where that is
longer. A full table flushed
into one-record packets (records for more than 16 nodes, or a short
``PACKET_TIMEOUT``) therefore takes about 3,400 cycles. In any case a flush
completes within 128 x 16 cycles plus the time that the router port takes to
accept its packets, and at a port that is no faster than the evictions each
valid entry can add the time that the port takes to send 256 flits. Under the
workload the tables evict in every cycle, so a
flush takes the port capacity that the evictions leave and completes within
2,000 cycles. A write of 1 while a flush is busy is ignored.

Packets
-------

Victims and flushed entries become records of 96 bits:
``{operand[63:0], operation[1:0], key[29:0]}``. Record *j* (0 to 7) of a packet
lies at payload bits [96j+95:96j], so a packet payload is 768 bits and fills six
128-bit data flits. Flit *f* (0 to 5) carries payload bits [128f+127:128f].
Unused record positions are zero.

A record goes into the open packet of its destination node, or opens a new one.
Up to 16 packets are open, one per node. A record for a seventeenth node closes
the open packet that was written least recently, then opens its own. A packet is
closed when it holds eight records, when it has been open for ``PACKET_TIMEOUT``
cycles, or by a flush. A packet's deadline is set from ``PACKET_TIMEOUT`` when
its first record is taken, and a later write does not move it. A packet opened
while ``PACKET_TIMEOUT`` is 0 has none. Closed packets are sent in the order in
which they were closed.

Every packet is seven flits: a header flit with ``rtr_head`` set, then exactly
six data flits, whatever its record count. A data flit that holds no record
carries zeros. Header flit:

=========  ===================================================
Bits       Field
=========  ===================================================
9:0        destination node
13:10      record count, 1 to 8
15:14      source link, ``CTRL.LINK_ID`` as the header flit is sent
127:16     zero
=========  ===================================================

Router port
-----------

``rtr_valid``, ``rtr_head`` and ``rtr_data`` leave flip-flops, and
``rtr_credit`` enters one. A flit is sent in a cycle with ``rtr_valid`` high,
and each flit uses one credit. The credit count is zero after ``core_rst_n``;
write the router's buffer depth (1 to 63) into ``CREDIT`` once the router's
input port is empty. A write to ``CREDIT`` sets the count to the written value;
credits returned and flits sent in the same cycle as that write are not counted.
Each cycle with ``rtr_credit`` high returns one credit. Credits returned while
the core is in reset, including the internal reset's last four cycles, are
ignored. With twelve credits and a credit loop of up to nine cycles the port can
send one flit every cycle.

When the packer runs out of free rows or packet descriptors, it stops taking
records. The victim FIFOs fill, evictions wait, the bank queues fill and
dispatch drops and counts updates. No record is ever lost.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. Raise ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and only while
``cfg_ack`` is low. The block performs the access in the core domain and raises
``cfg_ack``; for a read, ``cfg_rdata`` is valid from that edge until ``cfg_ack``
falls. Drop ``cfg_req`` after ``cfg_ack`` rises; ``cfg_ack`` then falls, and
the next request may be raised once it is low. Keep the request fields stable
until ``cfg_ack`` rises. An access takes five ``cfg_clk`` cycles from request
to acknowledge while the core is out of reset, and ``cfg_ack`` falls four
cycles after ``cfg_req``.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Unlisted addresses read as zero
and ignore writes. RO registers ignore writes. All counters are 32 bits, wrap
at 2^32, and are cleared to zero by any write.

=======  ======================  ======  ===========  ==========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  ==========================================================
0x00     ``ID``                  RO      0x5255_4101  block identifier
0x01     ``CTRL``                RW      0x0000_0000  [0] ALIGN, write 1 to align (a 0 has no effect),
                                                      reads 1 until locked; [1] AGE_EN; [2] FLUSH,
                                                      write 1 to flush (a 0 has no effect), reads as
                                                      FLUSH_BUSY; [5:4] LINK_ID
0x02     ``STATUS``              RO      0x0000_0000  [0] LOCKED; [1] ALIGN_BUSY; [2] FLUSH_BUSY
0x03     ``LANE_ERROR``          W1C     0x0000_0000  [3:0] underflow, [7:4] overflow, [11:8] parity,
                                                      [15:12] lane reset, each by lane; [16] sequence
0x04     ``TABLE_TIMEOUT``       RW      0x0000_0010  [7:0] table timeout in ticks of 64 cycles
0x05     ``PACKET_TIMEOUT``      RW      0x0000_0100  [15:0] packet timeout in cycles, 0 = none
0x06     ``CREDIT``              RW      0x0000_0000  [5:0] credit count; a write loads it
0x07     ``ROWS``                RO/W    0x0000_0000  [7:0] packer rows in use; [23:16] peak since the last
                                                      write (a write sets the peak to the present
                                                      count); 128 rows in all
0x10     ``UPDATES_ACCEPTED``    CNT     0            valid updates queued
0x11     ``UPDATES_DROPPED``     CNT     0            valid updates dropped on a full queue
0x12     ``LOCK_LOSSES``         CNT     0            lane errors that dropped lock
0x13     ``HITS``                CNT     0            updates merged into an entry
0x14     ``INSERTS``             CNT     0            updates that created an entry
0x15     ``EVICTIONS``           CNT     0            entries evicted by a full window
0x16     ``FLUSHES``             CNT     0            entries flushed by age or command
0x17     ``REPLAYS``             CNT     0            fingerprint matches of another key
0x18     ``PACKETS``             CNT     0            packets sent (header flits)
0x19     ``FLITS``               CNT     0            flits sent
0x1A     ``RECORDS``             CNT     0            records sent
0x1B     ``RESIDENCE``           CNT     0            sum over entries removed from the tables of the
                                                      cycles from the lookup of their insert to that of
                                                      their removal, plus 3, each modulo 2^22
=======  ======================  ======  ===========  ==========================================================

``HITS`` counts updates that merged into an existing entry or into an update in
flight; ``INSERTS`` counts the rest of the accepted updates once they pass the
lookup stage.

Resets
------

All resets are active low and may be asserted at any time. Each one is
synchronized into every domain it reaches: two synchronizer flops with
asynchronous reset, then two ordinary flops, so that both its assertion and its
release reach the logic on a clock edge. Logic is therefore in reset from the
third edge of its clock after assertion until the fourth edge after release.

==============  ========================================================  ==============================
Reset           Effect                                                    Minimum assertion
==============  ========================================================  ==============================
``core_rst_n``  all core logic: registers, counters, tables, queues,      16 ``core_clk`` cycles
                packer, credit count (zero); lane FIFO read halves and,
                through their own copies, the write halves; lock drops
``rx_rst_n``    lane FIFO write halves, and through the core copy the     16 cycles of every ``rx_clk``
                read halves; lock drops and the lane reset error is set
``cfg_rst_n``   register port, both halves of the handshake; registers    8 ``cfg_clk`` cycles
                keep their values
==============  ========================================================  ==============================

The clocks that a reset reaches must run while it is asserted. With all three
asserted together, the longest minimum applies.

No port accepts a transfer while the logic behind it is in reset. Lane words
are discarded until you align again. A register request raised while the port
or the core is in reset is held by the handshake and performed after both are
out of reset. A register access is performed exactly once. A core reset during
an access does not disturb the handshake: an access that has not reached the
core is performed after the reset, and an acknowledge already raised keeps its
read data. A ``cfg_rst_n`` during an access abandons it; the access is then
performed once or not at all.

Where requests meet
-------------------

==============================================  ============================================================
Case                                            Outcome
==============================================  ============================================================
Two updates to one key and operation in         merged in arrival order; the second sees the first's result
consecutive cycles
One key with different operations               separate entries; record order at the destination is free
Flush of an entry with updates in flight        flushed value includes every update before the flush;
                                                later updates start a new entry
Eviction of an entry with updates in flight     the victim includes every update that passed the lookup
                                                stage before the eviction; an update of the victim that a
                                                fingerprint match sent back starts a new entry; later
                                                updates of the evicted key start a new entry
Fingerprint match of a different key            the update retries its lookup one cycle later without that
                                                slot; updates of the same key behind it stay behind it
Scrubber and an update in one cycle             the update, and any retried update, has the lookup stage
                                                unless the scrubber has waited 16 cycles in which the
                                                pacing admitted its flush
Counter increment and a write to it             the write wins: the counter reads 0
``CREDIT`` write and a credit or flit           the written value wins
``LANE_ERROR`` clear and a new error            the new error's bit stays set
Flush command and updates                       each update accepted before the write is flushed or
                                                evicted; each later one is flushed or stays in the table,
                                                exactly once
Seventeenth node                                the least recently written open packet closes first
Two banks' victims in one cycle                 taken in round-robin order; order at the destination is free
==============================================  ============================================================
