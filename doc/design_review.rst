Design review
=============

The plan was reviewed against the specification by working concrete cases
through it: area and pins against the floorplan, timing and power budgets,
clocks and resets, and the design's own hazards. Each fault below was shown by
a failing case, and the fix is now in the specification. A critical fault
loses data or misses the throughput target in normal operation, a high one
does so in a reset, an error or a corner case, or leaves a budget that cannot
be met, and a medium one leaves a check or a margin short.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Distinct keys at one update per cycle give one victim per cycle, and
       the packer intake took one record per cycle. A lost intake cycle was
       never recovered and a victim had nowhere to wait.
     - critical
     - A victim FIFO per bank, reserved in L before an eviction or flush
       (eight entries, DR-15). The intake takes a second record in a cycle
       when the first fills its packet (8/7 capacity). Back-pressure ends in
       counted drops at dispatch, never in a lost record.
     - |workload| with ageing on (1,000 updates per kcycle), and |credits|
       (drops counted, every accepted update delivered once)
   * - DR-2
     - Sixteen nodes in rotation close sixteen packets within sixteen
       cycles. Fixed six-row packet slots ran out from cycle 136, and with
       random nodes and a nine-cycle credit loop all 21 slots filled within
       10\ :sup:`4` to 10\ :sup:`5` cycles.
     - critical
     - Rows come from a free-row list as records reach them and are freed
       as they are read. Descriptors hold row numbers. The send decision
       uses the credit flop directly, and twelve credits cover the
       nine-cycle loop.
     - |rotation| (nodes in strict rotation), and the peak of ``ROWS``
       printed at the end of |workload|
   * - DR-3
     - The scrubber read an expired entry, a hit followed it in L, and the
       directory was cleared one cycle later. A second update followed into
       a slot marked free, the next miss overwrote it, and its operand was
       lost. An eviction of the same slot sent the key twice.
     - critical
     - A flush is an eviction without insert, decided in L on the
       directory's age, which clears the valid bit in L and is never a
       follow target.
     - the bank model, and |combine| with a hot key while its entry ages out
   * - DR-4
     - A stopped ``rx_clk2`` or ``rx_rst_n`` alone left the read half
       running, so stale lane-2 words were merged with fresh lanes under a
       set valid bit, and the pointers were never re-centred.
     - critical
     - Either reset holds a lane FIFO as a unit. Underflow, overflow,
       sequence mismatch, parity error and lane reset drop lock at once and
       clear the valid bit until the next alignment. Every lane word has a
       sequence bit and a parity bit.
     - |resets| (``rx_rst_n`` alone in traffic, ``core_rst_n`` alone, both),
       and |lanes| (a lane clock stopped, a parity error, a sequence slip)
   * - DR-5
     - Eight-entry lane FIFOs with two-flop synchronizers and registered
       flags allowed one entry of skew. A skew of two or three entries
       overflowed the early lane, and a lane locked without margin underflowed
       when its synchronizer resolved late.
     - high
     - Sixteen-entry FIFOs, one entry of margin after the markers meet, and
       underflow only on a read past the synchronized write pointer.
     - |lanes| and every other run, each with its own random lane phases
       and skews of up to four link cycles, kept locked to the end
   * - DR-6
     - A core reset cut a packet after three data flits and restored the
       credit count while the router still held six flits.
     - high
     - The credit count is zero after ``core_rst_n`` and is loaded by a
       register write once the router port is empty. The router port is
       reset with ``core_rst_n`` (integration notes).
     - |resets|, core reset alone during a packet with the router model
       reset with it, checking for credit overrun
   * - DR-7
     - A core reset cleared the held read data after the acknowledge had
       left, so ``cfg_ack`` returned zero data as good, and a write could be
       applied twice.
     - high
     - The core half of the handshake follows a core copy of ``cfg_rst_n``,
       starts no access while the core is in reset and keeps a raised
       acknowledge's data. Read data is captured in ``cfg_clk`` flops before
       ``cfg_ack`` rises.
     - |reset_access|, core reset in each cycle of a register read and a
       write
   * - DR-8
     - A 55 um bank band held 6,777 um\ :sup:`2` of macros and cells (71%,
       about 90% after scan and repair) while the rest of the block sat near
       39%.
     - high
     - Band widths follow from each band's synthesized area (about 8, 15, 72
       and 21 um, est.), and the CI floorplan check holds each band's
       utilization.
     - CI floorplan check (band utilization at the start and after
       placement)
   * - DR-9
     - Stitching by placement alternated ``SDFH`` and ``SDFL``, and each
       step from a rising-edge flop to a falling-edge one shortened the
       chain by a cycle.
     - medium
     - Each lane chain takes all its ``SDFL`` flops first, then its ``SDFH``
       flops, and the CI scan check holds the order.
     - CI floorplan check (chain order); the scan shift simulation is
       not written yet
   * - DR-10
     - The macro Liberty charges about 5.4 mW with free-running clocks, and
       sign-off adds 2.5 mW, so each macro counts about 8 mW, not 2.5.
     - medium
     - Each macro's clocks are gated with its enables, and the straps over
       each macro are sized for 8 mW.
     - sign-off power and IR drop checks, not run yet
   * - DR-11
     - Four entries of one coarse age tie, and the lowest probe position may
       hold the entry inserted a cycle before.
     - medium
     - The age tick and width follow from the table timeout's range, and the
       specification states the eviction order's resolution (one tick, ties
       to the lowest probe position).
     - |evict|, whose expected victims follow that resolution
   * - DR-12
     - A read of a slot with two pending writes must take the younger one,
       which the plan did not state.
     - note
     - The pending-data rule names the youngest write.
     - the bank model and |combine| (same-key updates back to back)
   * - DR-13
     - A key updated in every cycle was never aged out, and a flush command
       missed it, because the scrubber needed an idle L cycle and skipped
       slots that P, M or W target.
     - high
     - After 16 busy cycles the scrubber takes L for one cycle. It may take a
       slot that updates in flight target, and its data include theirs by
       the pending-data rule. Later updates of that key start a new entry
       instead of following.
     - |combine|, |flush|
   * - DR-14
     - An asynchronous reset assertion drove synchronous resets directly,
       so running logic could capture the reset edge in part, some registers
       of a domain a cycle before others.
     - high
     - Every reset synchronizer's output passes through two ordinary flops
       of its domain before it drives synchronous resets, so assertion is
       synchronized too. The minimum reset lengths include this delay.
     - |resets| at the minimum lengths, alone and together
   * - DR-15
     - Two victim FIFO entries per bank allow one eviction every two cycles,
       because an entry reserved in L at t is filled in W at t+3 and leaves
       at t+4 at the earliest. Eleven consecutive updates to one bank drop
       one.
     - high
     - Eight entries per bank. The reservation loop is part of the
       throughput budget and of the packer's area.
     - |burst|
   * - DR-16
     - The length of a partly filled packet was left open, in conflict with
       the seven-flit format.
     - high
     - Every packet is seven flits. Data flits without an allocated row
       carry zeros and neither read nor free a row.
     - |packets|

The flush pacing at a slow router port and the age marker were reviewed in
the same way after they were built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - A port exactly as fast as the evictions: CREDIT 2 with each credit
       back 4 cycles after its flit (one packet per 28 cycles),
       ``PACKET_TIMEOUT`` 1, ten evicting keys to one window and then one
       every 28 cycles. Eight or nine closed packets stand in the send queue,
       no victim FIFO fills, and ``flush_room`` stays low, so an expired
       entry in an idle bank and a flush command wait for as long as the
       traffic lasts.
     - high
     - The packer counts the flits sent while ``flush_room`` is low and, at
       192, holds it high for 31 cycles, as after a full FIFO. Under the
       workload the flag is low for at most 104 flits in a row, so the rule
       does not act there.
     - |combine| (``test_ageing_equal_port``)
   * - DR-18
     - An update kept in L keeps the window that it read. With the credits
       withheld and the victim FIFO full, an evicting update that waits in L
       for over 84 ticks sees the old mark of an entry as it was at the read,
       so an entry past 512 ticks reads young there and a younger one is
       evicted.
     - medium
     - Each slot of the window kept in L, and of P's copy for a replay,
       takes its own old mark when its age reaches 256 ticks.
     - |combine| (``test_evict_kept_window``)
   * - DR-19
     - Under the workload the packer intake stops for about 16 cycles while
       a flush command closes the open packets, and eight evictions of one
       bank in that time fill its victim FIFO, which lifts the pacing for 31
       cycles. The packer page had said that no FIFO fills under the
       workload.
     - low
     - The intake goes on while a flush closes its packets (DR-21).
     - |workload|, |flush|
   * - DR-20
     - ``flush_room`` leaves a flop fed by the two 32-cycle timers, so a full
       FIFO or an eviction in cycle *t* acts in cycles *t* + 2 to *t* + 32,
       where the pages said "the last 32 cycles".
     - low
     - The interface and the packer page give the cycles.
     - \-
   * - DR-21
     - Flush commands under the budget workload dropped one or two updates in
       about one run in eleven. One opening of ``flush_room`` admitted up to
       a dozen flushed records, since the flag was registered from counts
       that left out the flushes of the last three cycles. Once queued, the
       flushed records took round-robin intake turns like evictions, the
       intake stopped for about 16 cycles while the flush closed its
       packets, and a bank with a run of evictions was served one cycle in
       three or four, so its queue overflowed. A bank that waited for room
       also took a busy lookup stage after 16 cycles.
     - high
     - Each bank flushes only with a grant. The packer counts the flushed
       entries from their grant until the intake has taken them and keeps
       at most four admitted. While the pacing holds, the intake serves
       FIFOs with three or more entries first and FIFOs with only flushed
       records last. The close of a flush leaves the intake running, and
       the forced turn counts cycles with a grant.
     - |flush| (``test_flush_budget``)

.. |workload| replace:: bench run ``workload``
.. |combine| replace:: bench run ``combine``
.. |flush| replace:: bench run ``flush``
.. |burst| replace:: bench run ``packer`` (burst part)
.. |packets| replace:: bench run ``packets``
.. |resets| replace:: bench run ``resets``
.. |reset_access| replace:: bench run ``reset_access``
.. |credits| replace:: bench run ``packer`` (credit part)
.. |rotation| replace:: bench run ``rotation``
.. |lanes| replace:: bench run ``lanes``
.. |evict| replace:: bench run ``evict``
