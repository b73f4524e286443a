Mutants
=======

The first mutant run on the passing bench caught 22 of the 30 mutants drawn
over all modules, under the bar of 26 (control logic passed).

========  =====================================================  =====================
Mutant    Place                                                  After the new tests
========  =====================================================  =====================
6         64-bit add carry tree                                  caught (full-width adds)
7         RESIDENCE insertion time                               caught (per eviction)
9         lane 2 write pointer synchronizer                      caught (overflow level)
11        lane write halves never reset                          survives (no port behaviour)
18        bank 2 registered directory window                     caught (replay positions)
19        packer free-row list, one row                          caught (all 128 rows in use)
23        overflow level constant                                caught (overflow level)
27        packet timeout compare                                 caught (16 open packets)
110       key bypass from M after an eviction (control)          caught (model counterexample)
========  =====================================================  =====================

Run signoff-ci (commit 239d4ec) then gave 28 of 30 and 18 of 20, both over
their bars.

Run mutants-2
-------------

The second round answers the three survivors of signoff-ci and later runs:
the lane write-half reset (11), one row of the packer's free-row list (19,
numbered 21 in later draws) and the test enable of one clock gate (108). It
was run on the working tree after commit 44356ec with ``signoff run
signoff/rua.toml --only lock,design,bench,coverage,mutants``.

The packer run now ends with a capacity part. It fills the tables with 240
entries of one node, each at its own home slot, sets ``PACKET_TIMEOUT`` to 0
and flushes with router credits withheld. The twelve credits held by the block
send one packet and five flits of the next, the intake then fills every free
row with full packets and stops, and ``ROWS`` must read 128 rows in use and a
peak of 128, the count that the interface specification gives for ``ROWS``.
A second flush of one record for each of 60 nodes closes 60 one-record
packets. Credits are then returned one packet at a time. ``FLUSH_BUSY`` must
still be set with 27 packets sent and clear with 28, because each packet keeps
one of the 32 descriptors until its last flit. Both flushes are then
completed and every record is checked. Mutant 21 fails the first check::

    cycle 22466: ROWS 007f007f with credits withheld
    ERROR: cycle 22466: 127 packer rows in use once the free-row list is empty, 128 stated
    ERROR: cycle 22466: ROWS peak 127 once the free-row list is empty, 128 stated

No drawn mutant touches the free-descriptor list. Its check was seen to fail
in a scratch copy of the bench that expected 31 or 33 descriptors instead of
32::

    ERROR: cycle 6776: flush complete with 32 of 60 packets unsent, 32 descriptors stated
    ERROR: cycle 7276: flush still busy with 33 of 60 packets unsent, 32 descriptors stated

Mutant 11 (``lane_rst_n_async`` stuck at 1) leaves the FIFO write halves of
all four lanes running through every reset. The interface specification gives
no port behaviour that tells it apart. Lane words are discarded until the next
alignment, no update is valid while unlocked, and the underflow, overflow,
parity and sequence errors are checked only while locked. Every alignment
moves each read pointer to its lane's synchronized write pointer, and from
then on the aligner uses only the difference of the two pointers, which is the
same whether or not the write half was reset. The lane reset error comes from
the core's own copy of ``rx_rst_n``. Every listed run passes with the mutant,
among them the ``resets`` run, which asserts ``rx_rst_n`` alone and
``core_rst_n`` alone in traffic and then realigns, and the ``lanes`` run, which
aligns again after each lane error. Only a four-state simulation would show the
write pointers unknown after reset, and the four-state reset check looks at
the control outputs without aligning.

Mutant 108 holds the test enable of the read clock gate of the lower packer
macro at 0. In functional mode ``scan_en`` is 0 and the mutant changes nothing.
With ``scan_en`` high the original gate runs the read clock in every cycle, but
the macro reads only when its read enable is set, and then the mutant's gate is
open as well, so the read data are the same. In scan shift the macro is on no
chain, and the flops that its read data reach take their scan input while
``scan_en`` is high, so the chains shift the same data. The difference stays on
the macro's clock pin and shows at no port in either mode. Sign-off sets aside
a survivor that shows only when a clock gate's test pin rises with that input
held at 0, but it kept this one as a survivor. Why is not known, though the
gate is a latch in RTL and not a library cell. The reasoning above was not
checked by a netlist simulation with the mutant.

======================  ================  ================
Draw                    signoff-K         mutants-2
======================  ================  ================
all modules             28 of 30 (93.3%)  29 of 30 (96.7%)
control                 19 of 20 (95%)    19 of 20 (95%)
======================  ================  ================

Lines and branches are covered at 99.8%. The survivors are 11 and 108, and 92
is proved equivalent. The evict run now runs on seeds 303 and 312 in place of 6
and still catches the mutants it caught before (1, 2, 7, 20, 29 and 109).


Run mutants-3
-------------

Mutant 98 inverts ``~replay`` in the clear of bank 0's ``hold_valid``. The hold
register then stays full after the parked update has entered L, and the update
enters L again in every cycle until the bank next replays. Each copy follows
the one ahead of it, so its operand is merged once more and ``HITS`` counts it,
and the bank takes nothing more from its queue. A flush pass never starts,
because an update of the old epoch stays in the hold register.

No run parked an update in bank 0. ``replay_windows`` leaves three idle cycles
after every update and ``candidate_windows`` keeps a gap on purpose, so L was
empty in every replay cycle. A scratch copy of the RTL that printed each park
found one in all twelve runs, in bank 1 of the combine run.

The evict run now parks updates in bank 0 for each reason that the bank page
of the specification gives:

* The followers of ``replay_windows`` are sent once more, each with a second
  update of its key in the next cycle, and ``HITS`` must match the model.
* After the final flush, three entries expire four slots apart while pairs of
  keys that replay once keep L busy. Each flush waits 16 cycles and then takes
  L, which parks the update in L in two of the four cycles of a pair.
* With the credits withheld, evictions in bank 0 come right behind replaying
  keys, one pair at a time, until ``EVICTIONS`` stops. It stops at 41 (one
  sent packet, 32 descriptors and eight victim entries), and the 42nd eviction
  is parked.

In the last two parts ``HITS``, ``INSERTS``, ``EVICTIONS`` and ``FLUSHES``
must grow by the updates offered, and a second flush must account for every
update. With the mutant, the sign-off's compiled bench fails at the first
check on both evict seeds::

    ERROR: cycle 12341: HITS 340, model 104, after updates queued right behind replaying ones
    ERROR: cycle 12335: HITS 338, model 104, after updates queued right behind replaying ones

A scratch copy of the bench that skipped the first part failed in each of the
other two on its own (seed 303 shown)::

    ERROR: cycle 23625: HITS grew by 377 for 128 updates of replaying keys
    ERROR: cycle 23965: HITS grew by 486 for 6 updates of replaying keys

======================  ========================  ========================
Figure                  Before                    mutants-3 (4f3a2d7)
======================  ========================  ========================
evict run, seed 303     21,688 cycles             27,938 cycles
evict run, seed 312     21,694 cycles             27,984 cycles
parks in bank 0         none                      6 same key, 1 victim and
                                                  2 (303) or 3 (312) scrubber
mutants, all modules    29 of 30                  29 of 30
mutants, control        18 of 20                  19 of 20
survivors               11, 98, 110               11, 110
======================  ========================  ========================

The earlier mutant run was made on the RTL before 3519dd6, where the mutated
line was 443. The twelve runs took 35.0 s together on a shared machine under a
heavy load. Back to back on that machine the two evict runs took about 1 s more
each, which is more than their added cycles give, and no idle machine was
measured. Whether the scrubber parks an update depends on where each flush
falls in the four-cycle round of the pairs. The parks were counted only on the
scratch copy, and the scrubber and victim parts use bank 0 alone.


Run mutants-4
-------------

``signoff run signoff/rua.toml --only mutants`` on b8c22dd (the RTL of
379e3cd) passed with 28 of 30 and 19 of 20 (2,310 s). The survivors were 11,
20 and 90, the last two in the flush grants of the packer:

* 20: bit 2 of the ``grant_next`` value of the last of the four grant steps
  stuck at 1 (the ``$or`` that feeds the step's result, read from the
  mutated netlist). When the fourth bank from the grant pointer takes a
  grant, bank 2 takes one too.
* 90: ``grant_bank[0]`` inverted at the register's output, so the pointer
  that the next grant reads is not the one that the last grant stored.

The flush run now ends with ``test_flush_turns`` (fc3d02a). Every slot of
every table holds an entry, ageing is off, and a new key for one window of
bank 0 every six cycles keeps bank 0 evicting while CTRL.FLUSH is written.
The pacing then holds the flush to its turns, and with turns in rotation the
four banks end their flush passes together. The run checks that the earliest
pass end lies within a tenth of the latest. A pass ends with the last record
of an entry that the bank held at the write.

The bench was rebuilt at -O0 with the mutants folder's own build command and
the new test, and run with ``+test=flush_turns +seed=7``:

=====================================  ==============================  ========
Design                                 Pass ends after the write         Result
=====================================  ==============================  ========
no mutant                              899, 885, 878, 899 cycles       pass
mutant 90                              926, 683, 919, 683 cycles       fails
mutant 20                              899, 885, 878, 899 cycles       pass
=====================================  ==============================  ========

On the unmutated RTL the pass ends of seeds 1 to 13 spread by 7 to 35
cycles, around 885. Hand-made copies of the RTL, built at -O0 in a scratch
folder, gave the following. With bank 2 granted in every cycle of the pacing,
the pass ends are 1,026, 1,054, 471 and 1,040 cycles and the check fails; the
same copy also fails the flush bound of the run's first part. With bank 2
granted beside every grant of the first step, they are 927, 920, 555 and 927
and the check fails. Beside the grants of the second, third or fourth step
the copies pass. A second part with 0, 128, 128 and 64 entries in the four
tables did not catch those three copies either and was not kept.

Mutant 20 stays a survivor. The fourth step grants only when the first three
banks from the pointer want no flush in that cycle, so bank 2 is then
either the granted bank itself or a bank that wanted no flush. It uses the
extra grant only if its scrubber finds an entry in the next cycle, and the
flush is then one beyond the count of four, which the next cycle's count
makes up. No bench run shows a difference at the ports. This reasoning was
not checked by a proof or a trace of the mutant.
