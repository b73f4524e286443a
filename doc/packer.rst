Packer
======

The packer (``rua_packer``) takes the entries that the four banks evict or
flush, gathers them by destination node into packets of up to eight records,
keeps the packets in two ``fakeregfile_128x64`` macros, and sends each packet to
the router as seven flits under credit control. Sixteen packets can be open at a
time, one per node. The formats of records, packets and flits are those of the
interface specification (Packets, Router port). This page describes how the
packer reaches them and what you can expect at its boundary.

Ports
-----

===================  =====  ==========  ==================================================
Port                 Dir    Width       Function
===================  =====  ==========  ==================================================
``clk``, ``rst``     in     1           core clock, synchronous reset (active high)
``scan_en``          in     1           test enable of the macros and clock gates
``vic_push``         in     4           one entry pushed into the bank's victim FIFO
``vic_flushed``      in     4           the pushed entry is a flushed one (each bank's ``stat_flush``)
``evicting``         in     1           a table evicted an entry (any bank's ``stat_evict``)
``vic_data``         in     4 x 128     {insertion time [127:106], value [105:42],
                                        operation [41:40], key [39:0]}
``vic_pop``          out    4           one entry has left the bank's FIFO
``now``              in     22          cycle count
``packet_timeout``   in     16          packet timeout in cycles, 0 = none
``link_id``          in     2           source link written into every header
``flush_start``      in     1           start a flush (pulse)
``bank_flush_done``  in     4           each bank's flush pass is over (level)
``flush_done``       out    1           the flush is complete (pulse)
``flush_grant``      out    4           each bank may issue a flush in this cycle
``flush_wanted``     in     4           each bank's scrubber has a slot to flush
``flush_issued``     in     4           each bank has a flush in its probe stage
``credit_load``      in     1           load ``credit_value`` into the credit count
``credit_value``     in     6           value to load
``credit_count``     out    6           credit count
``rows_in_use``      out    8           macro rows held by packets, 0 to 128
``stat_packet``      out    1           a header flit is on the port
``stat_flit``        out    1           a flit is on the port
``stat_records``     out    4           record count of that header, else 0
``rtr_credit``       in     1           one credit returned
``rtr_valid``        out    1           flit valid
``rtr_head``         out    1           flit is a header
``rtr_data``         out    128         flit
===================  =====  ==========  ==================================================

``rtr_valid``, ``rtr_head`` and ``rtr_data`` leave the flit register directly,
and ``rtr_credit`` is captured in a flop before it is used, so the packer adds
nothing to the router port budgets but one clock-to-output and one setup time.
``stat_flit``, ``stat_packet`` and ``stat_records`` come from their own flops and
change in the same cycles as the port.

Victim FIFOs
------------

Each bank has a FIFO of ``VICTIM_DEPTH`` entries (8 in ``rua``). An entry keeps
the value, the operation and the key, and the insertion time is left to the
counters. A push is visible to the intake in the next cycle. ``vic_pop`` is
registered, so it pulses in the cycle after the entry was taken. The bank must
count its own reservations and must never push into a full FIFO, because the
packer has no overflow check.

Intake
------

In every cycle the intake looks at the heads of the non-empty FIFOs in
round-robin order and considers the first two of them. While the flush pacing
holds (below), the FIFOs with three or more entries come first, then those
that hold an eviction, and those that hold only flushed records come last.
A bank with a run of evictions is then served at the rate at which it evicts,
and a flushed record takes only a turn that the evictions leave. Each FIFO
entry keeps a flag for a flushed record for this. It compares each head's
node (key bits 39:30) with the nodes of the sixteen open packets. A record joins
the open packet of its node, or opens a new packet in a free slot. If all
sixteen slots are open and none matches, the packet written least recently is
closed and the record opens its own packet in that slot.

A record that becomes record 7 of its packet (the filling record) is not written
to the macros. It is kept in a four-entry hold queue and placed over bits 127:32
of the packet's last row when that row is sent. Because the write port is then
free, a second record can be taken in the same cycle. The intake therefore takes
a second record in a cycle in which one of the two is a filling record and the
other is written. The second record may open a packet only in a free slot, and
it is never taken in the same cycle as a timeout or flush close, nor when it
belongs to the first record's packet. When the hold queue is full, a filling
record is written like any other record. This keeps the intake running, but
without the second record in that cycle.

The intake takes no record when it would need a row and no row is free, or would
open a packet and no descriptor is free. The victim FIFOs then fill and the banks
hold their evictions, so no record is lost. A record is written to the macros in
the cycle after it is taken.

Rows and descriptors
--------------------

The two macros form 128 rows of 128 bits. The low macro holds bits 63:0 of a
row and the high macro bits 127:64. Packet data flit *f* is the packet's row *f*,
so a record lands in one or two rows at a fixed place, and every written record
is exactly one masked write to each macro.

======  =======================  =======================  =======
Record  Low macro                High macro               New row
======  =======================  =======================  =======
0       row 0, bits 63:0         row 0, bits 31:0         0
1       row 1, bits 63:0         row 0, bits 63:32        1
2       row 2, bits 31:0         row 1, bits 63:0         2
3       row 2, bits 63:32        row 2, bits 63:0         none
4       row 3, bits 63:0         row 3, bits 31:0         3
5       row 4, bits 63:0         row 3, bits 63:32        4
6       row 5, bits 31:0         row 4, bits 63:0         5
7       row 5, bits 63:32        row 5, bits 63:0         none
======  =======================  =======================  =======

Record 7 is written only when the hold queue is full.

Rows come from a free-row list when a record first reaches them, and a row
returns to the list when it is read for its flit. A closed packet waiting for the
router therefore holds only the rows that it uses, and rows are never cleared.
The sender masks every 32-bit word of a flit that lies beyond the packet's last
record.

A packet descriptor keeps the row numbers of one packet. There are 32 of them.
An open packet also has a slot with its node, record count, last row, deadline
and place in the write order. A descriptor is taken when a packet opens and
returned when the packet's last data flit is issued. Thirty-two descriptors are
needed because a strict rotation over sixteen nodes fills all sixteen packets
within sixteen cycles. The sixteen new packets then open while most of the old
ones still wait to be sent, and up to 29 descriptors are in use.

Closing
-------

A packet closes when it holds eight records, when it has been open for
``packet_timeout`` cycles, when a record for a seventeenth node needs its slot,
or by the flush. The deadline is set when the first record is taken, from the
``packet_timeout`` of that cycle, and a later change does not move it. A packet
opened while ``packet_timeout`` is 0 has no deadline. A timed-out packet closes
``packet_timeout`` + 1 cycles after its first record was taken. If several time
out together, they close one per cycle, lowest slot first. In such a cycle the
intake takes no second record, and no record for the closing packet or for a
seventeenth node.

Up to two packets close in one cycle. Closed packets enter the send queue one
cycle later, in the order in which they closed, and are sent in that order. Two
packets that close in the same cycle are sent in either order.

Sending
-------

The sender sends the packet at the head of the send queue as a header flit
followed by exactly six data flits, whatever the record count. The header holds
the node, the record count and ``link_id``. A data flit whose row was never
taken is all zero, reads no row and frees no row. The data flits of packets that
hold fewer records follow this table.

=========  =====  =====  =====  =====  =====  =====  =====  =====
Records    1      2      3      4      5      6      7      8
=========  =====  =====  =====  =====  =====  =====  =====  =====
Rows read  1      2      3      3      4      5      6      6
=========  =====  =====  =====  =====  =====  =====  =====  =====

A flit is issued in one cycle, when the row read address is presented to both
macros. The macro word arrives about 240 ps after the next edge, is masked, and
takes the held record where one applies, and the flit enters the flit register
at the edge after that. A flit is therefore on the port two cycles after it is
issued. Flits are issued back to back, across packet boundaries too, for as long
as credits and closed packets last.

Credits
-------

The credit count is zero after reset, and nothing is sent until you load it.

* When ``credit_load`` is high, the count becomes ``credit_value``. The credit
  captured in that cycle is dropped and no flit is issued in that cycle.
* Every cycle in which the captured ``rtr_credit`` is high adds one credit.
* Every flit issued uses one credit, two cycles before it appears on the port.

A flit is issued only when a registered flag says that the count is not zero,
so the count is never negative. With a router that returns a credit four cycles
after the flit appears on the port, a credit spent in one cycle can be spent
again eight cycles later. Eight credits therefore keep one flit per cycle on the
port, and seven hold it to 7/8, which is exactly the egress demand at full
packets and leaves no margin. Twelve credits allow the router four more cycles.
The count is six bits wide, and a router that returns more credits than it was
given wraps it.

Flush
-----

A pulse on ``flush_start`` starts a flush, and a pulse while a flush is under way
is ignored. The packer then proceeds in the following order.

1. It waits until it has seen every ``bank_flush_done`` bit low and then high.
   A bank must keep its done bit low up to and including the cycle in which it
   pushes its last flushed entry.
2. It waits until every entry that was in the victim FIFOs at that moment has
   been taken by the intake.
3. It closes every packet that is open at that moment, one per cycle, while
   the intake goes on. A record may still join such a packet before it
   closes.
4. It pulses ``flush_done`` when those packets are closed. Every packet closed
   by the flush is in the send queue by then.

Entries that the banks evict after their flush pass are not waited for, so a
flush completes under full load. Records that open packets after the close
began are not part of the flush, and their packets close by the usual rules.

``flush_grant`` tells each bank whether the packer can take a flushed entry
from it beyond the evictions. The packer's room flag is high unless
``evicting`` was seen in the last 32 cycles and either more than four entries
wait in the victim FIFOs or six or more closed packets wait in the send queue.
The flag leaves a flop. Under the workload the evictions take seven of every
eight port cycles, so a flush then fills the eighth and the rows and the
victim entries stay free for the evictions.

While the tables evict and the pacing is not lifted, a bank may flush only in
a cycle with its grant. The packer counts the flushed entries that it has
admitted, from the cycle after their grant (``flush_issued``) to the cycle
after the intake takes their records, and counts every grant of the cycle
before as used. While the flag is high it grants the banks whose
``flush_wanted`` is set, in round-robin order, as long as at most four flushed
entries are then admitted. One opening of the flag therefore admits at most
four flushed records, whatever the latency from the grant to the victim FIFO.
In every other case each bank has a grant in every cycle. Without evictions a
flush runs as fast as the banks allow, which the interface's flush bounds
assume.

A victim FIFO that is full (``VICTIM_DEPTH`` entries) also holds the flag
high. The flag leaves a flop fed by two 5-bit timers, so an eviction or a full
FIFO in cycle *t* acts on the flag in cycles *t* + 2 to *t* + 32. A FIFO
stays full when the router port is slower than the evictions, which then
already wait for the packer. Without this rule the send queue and the FIFOs
would stay full for as long as such traffic lasts, and the banks would never
flush. With it, a flush takes a victim entry in turn with the evictions, at
the port's rate.

A port exactly as fast as the evictions fills no FIFO: the send queue stays
at six or more closed packets, and the flag would stay low for as long as the
traffic lasts. The packer therefore counts the flits sent while the flag is
low. When the count reaches 192, the flag is held high as after a full FIFO,
from the 2nd to the 32nd cycle after that flit, and the count starts again.
A busy bank's flush then gets its forced turn within the time that the port
takes to send 192 flits and 32 cycles more. Under the workload, with its
flushes, the flag was low for at most 104 flits in a row in the bench's
``flush`` run on seeds 3, 5, 7, 11 and 21, and for at most one flit in its
``workload`` and ``rotation`` runs, so the count does not reach 192 there.

Status
------

``rows_in_use`` follows the rows taken and read with one cycle of delay.
``credit_count`` is the count described above.

Timing
------

The intake is a two-stage pipeline. In the first stage the node of every FIFO
head, kept in its own register, is compared with the sixteen open slots while
the arbiter chooses, and the slot counts, the write order and the free lists are
updated in the same cycle. This slot update is the packer's single-cycle loop.
In the second stage the record is written to both macros and its new row number
goes into the descriptor. Free rows and descriptors are found one cycle ahead,
so an allocation only takes a prepared candidate. Wide registers (FIFO entries,
held records, descriptor rows, queue entries, open-slot fields and the flit
register) load through clock gates rather than enable multiplexers.

Measured performance
--------------------

These figures come from a simulation of the packer alone with twelve credits, a
router that returns each credit four cycles after the flit, distinct keys, and
one victim per cycle over the four banks for 20,000 cycles after warm-up.
"Each bank 1/4" means that each bank pushes in a cycle with probability one in
four, so up to four victims can arrive in one cycle.

==============================  ============  ==============  =========  ============
Victims                         Flits per     Largest bank    Rows in    Descriptors
                                1000 records  backlog         use, peak  in use, peak
==============================  ============  ==============  =========  ============
16 random nodes, 1 per cycle    875           0               76         21
16 random nodes, each bank 1/4  874           5               76         21
16 nodes in rotation            874           0               96         28
16 nodes in rotation, 1/4       875           16              97         29
==============================  ============  ==============  =========  ============

The backlog is the number of victims that the banks held because their FIFO was
full. It stays bounded, so the packer causes no sustained back-pressure at one
victim per cycle. Over 200,000 cycles the largest backlog was 8 with random nodes
and 19 in rotation. Flits per 1000 records is 875 when every packet is full.
