Interface mends after release 1.2
=================================

Release 1.2 passed sign-off, but four rules of the interface specification
failed at legal input, and two flow scripts measured less than they stated.
This record covers the RTL side: the four defects, the bench tests that show
them, and the runs that chose the mends. The lane report and the repair
stage's setup mark are in `Lane clock to capture flop <lane_clock.rst>`_ and
`Time units in the flow scripts <flow_units.rst>`_.

Each test below sits inside an existing bench run, because the bench allows
twelve runs. mend-0 ran the tests on the RTL of release 1.2 (9e4f103,
the same RTL as ca97b26) and mend-1 on the mended RTL (6df96c2).

========  ==========================  ======  ===============================================  ======
Run       Test                        Defect  mend-0, RTL of release 1.2                       mend-1
========  ==========================  ======  ===============================================  ======
lanes     ``test_align_traffic``      1       6 of 6 alignments fail: 3 sequence errors        pass
                                              with no lock, 3 locks that lose the 40
                                              updates sent after them
flush     ``test_flush_workload``     2       21 and 19 updates dropped in the two flushes     pass
flush     ``test_flush_congested``    3       9 entries left when FLUSH_BUSY clears            pass
combine   ``test_ageing``             4       9 of 16 idle-bank entries and 6 of 31            pass
                                              busy-bank entries miss their bound; a
                                              61-tick entry is evicted before a 262-tick one
========  ==========================  ======  ===============================================  ======

The runs keep their seeds (lanes 9, flush 7, combine 5). mend-0 also ran each test on other seeds (lanes 1 to 12, flush 1 to 5,
combine 1 to 8) with the same failures.

Marker search on an update's payload
------------------------------------

During the search a lane took any word with the marker payload as a marker.
An update whose key, on lane 0, 1 or 2, equals the marker payload and that is
still in flight when the search starts was held as lane 0's marker, and the
real markers of the other lanes came within the 8-cycle window. With an even
offset the sequence bits agreed, so the block locked with lane 0 out of step
and built every later update from lane words of different link cycles.

::

    ERROR: cycle 22241: alignment 1 in traffic: of the 40 updates sent after the lock, 40 have no record and 0 a record of another value

A lane now takes a marker only after 16 idle words in a row read since the
search started or restarted. Lane 3 of a valid update has bit 16 set, so it
is never idle. Four held markers lie within 7 cycles at the aligner, and the
lanes' read delays differ by at most 6 cycles, so the markers of one lock are
at most 13 link cycles apart at the sender. A marker on another lane from an
earlier link cycle would fall among lane 3's 16 idle words, where every lane
is idle, and one from a later cycle would have lane 3's marker among its own
16 idle words. The four markers of a lock therefore come from one link cycle.
After a restart every lane reads at least 32 - 14 = 18 words before the next
marker at the shortest period, so the count never keeps a search from locking
on the following marker. The first marker of a pattern that starts after the
write has fewer than 16 idle words ahead of it and is passed over; the lanes
lock on the second, as in the six alignments of the test.

Flushes under the workload
--------------------------

Each bank flushed in any idle lookup cycle with at most one of its victim
entries in use, or in any cycle after 15 cycles of waiting. Under the
workload the four banks then flushed up to about one entry per cycle on top
of one eviction per cycle, the rows and the send queue filled behind the
router port, evictions waited in L and the bank queues overflowed.

The pace runs chose the pacing. Each is a scratch bench test, not
committed: the budget workload (one new key per cycle over 16 nodes, ageing
on, 12 credits) for 16,000 updates, with a flush after 3,000 updates and
three more 200 to 1,500 cycles apart, on seeds 1 to 4. The bench polls
``STATUS`` about every 200 cycles, so a flush time is a range.

======  ============================================  =========  ==============  ============
Run     Rule for a flush                              Drops per  Flush, cycles   Port busy
                                                      run                        in flush
======  ============================================  =========  ==============  ============
pace-0  release 1.2 (idle cycle and one victim entry  45 to 55   1,050 to 1,550  0.88 to 0.94
        in use, or 15 cycles of waiting)
pace-1  also fewer than 2 closed packets waiting      1 to 3     1,450 to 2,150  0.91
pace-2  fewer than 4 packets, at most 2 victim        0          1,350 to 1,650  0.92 to 0.93
        records, half the victim entries, waits
        counted with room
pace-3  as pace-2 with 6 packets and 4 records        0          1,150 to 1,550  0.94 to 0.95
pace-4  as pace-2 with 8 packets and 3 records        0 to 1     1,250 to 1,550  0.93 to 0.95
pace-5  pace-3 only while a table evicted in the      0          1,150 to 1,550  0.94 to 0.95
        last 32 cycles (b7662ff)
======  ============================================  =========  ==============  ============

pace-5 is the mend. While the tables evict, a flush waits until at most
four records wait in the victim FIFOs and fewer than six closed packets wait
for the port. Idle-cycle flushes keep half the victim entries for evictions,
and the forced turn counts only the cycles in which the packer had room.
Without evictions the packer never holds a flush back, so the flush runs
exactly as before where the interface's bounds were derived (the idle and
one-record cases of the packer and flush runs).

The interface stated its bound of 1,000 cycles, or 7 x (packets - 32) + 50,
for any flush with idle lookup cycles, and so under the workload too. The
bench's check of that bound, which counts the packets from the records
waiting at the write, gave 1,086 to 1,338 cycles in pace-0, where the
flushes took 1,050 to 1,550. The bound did not hold under the workload
before the mend either. With the port busy for the whole flush, the time is
about 7 x (packets - unsent) cycles, so the bound needs at least 25 of the
flush's packets still unsent when it completes. With eight-record packets of
six rows the 128 rows hold the 16 packets that the flush closes and only a
few more, so no pacing reaches it while the tables evict. The interface now
gives the bound for flushes while the tables do not evict, and 2,000 cycles
under the workload, against 1,150 to 1,550 measured. ``test_flush_workload``
checks both the 2,000 cycles and a bound of 7 x (packets + 1) + 50 from the
packets seen at the port.

Updates accepted before a flush
-------------------------------

A flush command ran one pass of 128 examinations from the write and completed
when the pass ended. Updates accepted before the write that still waited in a
bank queue, the hold register or L (for a victim entry) were inserted after
the pass had passed their slots, and stayed in the table.

::

    ERROR: cycle 28111: 9 entries left in the tables once FLUSH_BUSY cleared: INSERTS 516, EVICTIONS 73, FLUSHES 434

Dispatch now tags each accepted update with a flush epoch bit that turns at
every flush command, and a bank starts its pass only once no update of the
old epoch is in its queue head, hold register, L or P. Each of them has then
claimed its slot in L and cannot be sent back by a replay, and the pass takes
the ones in M and W with the pending data.

Ages that come round
--------------------

Ages were ``tick - stamp`` modulo 256. An entry counted as expired only while
its wrapped age lay between ``TABLE_TIMEOUT`` + 1 and 255, which the scrubber
misses above a timeout of about 221, and an entry older than 255 ticks looked
young to the eviction choice.

::

    ERROR: cycle 32007: idle banks at TABLE_TIMEOUT 254: key 03acb5cd54 op 0 not flushed 16604 cycles after its insertion, bound 16556
    ERROR: cycle 36300: full window evicted key 00698239cd op 3, 61 ticks old, and kept key 027895500f op 0, 262 ticks old

Stamps are now 9 bits (``now[14:6]``), and each slot has an old mark of its
own that the scrubber sets when it passes a slot whose stamp is 256 or more
ticks behind. An age stops at 256 in the expiry test and in the eviction
choice. The scan pointer passes every slot within 32 ticks while the router
port returns credits, well inside the 256 ticks before a 9-bit age would come
round. trial-1 showed the mark as one path with the scan read and the slot
decodes (-16.0 ps after the tree), so 63c585d registers the mark for one
cycle. A write to the slot in the cycle that the mark lands clears it.

Layout of the mended RTL
------------------------

trial-1 and trial-2 ran the flow's stages (``make final``) in a clean clone of
their commits. cts-old ran release 1.2's commit through the tree stage on this
machine, and gave release 1.2's cts-10 to the tenth of a picosecond, so the
tools are those of the release. cts-11 ran the tree stage of 63c585d with
``runs/bands/cts-taps.patch`` on trial-2's placement. Figures are at SS on
placement parasitics, the clock pin slew at SS.

=======  ========  =============  ==============  ====  ========  =============  ==========
Run      Commit    Stage          Core clock, SS  Skew  Pin slew  Setup / hold   Area
=======  ========  =============  ==============  ====  ========  =============  ==========
cts-old  ca97b26   tree           273.5 to 338.7  65.2  53.1      -0.9 / -0.5    23,376 um2
trial-1  b7662ff   tree, stopped  \-              \-    \-        -16.0 / \-     \-
trial-2  63c585d   tree           279.1 to 372.7  93.6  86.9      -21.6 / +8.3   24,507 um2
trial-2  63c585d   global route   \-              \-    \-        -35.4 / +10.0  \-
cts-11   63c585d*  tree           268.8 to 347.7  78.9  66.2      -6.9 / +7.8    24,477 um2
trial-3  3519dd6*  tree           277.3 to 352.6  75.3  70.8      -2.2 / +5.0    24,664 um2
trial-3  3519dd6*  global route   \-              \-    \-        +3.8 / +10.0   \-
trial-4  6325cb2   tree           277.6 to 324.3  46.7  54.2      +2.2 / +8.6    24,663 um2
trial-4  6325cb2   global route   \-              \-    \-        +4.1 / +10.0   \-
trial-4  b220edc   final          274.0 to 338.6  64.7  48.1      +5.2 / +4.3    24,881 um2
=======  ========  =============  ==============  ====  ========  =============  ==========

trial-2 placed at 0.0 ps of setup and +9.9 ps of hold with 23,238 um2 (65%; release
1.2: 22,252 um2, 62%), from 20,238 um2 synthesized (release 1.2: 20,100). The
tree stage is where the design now falls short. The latest sinks are the
victim FIFO entries of banks 1 and 2 in the packer, behind their large clock
gates (372 ps), and the tree misses the 80 ps skew and 350 ps insertion
limits. The worst setup path runs from a bank's lookup register through the
oldest choice to the key macro's read address, where the saturated age
added a multiplexer ahead of the compare; 3519dd6 compares the age flag and
the low bits apart. The lane delay stage put the capture flops of all four
lanes inside their windows (runs/lane_clock.rst). Global routing had no
overflow with 1,187,372 um of wire (route-7: 1,115,670 um). cts-11's tap
buffers for the large gates took 15 ps off the skew and 20 ps off the pin
slew, but leave 1.1 ps to the skew limit.

trial-3 ran 3519dd6, whose comparison keeps the saturated age off the
lookup loop, with the tap patch, which is in the flow from ca79c0e. Its tree
stage read -2.2 ps, and global route +3.8 ps with no overflow and
1,212,734 um of wire. The tree met the 80 ps skew limit by 4.7 ps at this
stage and missed the 350 ps insertion limit by 2.6 ps, with the packer's
open-packet registers latest. Release 1.2 read 7.8 ps more skew and 12.8 ps
less insertion on the final layout than after its tree stage, and trial-2's
routed and extracted database (``scripts/clock_report.tcl`` on 5_route.odb
and 5_route.spef) read 271.4 to 370.1 ps, 98.8 ps of skew: 5.2 ps more skew
and 2.6 ps less insertion than its tree stage. At either rate trial-3's tree
would end at the skew limit, so the tree needs about 10 ps more margin
before a release run. trial-2's
detailed route ended with 0 violations and 921,288 um of wire in 81
minutes, and its extraction read -18.9 ps with 27 endpoints under the 5 ps
mark, all left to the ECO's swaps. Its repair stage then stopped at DRT-1231
on a clock gate's SE pin in the incremental detailed route, as bands-4 did.
The repair stage now frees the wires of the nets around such a pin and
routes again (9c93016). On trial-2's database the second route took the
wires of 290 nets within 2 um of the pin and went past the point where the
first had stopped. Its first pass ended with 36,002 violations, far more
than the 108 that the first route had at its stop, which suggests that the
failed route left more nets unrouted than those. The stage then ended after
64 passes, in 4,393 s, with 108 violations left (74 shorts, 21 end-of-line
keep-outs, 9 metal spacings, 3 end-of-line spacings and one cut spacing, on
M2 to M5, several of them in the south band far from the pin). The recovery
takes the route past DRT-1231 but does not leave it clean; that is open.

trial-2, trial-3 and cts-11 used bands sized at 54% and one gated scan
chain, which 124416d replaced. ci-17 (3b72bc7) failed four items of the
floorplan check on the mended netlist:

::

    FAIL  starting utilization 56.7% of synthesized area, target 54%
    FAIL  packer starts at 67.9%, block 56.7%
    FAIL  chain 6 holds only flops behind large clock gates (0 of 2911)
    FAIL  gated core chains balanced (2911 to 4512 flops)

The mended netlist synthesizes to 20,274.1 um\ :sup:`2` against release
1.2's 19,297.5, and the placement gave the gated flops
round(8 x 4,512 / 24,886) = 1 chain. The flow now rounds the gated chains up
(chains 6 and 7, 2,256 flops each) and sizes the bands at 57%, the frozen
core's starting utilization with the mended netlist; ci-18 (acd4644)
passed. The requirements give 54%, which the frozen outline can hold only
for release 1.2's netlist: the README lists the item.

trial-4 is the release run of main, in a fresh clone with an empty build
folder, beside a link to the specification's lock: ``make place`` at fd1506f, then ``make signoff SIGNOFF_ARGS=--record``
at 6325cb2, which changes only the repair stage, so the content stamps kept
the placement. It has the 57% bands and chains 6 and 7 of 124416d. Its tree met both limits with
room: 277.6 to 324.3 ps and 46.7 ps of skew at this stage, against trial-3's
277.3 to 352.6 ps and 75.3 ps. The tree builder's latency balancing had put
a BUFx12 delay buffer of 38 ps (``delaybuf_0``) ahead of trial-3's register
tree, on top of the split buffer that joins the register tree to the gates'
tree, and put none in trial-4: the free-running registers' mean arrival
fell from 309.0 to 286.2 ps. Global route read +4.1 ps with no overflow.

Detailed routing ended with no violation and 948,853 um of wire (74 minutes
with global routing). The extraction read -22.4 ps, with 42 endpoints under
the 5 ps mark, every one left to the ECO's swaps, and -0.7 ps of shift hold
at ``scan_in[7]``, which no stage after the routing stage's hold repair
mends. The repair stage of 6325cb2 was stopped once its log showed this;
42b848e pads each scan head under the mark with HB1xp67 cells, and
b220edc renames them after the first try stopped on a name that the tree
stage's scan pads already held. The repair stage then split seven signal
nets, gave one clock leaf a twin and put one delay cell ahead of
``scan_in[6]`` (+1.2 ps) and one ahead of ``scan_in[7]``. Every net then lost
its wires and was routed again from its guide: no violation after five
passes, 949,390 um, 56 minutes in all (trial-2's incremental route: 108
violations after 64 passes, 73 minutes). The ECO swapped 190 cells to SLVT
and took setup at SS from -26.4 to +5.2 ps, with none taken back for hold.

The sign-off of that layout, signoff-P, passed every check with the lock
compared (28 pass, 6 N/A): setup +5.22 ps at SS, hold +4.32 ps at FF on a
scan step between two of the packer's victim FIFO entries, clock pin slew
48.1 ps at TT, IR drop 1.12%. Beside it the own checks (own-9) read the
core clock at 338.6 ps and 64.7 ps of skew at SS on the extraction, the late
lane clock arrival at 72.5 to 93.2 ps (lane 0 highest), and 13.5% SLVT
cells; the scan shift simulation passed on all 13 chains (scan-9), the
four-state check (xcheck-7) and the view check (views-4, 22 items) passed.
The final row's core clock figures are own-9's at SS and its clock pin slew
is signoff-P's at TT. The routed clock read 14.3 ps more insertion and 18.0
ps more skew than the tree stage's estimate of 324.3 ps and 46.7 ps, where
trial-2 had read 2.6 ps less and 5.2 ps more; the tree stage's own report
leaves out the macro clock pins, which the own checks count.

trim-1 tried a further step on trial-4's placement before the release run:
each gate whose registers lay more than 11 ps from the free-running mean
took delay buffers when early, and lost its own delay buffers or took an
earlier tree buffer when late. The clock report on placement estimates read
278.7 to 336.1 ps and 57.4 ps of skew before the step and 275.7 to 336.7
ps and 61.0 ps after it (821 late gates had no delay buffer to remove), so
the step was not kept.

The report lines of trial-2 and trial-3 are in
``runs/excerpts/trial-2_trial-3.txt``, and trial-3's cells at global route,
coloured by unit, in ``runs/excerpts/trial-3_placed.png`` (made with
``scripts/dump_instances.tcl`` and ``scripts/layout_picture.py`` from
5_1_grt.odb).

Mutants
-------

cd-1 ran ``signoff run --only lock,design,bench,coverage,mutants`` on b7662ff
with the bench of release 1.2, and cd-2 on 63c585d with the four new tests.
Both passed every item, with lines and branches covered as before. Both left
the same five survivors, two of them in the new logic: an inverted flush
epoch in bank 1 (100), and a row select bit of the old marks' window read in
bank 2 (19). ``test_flush_congested`` does not catch 100, because the updates
waiting in L take the free victim entries before the pass does, and 9-bit
stamps decide ``test_ageing``'s window without the marks, so 19 needs an
entry older than 511 ticks or a tie among entries of 256 ticks or more.

9a9f844 adds a test for each. ``test_flush_held_eviction`` (flush run) holds
the router's credits with every record for a node of its own, so the packer
fills its 32 descriptors, each bank's victim FIFO fills and an eviction waits
in L with an insert behind it into the empty slot below its full window; the
flush runs twice, with the credits back 300 cycles after the write. The
ageing test adds two young windows per bank beside 120 entries of more than
256 ticks in columns 1 to 3, and each young window must evict its home slot.
mut-1 ran ``signoff run --only mutants`` on that bench (RTL of 63c585d):
both mutants caught, 29 of 30 over all modules and 18 of 20 in control logic,
survivors 11, 98 and 110.

::

    ERROR: cycle 30991: held evictions, round 1: 4 entries left in the tables once FLUSH_BUSY cleared: INSERTS 97, EVICTIONS 75, FLUSHES 18
    ERROR: cycle 36308: bank 2, young window at slot 100 beside old entries: evicted position 1, expected the home slot

The held-eviction test misses mutant 100 when the pass starts inside the full
window (about 4 chances in 128 a round), and the old-mark test leaves
column 0 of the mark read and entries older than 512 ticks untested.

``test_flush_replay`` (flush run) writes the flush command while updates
replay. Each bank holds a window of four keys of one fingerprint, and a
stream of new keys of those windows, the banks in turn, replays four times
per update before it evicts. A first stream finds the cycle in which a
register write lands after the stream's last update, from a write that
clears ``UPDATES_ACCEPTED``. The flush is then written 1 to 8 cycles after
the last update with the port returning every credit, and 4, 11, 18 and 25
cycles after it with one credit every 8 cycles and one record per packet,
so that evictions wait in L and the bank queues are full. After each flush
``INSERTS`` must equal ``EVICTIONS`` + ``FLUSHES`` once ``FLUSH_BUSY``
clears and again once the port has drained, every accepted update must be
in exactly one record, and ``REPLAYS`` must grow by four for each accepted
update of the stream. Streams that clear ``REPLAYS`` in place of the flush
count 3 or 4 replays in the cycle of each fast write, and on seed 7 each
slow write had 24 replays after its acknowledge. The flush run grew from
34,044 to 60,864 cycles (4.3 to 7.3 and 7.4 s in two bench runs).

Two faulty versions of ``rtl/rua_bank.sv`` were run with this bench from a
scratch clone: P leaves the P stage out of the wait for older updates before a
flush pass, and L leaves L out of it. Neither is in the repository. Each fails
the flush run and passes the other eleven runs, and each fails the test alone
on every seed from 1 to 12. The lines below are P's first fast failure and L's
first slow failure in the flush run.

=======  ===============================  ======================  ======================
Version  Flush run (seed 7), flushes      Fast flushes leaving    Slow flushes leaving
         leaving entries                  entries, seeds 1 to 12  entries, seeds 1 to 12
=======  ===============================  ======================  ======================
P        1 of 8 fast, 4 of 4 slow         13 of 96                44 of 48
L        1 of 8 fast, 4 of 4 slow         3 of 96                 46 of 48
=======  ===============================  ======================  ======================

::

    ERROR: cycle 43411: fast port, flush 3 cycles after the last update: 1 entries left in the tables once FLUSH_BUSY cleared: INSERTS 624, EVICTIONS 560, FLUSHES 63
    ERROR: cycle 52071: slow port, flush 4 cycles after the last update: 4 entries left in the tables once FLUSH_BUSY cleared: INSERTS 1000, EVICTIONS 836, FLUSHES 160

The fast flushes catch either version only now and then, so the slow
flushes carry the test. The write offsets assume that every register write
lands the same number of cycles after its request, and the replay counts
assume that the profile streams replay as the flush streams do up to the
write.

Not checked
-----------

The pace runs are scratch tests, and the workload flush figures in the
committed bench come from ``test_flush_workload`` on seed 7 alone (two
flushes). The alignment test covers an update carrying the marker payload on
one lane; updates that carry it on two or three lanes at once were not run.
``test_flush_congested`` covers credits held by the router, not credits that
return 20 to 60 cycles late.
