Combine bank
============

Each of the four combine banks (``rua_bank``) is a hash table of 128 slots that
merges one update per cycle. The key macro holds ``{insert_time[21:0],
operation[1:0], key[39:0]}`` for each slot and the value macro holds the 64-bit
value. A directory in flip-flops (``rua_bank_dir``) holds a valid bit, the 8-bit
fingerprint, a 9-bit stamp and an old mark per slot, so that a lookup never has
to probe the macros. The merge datapath is ``rua_merge``.

Ports
-----

=================  =====  =====  ===========================================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================================
``req_valid``      in     1      queue head is valid
``req_data``       in     122    queue head: flush epoch [121], fingerprint [120:113],
                                 home [112:106], operand [105:42], operation [41:40],
                                 key [39:0]
``req_pop``        out    1      the head is taken in this cycle
``now``            in     22     free-running core cycle count
``age_en``         in     1      ``CTRL.AGE_EN``
``table_timeout``  in     8      ``TABLE_TIMEOUT``, in ticks of 64 cycles
``flush_start``    in     1      one-cycle pulse, starts a flush pass
``flush_done``     out    1      the pass has finished and its last entry has been pushed;
                                 cleared by ``flush_start`` and by reset
``flush_grant``    in     1      this bank may issue a flush in this cycle
``flush_wanted``   out    1      the scrubber has found a slot to flush
``flush_issued``   out    1      a flush is in P
``vic_push``       out    1      one victim or flushed entry on ``vic_data``
``vic_data``       out    128    ``{insert_time[21:0], value[63:0], operation[1:0], key[39:0]}``
``vic_pop``        in     1      the packer removed one entry of this bank's victim FIFO
``stat_*``         out    1      one-cycle event pulses (hit, insert, evict, flush, replay)
=================  =====  =====  ===========================================================

``req_pop`` is combinational and depends on the replay decision of the probe
stage, which is late in the cycle. Every other output leaves a flip-flop.

Pipeline
--------

An update passes through five stages, one cycle each. Nothing stalls between L
and W, so the read of a slot is never more than three cycles before the last
write that it must see.

=====  ======================================================================
Stage  Work
=====  ======================================================================
F      The queue head is popped into the lookup register. Its directory
       window (slots home to home+3, modulo 128) is read into a register at
       the same edge.
L      The window is searched, the update is compared with the updates in
       P, M and W, a slot is chosen, and the directory write is registered.
       Both macros sample the chosen slot at the edge that ends L.
P      Macro data arrives. A fingerprint hit is confirmed on key and
       operation. The old key word and value are captured with the
       pending-data rule below.
M      The operand is merged into the stored value (add modulo 2^64,
       unsigned min, unsigned max, OR), or replaces it for an insert.
W      The key word (inserts and evictions) and the value word are written.
       A victim or flushed entry is pushed to the victim FIFO.
=====  ======================================================================

The window register is read from the directory for the request that will be in
L next, which is the parked request if there is one and otherwise the queue
head. A request that stays in L keeps its window, and the last directory write
is forwarded into the window in L. The directory write is decided only in L, so
this single forward keeps the window exact. The age marker's marks do not
reach a kept window, so each slot of the window in L, and of the copy that P
keeps for a replay, takes its own old mark when its age reaches 256 ticks.
An update can therefore wait in L for any time without an age coming round.

The write decided in L is held for one cycle in the directory write register
and reaches the array at the edge that ends the following cycle. Every read of
the directory (the window read and the scrubber's read) returns the slot with
the held write applied on top of the array, so the directory behaves as if it
were written at the edge that ends L.

Lookup
------

You can predict the outcome of a lookup from these rules, applied in order:

1. **Follow.** If the update has the key and operation of an update in P, M or
   W, it takes the slot of the youngest of them and writes no directory entry.
   It merges into that update's result. If the youngest match may not be
   followed (see Flush below), the update does not follow at all.
2. **Hit candidate.** Otherwise the first valid slot of the window whose
   fingerprint matches and that is not masked by an earlier replay is read.
3. **Insert.** Otherwise the first free slot of the window is taken.
4. **Evict.** Otherwise the oldest entry of the window is evicted and replaced.

The stamp of a slot is ``now[14:6]`` in the L cycle of its insert, and the key
word carries the full ``now`` of the same cycle as ``insert_time``. The age of
an entry is ``(now[14:6] - stamp) mod 512`` ticks, held at 256 once it reaches
256 or once the age marker has marked the slot old. The oldest entry is the one
with the largest age, and among equal ages the one at the lowest probe position
(home first). Entries inserted within one 64-cycle tick are therefore equally
old, so are all entries of 256 ticks or more, and the eviction order only
resolves whole ticks.

An eviction, and also a flush, reserves one entry of the victim FIFO in L. The
bank counts free entries itself: the count starts at ``VICTIM_DEPTH`` after
reset, falls by one for each reservation and rises by one for each ``vic_pop``.
When it is zero, an update that must evict stays in L and the queue is not
popped. Hits, inserts and follows never wait for a reservation.

Pending data
------------

A read of a slot takes the youngest pending data for that slot, key word and
value alike. For a reader whose L cycle is *t*:

=============  =============================================================
Cycle          Source, first match wins
=============  =============================================================
P (*t* + 1)    key word only: the update in M if it inserts or evicts into
               the slot
P (*t* + 1)    the W register, if it writes the slot
P (*t* + 1)    the last written word, if it wrote the slot at the edge that
               ended *t* (the macro returns the old word in that case)
P (*t* + 1)    the macro
M (*t* + 2)    value only: the W register, if it writes the slot
M (*t* + 2)    what was captured in P
=============  =============================================================

A follower needs nothing else, because the same rule gives it the result of
the update that it follows, whether that update is one, two or three stages
ahead. A flush writes neither macro, so it is skipped as a source.

Replay
------

When P finds that a fingerprint hit holds a different key, the update goes
back to L in the next cycle with that probe position added to its 4-bit mask,
and ``stat_replay`` pulses. The update in L in that cycle is handled as
follows:

* If it has the same key and operation as the replayed update, it is parked in
  the hold register and enters L again right after the replayed update, which
  it will then follow.
* If it can proceed otherwise, it proceeds.
* If it has to stay in L (no reservation for an eviction, or the scrubber takes
  L), it is parked as well.

The hold register is empty whenever a replay occurs, because the parked
request enters L as soon as the replayed update leaves it.

Scrubber and flush
------------------

A scan pointer examines one slot per cycle in turn. A valid slot is wanted for a
flush when ``age_en`` is set and its age exceeds ``table_timeout``, or, during
a flush pass, whatever its age. The pointer stops while a flush is waiting and
moves on in the cycle in which the flush issues.

An age marker in the directory steps over the slots one per cycle and never
stops, so it passes each slot every 128 cycles. It marks a valid slot old
when the two top bits of its stamp equal ``now[14:13] + 1``, that is, when
the stamp lies three 128-tick eras behind. The age is then 257 to 511 ticks,
and the marker passes the slot 64 times within that window, so a 9-bit age is
marked before it can come round at 512 however long the scrubber waits. Each
mark is a flop of its own, cleared by every directory write to the slot. The
marker reads the slot with the write of the cycle, like the other reads.

A flush issues in L only while ``flush_grant`` is high, in one of two ways:

* in a cycle in which L holds no update and fewer than half the victim
  entries are in use (reserved or not yet popped), so that the flush leaves
  half of them to evictions,
* after it has waited for 15 cycles with ``flush_grant`` high, in the next
  cycle with a grant in which one victim entry is free, whether L is busy or
  not.

It therefore issues no later than the 16th cycle with a grant after the slot
was found unless the victim FIFO is full. When it takes a busy L, the update
in L stays there and the queue is not popped for that cycle. The packer gives
every bank a grant in every cycle while no table has evicted in the last 32
cycles, while a victim FIFO has been full in the last 32 cycles, and after the
router port has sent 192 flits in a row with the pacing closed. Otherwise it
grants only while at most four records wait in its victim FIFOs and fewer than
six closed packets wait for the router port, only the banks whose
``flush_wanted`` is set, in turn, and only while at most four flushed entries
are admitted, from their grant to the cycle after it takes their records.
A bank whose lookup stage is idle therefore flushes in its first cycle with a
grant, and only a bank that is busy in every one of them takes L.

A flush clears the valid bit in L, reads both words with the pending-data rule
and pushes the entry in W. It therefore includes every update in P, M and W to
that slot. Those updates, and the ones in flight to a slot that an eviction
takes, are marked so that they cannot be followed. A later update of the same
key misses in the directory and starts a new entry. A flush is never a follow
target.

The other victim entries are kept for evictions. If a flush pass took a
reservation in every idle cycle, it would keep the victim FIFO full while the
packer drains it. Each eviction would then wait in L for a ``vic_pop``, and a
run of evicting updates to one bank would overflow its queue during the flush.
Under the workload the evictions alone keep the packer intake and the router
port busy seven cycles in eight, so four banks flushing in their idle cycles
would fill the rows and the send queue behind them. The grants limit the
flushes to what the packer leaves while the tables evict, and its grants keep
a handful of them in flight at a time. When the router port
is slower than the evictions, evictions wait for victim entries and a victim
FIFO fills. When it is exactly as fast, the send queue stays long and the
packer counts the flits sent without a turn for the flushes. In both cases the
flushes then take their turns with the evictions, as the ageing and flush
bounds need, and the updates that the packer cannot take are dropped and
counted.

A waiting flush is dropped when the slot is written in L before the flush
issues (an eviction replaced it), and when ``age_en`` is cleared outside a
flush pass.

``flush_start`` turns the bank's flush epoch and arms a pass. The pass starts
once no update of the old epoch is in the queue head, the hold register, L or
P, so every update accepted before the command has claimed its slot in L and
cannot be sent back to it. It is then 128 consecutive examinations from the
current scan position, with the same wait rule, and it takes the updates
still in M and W with the pending data. ``flush_done`` is set once all 128
slots have been examined, no flush is waiting and no flushed entry is still in
P, M or W.

Entries expire at most 128 + 16 cycles plus one tick after their timeout when
they are found one at a time. If several entries of a busy bank wait at once,
each one can add up to 16 cycles, because the scan pointer stops while a flush
waits. A flush pass over a full table of a bank that is busy in every cycle can
therefore take up to 128 x 16 cycles.

Events
------

Each pulse is asserted in the cycle after the update leaves M, so an update
that is replayed is counted once, when it finally merges or inserts.

===============  ==============================================================
Pulse            Event
===============  ==============================================================
``stat_hit``     a confirmed hit or a follow
``stat_insert``  an insert, with or without an eviction
``stat_evict``   an eviction
``stat_flush``   an entry flushed by age or by a flush pass
``stat_replay``  a fingerprint hit on a different key, asserted in the cycle
                 after P found it
===============  ==============================================================

Timing
------

The two single-cycle loops are built for the 1.0 GHz clock as follows:

* The directory loop in L starts from registers only and ends at the
  directory write register. The window is read one cycle early, the forward
  flag of each probe position is compared while the fingerprints and ages of
  both sources are computed, and the forward flag selects last. The directory
  is held as four columns of 32 slots (slot *s* in column ``s mod 4``), so a
  window needs one 32:1 read per column.
* The tick for stamps and ages is a register in the bank, loaded with
  ``(now + 1)[14:6]`` and cleared by the reset that also clears ``now``, so
  that it equals ``now[14:6]`` in every cycle out of reset. The loop then does not start at the cycle counter, which is
  placed in the register block at the south edge.
* The merge loop in M runs a Kogge-Stone adder and a tree comparator side by
  side after the one bypass multiplexer, and selects by operation.

In P, the key comparison is made separately for each pending source, so only
one comparator waits for the macro data.

Each directory slot is written through its own clock gate, whose test enable
is ``scan_en``. This replaces an enable multiplexer on each of the 2,304
directory flip-flops. The gate's clock pin is ahead of the flops that it clocks
in the tree and its enable needs a longer setup than a flop, so the enables
and the written data are decoded from the directory write register alone. An
enable decoded from the lookup decision missed setup by more than 100 ps at
the slow corner after clock tree synthesis.
