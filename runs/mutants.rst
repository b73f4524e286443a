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

