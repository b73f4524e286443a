Flush time bound
================

The interface specification (Ageing and flush) states that a flush completes
within 1,000 cycles of the write when the router port returns credits and the
banks have idle lookup cycles. The bench run ``evict`` on seed 303, which is not
one of the twelve listed runs, fails this check at the flush of its final drain.
Run flush-1 settles whether the bound or the run's traffic is wrong.

Run flush-1
-----------

Run flush-1 was made at commit e5d0d6e. The RTL, the bench files and
``design.json`` are the same there as at the freeze (54391bf). The bench was
built with Verilator 5.046 (two threads) as ``make bench`` builds it, and the
run ``evict`` was repeated on seeds 300 to 320 and on the listed seed 6. A
second build added a passive monitor, which prints what each unit does between
``flush_start`` and the packer's ``flush_done``. Both builds give the same bench
output on all 21 seeds. Seeds 303, 305 and 312 were also run on the RTL before
54391bf, with the same output.

::

    ERROR: cycle 20045: STATUS.FLUSH_BUSY still set 1040 cycles after the flush command
    FM 1: cycle 18859: flush_start, valid entries per bank 54 54 54 54, queue 0, rows 0, credits 12, packet timeout 8
    FM 1: cycle 19960: flush_done, 1101 cycles after flush_start; the write was acknowledged at cycle 18905 (flush_start + 46)
    FM 1: bank 3: pass ends after 886 cycles, 54 entries valid at start, 54 flushed, 0 busy lookup cycles,
          0 forced scrubber turns, 752 idle cycles waiting for a victim entry
    FM 1: packer: last flushed entry pushed at +884, last packet into the send queue at +1100
    FM 1: intake: 216 records taken, 875 cycles with a record waiting but none taken (no descriptor 873)
    FM 1: send: 186 packets into the queue with 216 records, 1083 flits on the port, 0 cycles waiting for a credit,
          0 cycles at zero credits, queue peak 31, queue at end 31
    FM 1: packets by record count 1..8: 159 24 3 0 0 0 0 0

The bench takes its time from the acknowledge of the ``CTRL`` write, which comes
46 cycles after the write reaches the core, and compares only when a ``STATUS``
read begins. The 1,040 cycles of seed 303 are therefore the start of a read. The
flush itself takes 1,101 cycles from the write.

======  ==============  ================  =======  ===========  =====
Seed    Cycles from     Cycles from the   Packets  One-record   Bench
        the write       acknowledge                packets
======  ==============  ================  =======  ===========  =====
6       1,017           971               174      140          pass
300     1,017           971               174      135          pass
301     1,045           999               178      146          pass
302     1,073           1,027             182      148          pass
303     1,101           1,055             186      159          fail
304     1,059           1,013             180      154          pass
305     961             915               166      127          pass
306     1,080           1,034             183      152          pass
307     1,024           978               175      142          pass
308     1,031           985               176      144          pass
309     1,066           1,020             181      152          pass
310     1,066           1,020             181      150          pass
311     1,003           957               172      136          pass
312     1,136           1,090             191      170          fail
313     1,060           1,014             180      148          pass
314     1,010           964               173      139          pass
315     1,045           999               178      148          pass
316     1,038           992               177      143          pass
317     1,052           1,006             179      147          pass
318     1,024           978               175      140          pass
319     1,080           1,034             183      152          pass
320     1,073           1,027             182      154          pass
======  ==============  ================  =======  ===========  =====

Every seed flushes 216 entries, 54 in each bank. Twenty of the 21 seeds from 300
to 320 take more than 1,000 cycles from the write, and 11 take more than 1,000
from the acknowledge, but the bench fails only seeds 303 and 312. The duration
is 7 x (packets - 32) + 23 cycles on every seed but 313, where it is + 24.

Cause
-----

The run meets both conditions of the bound. No bank had a busy lookup cycle or a
forced scrubber turn during the flush. The router model returned every credit
four cycles after its flit, the sender never waited for a credit, and the
credit count never reached zero. The port sent 1,083 flits in the 1,101 cycles.

The run's packet-timeout part leaves ``PACKET_TIMEOUT`` at 8, so a packet closes
nine cycles after its first record, and 159 of the 186 packets of seed 303 carry
one record. Every packet is seven flits, whatever its record count. A packet
holds one of the 32 packet descriptors from its first record until its last data
flit is issued, and the intake cannot open a packet without one. Once 32 packets
wait, the intake opens one packet per seven cycles, the victim FIFOs fill, and
each bank waits for a victim entry at every valid slot. This is why the bank
passes took 865 to 886 cycles, with 731 to 752 idle cycles waiting, instead of
128. The last flushed entry left its bank 884 cycles after the write, and the
last packet entered the send queue 216 cycles after that. ``FLUSH_BUSY`` clears
only when all but 32 of the flush's packets have been sent, so a flush that
closes P packets takes at least 7 x (P - 32) cycles. The 1,000-cycle figure
counts 128 scanned slots per bank and the closing and sending of packets, but
not this limit.

The same limit was measured with a scratch test that fills every slot of the
four tables (512 entries) and then flushes them, seed 7, all other settings as
in the bench.

======================================  =======  ======================
Traffic                                 Packets  Cycles from the write
======================================  =======  ======================
16 nodes, ``PACKET_TIMEOUT`` 0 or 256   64       509
16 nodes, ``PACKET_TIMEOUT`` 8          512      3,383
512 nodes, ``PACKET_TIMEOUT`` 0 or 256  512      3,405
======================================  =======  ======================

With full packets the flush is held by the intake, which takes one record per
cycle from the four banks in turn, and a full table takes 509 cycles. With one
record per packet, through a short packet timeout or records for more than 16
nodes, a full table takes 3,383 to 3,405 cycles, which is 7 x (512 - 32) plus 23
to 45 cycles.

Conclusion
----------

The 1,000-cycle figure is not a bound that the frozen RTL meets under its stated
conditions. The run's traffic is legal and meets both conditions, and the figure
holds only while a flush closes no more than about 170 packets. Every run above
completes within 1,000 cycles, or within 7 x (P - 32) + 50 cycles where that is
longer, with P the packets waiting at the write or closed before the flush
completes. That is about 3,400 cycles for a full table in one-record packets.
The sentence proposed for the specification is:

    Every packet is seven flits and keeps one of the 32 packet descriptors
    until its last flit is sent, so a flush completes only after all but 32 of
    its packets have been sent. Its packets are those waiting to be sent at the
    write and those closed before the flush completes. When the router port
    returns credits and the banks have idle lookup cycles, a flush completes
    within 1,000 cycles of the write, or within 7 x (packets - 32) + 50 cycles
    where that is longer. A full table flushed into one-record packets (records
    for more than 16 nodes, or a short ``PACKET_TIMEOUT``) therefore takes about
    3,400 cycles. In any case a flush completes within 128 x 16 cycles plus the
    time that the router port takes to accept its packets.

The bench's flush check (1,000 cycles from the acknowledge) will still fail
seeds 303 and 312 until it follows the corrected figure.

Not checked
-----------

The constant of 50 cycles is measured, not derived. No run had packets waiting
to be sent at the write. Busy banks, forced scrubber turns and withheld credits
were not run, so the last sentence of the proposal is not tested. The
full-table figures come from one seed of a scratch test that is not part of the
bench. The bench's check, which times from the acknowledge and compares only at
the start of each ``STATUS`` read, missed overruns of up to 34 cycles on these
seeds.

Run flush-2
-----------

Run flush-2 was made on the working tree after commit 44356ec, with the RTL
unchanged. The bench's flush check now follows the stated bound. Before the
write of ``CTRL.FLUSH`` the bench counts, from its reference model, the records
that the flush must send for each destination node. The evict run takes them
from its model of the four tables, and the other runs from the keys whose
records do not yet cover their accepted updates. From these counts it takes the
most packets that the packet rules allow: a node's records in packets of eight,
plus one packet closed before the write, plus one for each ``PACKET_TIMEOUT``
that can pass during the flush, and one packet for each record when more than 16
nodes wait or the timeout is short. The flush must then complete within 1,000
cycles, or within 7 x (packets - 32) + 50 cycles where that is longer. The
duration is still measured at the register port, from the acknowledge of the
write to the request of the last ``STATUS`` read that shows ``FLUSH_BUSY``,
which is never longer than the flush itself. No count is taken from the router
port.

The evict run on seeds 303 and 312 replaces seed 6 among the twelve listed
runs. To keep within twelve, the ``credits`` and ``burst`` runs became parts of
one run, ``packer``, which also holds the new packer capacity test.

======  ========  ===============  ===============  =====  =====
Seed    Entries   Packets allowed  Cycles measured  Bound  Bench
        flushed   by the model
======  ========  ===============  ===============  =====  =====
303     216       216              1,050 to 1,250   1,338  pass
312     216       216              1,050 to 1,250   1,338  pass
======  ========  ===============  ===============  =====  =====

With ``PACKET_TIMEOUT`` at 8, the model can't tell which records share a
packet, so it allows 216 packets where the design closed 186 and 191. The
check is therefore 210 and 175 cycles looser on these seeds than the bound
for the packets actually sent (1,128 and 1,163 cycles). All twelve listed runs
pass in sign-off (``--only lock,design,bench,coverage,mutants``), so the open
item for these seeds is closed.

A scratch copy of the bench, built outside the checkout, subtracted a number
of cycles given on the command line from the bound. Made 100 cycles tighter,
the bound on seed 303 was 1,238 and the run still passed, because of the
looser packet count above. Made 300 cycles tighter, it failed as it should::

    cycle 20145: flush 1: between 1050 and 1250 cycles, bound 1038 for at most 216 packets
    ERROR: cycle 20145: STATUS.FLUSH_BUSY still set 1050 cycles after the flush command, bound 1038 for at most 216 packets
    BENCH FAIL

Not checked: the count for runs with dropped updates (the ``packer`` run's
credit part) also takes in the dropped updates, so its bound there is loose
(3,809 cycles for at most 569 packets). Updates that a run offers without
accounting them (hot keys, probes) are left out of the count. Flushes with
credits withheld are timed but not held to the bound, as the specification
gives it only when credits are returned. Because ``STATUS`` is read about
every 200 cycles and the write is acknowledged about 46 cycles after it
reaches the core, the measured time can fall short of the flush by up to
about 250 cycles, so only larger overruns are caught.
