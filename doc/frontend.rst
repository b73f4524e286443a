Front end and register port
===========================

The front end turns the four forwarded-clock lanes into one aligned 128-bit
update per core cycle and hands each valid update to a bank queue. The register
side carries requests from ``cfg_clk`` into the core and holds the control,
status and counter registers. This page describes how these units behave, so
that you can predict what a testbench sees at their boundaries. The formats,
register map and error rules themselves are given in the interface
specification.

================  ============  =====================================================
Unit              Clock         Contents
================  ============  =====================================================
``rua_lane_rx``   ``rx_clkN``   capture flops, resample, FIFO write half (one per lane)
``rua_align``     core          FIFO read halves, marker search, lane checks
``rua_dispatch``  core          hash register, four bank queues
``rua_cfg_cdc``   both          four-phase handshake between ``cfg_clk`` and core
``rua_regs``      core          register map, event counters, ``now``
================  ============  =====================================================

Lane capture and FIFO
---------------------

Each lane has 16 flops on the rising edge and 16 on the falling edge of its
``rx_clk``, placed at the pins. The rising-edge flops hold lane-word bits
[15:0] and the falling-edge flops bits [31:16]. On the next rising edge both
halves are resampled into the 32-bit lane word, so the falling-edge flops have
half a cycle to reach the resample flop. The lane word is written into a
16-entry FIFO in the lane domain on every ``rx_clk`` cycle while the lane copy
of the reset is low. The write pointer is a 5-bit binary counter, and its Gray
copy is a flop of its own that goes straight to the core-domain synchronizer.

The FIFO entries are not read through a port. The read half in ``rua_align``
selects the entry at its read pointer through a four-level mux tree and
captures it in a core flop. The entry is safe to read because it was written at
least two core cycles before its pointer value came out of the synchronizer. In
the constraints this path is held data, limited to one core period like the
Gray pointer itself.

Read halves
-----------

For each lane the read half keeps a 5-bit binary read pointer, a registered
empty flag and a registered overflow flag. The empty flag is set when the next
read pointer equals the synchronized write pointer. Occupancy below means the
synchronized write pointer minus the read pointer at the start of a cycle,
which is the value the overflow flag registers.

A word written at an ``rx_clk`` edge can be read 3 or 4 core cycles later,
depending on the lane's phase. A lane that is read whenever it is not empty
settles at an occupancy of 2. The table gives the read window once the aligner
has locked. The measured figures come from 60 bench runs with each lane's delay
drawn over four link cycles, including the full spread and lane edges that
coincide with the core edge.

=====================================  ===========  ==========
Lane                                   Occupancy    Measured
=====================================  ===========  ==========
latest marker                          4            4
earliest marker                        4 + skew     up to 8
overflow error                         13 or more   \-
underflow error                        empty flag   \-
=====================================  ===========  ==========

The latest lane therefore sits two entries above the empty limit, which covers
a synchronizer that resolves a cycle late. The earliest lane at four cycles of
skew leaves at least four entries below the overflow level. Even at an
occupancy of 12 and the worst phase, the writer stays two entries away from the
entry being read.

Aligner
-------

The aligner has four states. ``STATUS.ALIGN_BUSY`` is set in Search and
Margin, and ``STATUS.LOCKED`` in Lock.

======  ==========================================  ==============================================
State   Reads                                       Leaves when
======  ==========================================  ==============================================
Idle    every lane that is not empty, none valid    ``align_start``
Search  every lane not holding a marker             all four lanes hold a marker (to Margin), or
                                                    8 cycles pass from the first (search restarts)
Margin  none                                        after one cycle (to Lock)
Lock    all four lanes every cycle                  a lane error or a lane reset (to Idle)
======  ==========================================  ==============================================

Each lane counts the idle words (payload zero) that it reads in a row, from 0
at the start or restart of a search. A lane holds a marker from the cycle
after it has read one with a count of 16, and stops reading until the search
ends. A valid update sets bit 16 of lane 3, so no run of updates gives lane 3
the count. Four held markers lie at most 7 cycles apart at the aligner and the
lanes' read delays differ by at most 6 cycles (4 of skew, 1 of phase and 1 of
synchronizer), so a marker held on another lane that came from an update
would have to lie within 13 words of lane 3's marker. Those words are idle on
every lane, or lane 3's marker lies among that lane's 16 idle words, so the
four markers of a lock always come from one link cycle at the sender. When all four lanes hold a marker in the same cycle,
the next cycle is the margin cycle, and the lanes read together from the cycle
after that. The first update is presented one cycle later still.

At the start of a search, and again whenever a search restarts, every read
pointer jumps to its synchronized write pointer. The backlog that a held lane
builds up cannot drain otherwise, because the lanes write and read at the same
rate. A marker that is already in a FIFO at that moment is dropped, and so is
one read fewer than 16 words after the jump. The next one is used. A restart
comes 7 cycles after the first marker was held, so every lane then reads at
least 18 idle words before the next marker at a period of 32, and the search
locks on it. You should allow two marker periods and 16 cycles.

A write of ``CTRL.ALIGN`` while ``rx_rst_n`` is asserted in the core domain is
ignored, and a lane reset ends a search in progress. In both cases
``CTRL.ALIGN`` reads 0 and you must write it again after the reset.

Lane checks
-----------

Once locked, each read is checked in the cycle in which its word is presented.
A failed check clears ``update_valid`` in that cycle and returns the aligner to
Idle on the next edge. Parity is computed on the FIFO output as the entry is
read, so the check itself adds no logic to the update path. A sequence mismatch
is not reported in a cycle in which a lane has underflowed, because the cause
is the underflow.

=====================  =================  ===================================================
Output                 Kind               Asserted
=====================  =================  ===================================================
``err_underflow[k]``   one-cycle event    lane k was read in Lock with its empty flag set
``err_overflow[k]``    one-cycle event    lane k's occupancy was 13 or more in Lock
``err_parity[k]``      one-cycle event    lane k's word has even parity
``err_sequence``       one-cycle event    the four sequence bits of one read differ
``err_lane_reset``     level              the core copy of ``rx_rst_n`` is asserted
``lock_loss``          one-cycle pulse    Lock is left for any of the above
=====================  =================  ===================================================

The read pointer does not move on an underflowed read, so the FIFO stays
consistent and the next search starts cleanly. ``rua_regs`` keeps every error
bit sticky in ``LANE_ERROR`` and counts each ``lock_loss`` pulse in
``LOCK_LOSSES``. A write of ``CTRL.ALIGN`` while locked leaves Lock without
a pulse, because it is not a lane error.

Dispatch
--------

Dispatch registers each update with its 17-bit hash and a one-hot bank select.
In the next cycle the update is written into its bank's queue, or dropped if
that queue holds ``QUEUE_DEPTH`` entries at the start of the cycle. A pop by
the bank in the same cycle does not make room, so that ``bank_req_pop`` never
reaches the accept decision. ``update_accepted`` or ``update_dropped`` pulses
in that cycle.

Each accepted update carries a flush epoch bit, which turns at every
``flush_start``. An update accepted in the cycle of ``flush_start`` carries
the old epoch, so the banks can tell the updates that a flush command must
cover from the later ones.

Each queue is a head register and a circular store of ``QUEUE_DEPTH`` - 1
entries. The head is loaded from the store, or straight from the registered
update when the store is empty, so an update reaches ``bank_req_valid`` two
cycles after the aligner presents it. ``bank_req_pop`` selects the head's next
value and has a fanout of 122 flops. The bank should therefore drive it from
early in its cycle.

Register handshake
------------------

The ``cfg_clk`` side registers ``cfg_req``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` in input flops. The request flop feeds a two-flop synchronizer in
the core domain. When the core half sees the request, it copies the address,
write flag and data from the input flops. These are held data, stable since
the request flop rose.

The core half then waits in its Pending state until the core is out of reset
and performs the access in one cycle (``acc_valid``). ``rua_regs`` drives
``acc_rdata`` from a combinational read mux in that same cycle. The core half
stores it in a hold register and raises its acknowledge flop. The ``cfg_clk``
side synchronizes the acknowledge and captures the hold register into
``cfg_rdata`` on the first edge that sees it, and raises ``cfg_ack`` on the
next edge. When ``cfg_req`` falls, the core half drops its acknowledge. The
interface's *Register port* section gives the time that an access takes.

Counters and control registers
------------------------------

Every counter input is registered once before it is added, and the residence
time passes through three stages: capture of the insertion time, subtraction
from ``now``, and the sum over the four banks. An event therefore shows in its
counter two cycles after its pulse, or four cycles for ``RESIDENCE``. A write to a
counter clears the counter and every stage in flight for it, so a counter that
is written reads exactly the events that happened after the cycle of the write.
``ROWS`` keeps its peak as the largest value of ``rows_in_use`` since the last
write, including the cycle of the write.

``align_start``, ``flush_start`` and ``credit_load`` leave flops one cycle after
the write. ``STATUS.FLUSH_BUSY`` rises with ``flush_start`` and falls after the
packer's ``flush_done`` pulse.

Resets
------

Every reset input reaches these units through the reset synchronizers of the
top level, so each unit sees an active-high reset that is synchronous to its
own clock.

==============  ======================================  ==================================================
Reset           Copy and units                          Effect
==============  ======================================  ==================================================
``core_rst_n``  core copy to ``rua_align``,             read halves, aligner, dispatch queues, registers
                ``rua_dispatch`` and ``rua_regs``       and counters are cleared. The handshake is not
                                                        reset, and an access waits in Pending until the
                                                        reset ends.
\               lane copies (with ``rx_rst_n``) to      write pointers are cleared, so both halves of
                each ``rua_lane_rx``                    every FIFO start empty.
``rx_rst_n``    core copy to ``rua_align``              read halves are cleared, lock drops with a
                                                        ``lock_loss`` pulse, a search ends, and
                                                        ``err_lane_reset`` is high for the whole reset.
\               lane copies to each ``rua_lane_rx``     write pointers are cleared.
``cfg_rst_n``   ``cfg_clk`` copy and core copy to       both halves of the handshake return to idle.
                ``rua_cfg_cdc``                         Registers keep their values.
==============  ======================================  ==================================================

After a core or lane reset the FIFOs are empty and unlocked, and you must
write ``CTRL.ALIGN`` again. A request that is still high when ``cfg_rst_n``
ends is taken as a new request.
