Ageing at a port as fast as the evictions, and trial-6
=======================================================

The layout of the ageing mends (trial-5) failed sign-off (signoff-Q), and two
cases of the same ageing defects remained in the RTL of 8f36780: a router
port exactly as fast as the evictions still held every flush back, and an
update kept in the lookup stage still saw an age come round. This record
covers the two mends and their tests, the slow-port figure, the three flow
faults behind signoff-Q's failures, and the new layout (trial-6).

Tests
-----

Both tests sit in the combine run, after ``test_evict_after_wrap``.
mend-5 ran them on the RTL of 8f36780 (seeds 5 and 1, and the whole combine
run on seed 5, whose only errors are these three), and mend-6 ran the
combine run on the RTL of 36bc93f with the bench of this record's commit
(seeds 1, 5, 10 and 24, each passing), beside the flush run (seed 7) and the
workload run (seed 1), which pass too.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - mend-5, RTL of 8f36780
     - mend-6, mended RTL
   * - ``test_ageing_equal_port``: X in an idle bank, CREDIT 2 with each
       credit back 4 cycles after its flit, one evicting key per packet
     - X has no record 3,048 cycles after it was sent (bound 2,843; seed 1:
       3,178 against 2,971), and leaves 27,529 cycles after it was sent,
       once the paced keys stop; FLUSH_BUSY still set 23,840 cycles after
       the write (bound 23,778)
     - X's record 1,072 to 1,240 cycles after it was sent (bounds 2,846 to
       3,230); FLUSH_BUSY clear 250 to 350 cycles after the write; no drop
   * - ``test_evict_kept_window``: Z waits in L through a 21,440 to 22,016
       cycle credit stall while A passes 512 ticks
     - Z evicts B (about 420 ticks old) and keeps A (about 524)
     - Z evicts A (525 to 536 ticks) and keeps B, C and D (425 to 438)

The equal-port test's bound for X is its timeout and one tick, an idle
bank's scan, the 256 flits that the interface allows a flush at such a port,
33 packets at the measured 4.03 cycles per flit, the packet timeout and 300
cycles of headroom. Its flush bound gives each valid entry 16 cycles and 256
flits. The kept-window test's Z sees a full victim FIFO, which it infers from
EVICTIONS rising by exactly eight with no victim of V at the router.

The slow-port figure
--------------------

The interface now gives every flush at a port no faster than the evictions
the time that the port takes to send 256 flits, for the pacing to be lifted
and for a victim entry. The slow-port test (4 credits, each back 5 cycles
after its flit, 2.25 cycles per flit) counts 128 x (16 cycles + 256 flits)
for a busy bank's scan, about 77,500 cycles in all. In mend-6 the lone
entries reached the router 1,412 to 4,340 cycles after they were sent on
seeds 1, 5, 10 and 24, and the flush command in the same traffic cleared
FLUSH_BUSY 4,550 to 7,550 cycles after its write. Seeds 10 and 24 had missed
the earlier bound of 128 x 16 cycles by 117 to 540 cycles. The test's own
check of 10,000 cycles for that flush command is tighter than the
interface's bound.

Pacing at a port as fast as the evictions
-----------------------------------------

With CREDIT 2, each credit back 4 cycles after its flit and one evicting key
sent each time a packet's last flit leaves, the evictions come exactly at the
port's rate. No victim FIFO fills, so the full-FIFO rule of cdf55b5 never
acts, and the send queue holds eight or nine closed packets, so
``flush_room`` stays low. The packer now counts the flits sent while the flag
is low, and at 192 holds it high for 31 cycles, as after a full FIFO.

The count had to stay clear of the workload. Scratch probes on the bench
(pace-6 to pace-8, Verilator, a counter print in a copy of the packer that
was not committed) read the longest run of flits with the flag low:

.. list-table::
   :header-rows: 1
   :widths: 8 30 16 22 24

   * - Probe
     - Count restarts
     - ``workload``, ``rotation``
     - ``flush`` run (seeds)
     - Result
   * - pace-6
     - at any cycle with room, limit 255
     - 1 and 0 flits
     - 67 to 104 flits (3, 5, 7, 11, 21)
     - limit never reached; seed 21 drops one update, as on 8f36780
   * - pace-7
     - after 16 cycles with room in a row, limit 255
     - 16 to 20 and 0 flits
     - limit reached 25 and 26 times (3, 7)
     - the workload flushes drop nothing on seeds 3 and 7
   * - pace-8
     - as pace-7, limit 192 (the RTL of 80457b3)
     - 16 flits
     - limit reached 34 to 36 times (3, 5, 7, 11, 21)
     - drops in the workload flushes on seeds 3, 5 and 11

The room flickers during the workload flushes, so a count that restarts only
after a full forced turn reaches its limit there and lifts the pacing in the
middle of the flushes. The RTL therefore restarts the count at any cycle with
room (36bc93f), as in pace-6, and the rule never acts in the bench's existing
runs. A busy bank's forced turn still needs 16 cycles with room, and a flag
that opens for single cycles gives one each time, so the interface states
that such a wait can repeat up to 16 times.

The drop on seed 21 of the flush run is in the first of the four workload
flushes after a stall (``test_flush_workload_after_stall``, UPDATES_DROPPED
136 to 137 at cycle 29,666). The bench build of 8f36780 gives the same line,
so the mend does not cause it, and the bench's seed (7) passes; it is listed
as open.

Kept windows
------------

An update kept in L keeps the window that it read, and the directory's age
marker never reaches that copy. Each slot of the kept window, and of P's copy
for a replay, now takes its own old mark when its age reaches 256 ticks.

Scan chain tail
---------------

signoff-Q's gate-level bench failed in every run, and 1,620 packer registers
differed from the synthesized netlist. A trace of each stage's netlist found
one change, made in the clock tree stage by the scan order. The tail of chain
7 was entered at a timing repair buffer (``rebuffer19408``) that drove both
the scan output path and seven packer inputs, and the order moved that buffer
to the chain's new last flop. The seven inputs then read
``g_victim[3].g_entry[4].word[90]`` in place of ``g_slot[14].node[2]``, whose
output reached only a scan input. The comparisons ran on every flop's clock
gate, D and SE roots and every logic input, from the synthesized netlist to
the final one: only these seven pins changed between placement and the tree,
and the ECO changed no connection.

The moved path now starts below any repeater whose output has more than one
load, and the order stops with an error if the tail pin still reaches logic
(cfee2e0). The flow tests' scan tail case builds such a chain; the old walk
picks ``repair_buffer/A`` as the tail and fails it.

signoff-Q's structure check failed on the scan order's lockup latch
(``scanlock_0``), which the configuration did not list. The tree stage of
the mended RTL placed two on the database of 80457b3 and none on that of
36bc93f (trial-6), and a name under ``[[allow]]`` that matches nothing fails
the check, so the entry was added (60d2ab4) and taken out again (0dcb666):
the list has to follow the layout. The scan shift simulation now has models
of the SLVT clock gates that the ECO can use.

Hold after routing
------------------

signoff-Q's hold misses (-4.55 ps at FF on six endpoints) were already in the
routing stage's extraction of trial-5, which read -5.4 to -0.1 ps on twelve
endpoints, victim FIFO entry words and the inputs of bank 0's key register
file. The routing stage repairs hold on global-route estimates, and no later
stage padded data hold. The repair stage now gives each register or macro
input under 5 ps delay cells ahead of it, where its setup slack at SS has
room for 40 ps a cell. On trial-5's extraction it found 93 pins under the
mark and padded 92 with one HB1xp67 each; one key macro address pin (+4.0 ps)
had 44.7 ps of setup slack and was left.

The ECO's hold steps took the last pin of a path as its endpoint. A path
lists its pins from the endpoint back, so that pin was the clock port: the
capture-side walk found nothing to swap, and the launch-side take-back walked
the capturing register. Both read the path end's endpoint and startpoint now
(c9140c3).

trial-6
-------

The RTL of 36bc93f was laid out once on the 54% outline, in a fresh clone
whose make filled an empty build folder stage by stage at 60d2ab4. No later
commit changed a stage's input, so the stamps of every stage hold for the
commit that was signed off. Stage by stage, with the flow's own reports
(setup at SS, hold at FF, in ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Stage
     - Setup
     - Hold
     - Notes
   * - placement
     - -0.5
     - +10.0
     - 12 min 25 s
   * - clock tree
     - +2.6
     - +6.7
     - core_clk 269.9 to 341.6 ps, skew 71.7 ps, clock pin slew 56.5 ps;
       the scan order placed no lockup latch; 26 min 8 s
   * - global route
     - -6.2
     - +10.0
     - no overflow
   * - detailed route
     - \-
     - \-
     - 0 violations; routing stage 100 min 30 s
   * - repair
     - -9.5 on the extraction
     - \-
     - 5 data hold pins padded (SI and D pins at -0.5 to +4.2 ps), 4
       signal nets split, 7 clock leaves given a twin, 1 scan head delay
       cell, 25 buffers; every net routed again, 0 violations, 958,497 um;
       74 min 40 s
   * - ECO
     - +5.5
     - +0.2
     - 36 clock cells of sinks over 330 ps to SLVT (latest core sink 339.4
       to 333.4 ps), 99 cells swapped in all, no hold swap needed; 7 min
       34 s

Sign-off
--------

signoff-R ran ``make signoff SIGNOFF_ARGS=--record`` in the same clone,
pulled to d5243c1, with a link to the specification's lock beside it (the
link was removed afterwards). The verdict was SIGNOFF FAIL: 20 pass, 8 fail,
6 N/A, lock 2 of 2 (``runs/excerpts/signoff-R_verdict.txt``).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Class
     - signoff-Q (trial-5)
     - signoff-R (trial-6)
   * - Setup at SS
     - +7.79 ps
     - +5.47 ps
   * - Hold at FF
     - -4.55 ps on 6 endpoints
     - +0.23 ps
   * - Gate-level bench
     - 13 of 24 items, every run fails
     - 24 of 24 items
   * - Equivalence, final to synthesized and to RTL
     - 1,620 and 1,610 registers differ
     - every item proved
   * - Structure
     - lockup latch not listed
     - every item passes
   * - Power, IR drop at TT
     - not run
     - 101.8 mW; 1.41% (9.9 mV)
   * - DRC
     - clean
     - 2 V1.S.2 errors
   * - Clock pin slew at TT; router port skew at SS
     - 51.4 ps; 10.3 ps
     - 54.9 ps; 38.9 ps
   * - Signal slew at SS
     - 293.9 ps
     - 293.6 ps
   * - Core clock insertion and skew at SS (own checks)
     - 334.4 ps, 75.4 ps
     - 333.4 ps, 80.2 ps
   * - Lane late clock arrival; lane skew at SS
     - 75.2 to 82.1 ps; 3.9 to 12.4 ps
     - 66.7 to 80.3 ps; 4.6 to 10.5 ps
   * - Scan shift simulation
     - not run (no SLVT gate models)
     - 13 of 13 chains

Seven of the eight failed checks failed on one item only, the rows of
``signoff/pending`` that named signoff-Q's failures and had nothing left to
fail under them; every other item of those checks passed. The DRC check
found two V1.S.2 errors (V1 corner-to-corner spacing with M2 end-caps) at
(88.23, 218.87) and (7.40, 104.59), after the repair stage's full reroute
had reported none. The own checks (own-11) failed core clock skew at SS,
80.2 ps against 80 in both modes: the router port's output registers behind
the flit gate come at 253.2 ps and one directory row of bank 0 at 333.4 ps,
whose gate and tree cells are SLVT already. The router port skew rose to
38.9 ps for the same reason. The scan shift simulation (scan-11), the
four-state reset check (xcheck-9) and the views (views-6, 22 of 22) passed.

Not done in this run: a metal ECO for the two via errors, and an ECO step
that gives the earliest branch's SLVT clock buffers their LVT twins. Both
need a new ECO and sign-off run.
