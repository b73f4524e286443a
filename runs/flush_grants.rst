Flush grants
============

Flush commands under the budget workload dropped updates on the RTL of
5f4614c. ``test_flush_budget``, in the bench's ``flush`` run from 69768e6,
flushes four times or more until 10,500 updates have been offered, once from
bring-up and once after a router stall with drops, each from a core reset
and each with a stimulus seed of its own (20 and 96). On the RTL of 5f4614c
both parts drop (mend-7, a build with the compiler at -O0):

::

    ERROR: cycle 95691: flush 4 under the workload: UPDATES_DROPPED rose from 0 to 1
    ERROR: cycle 107071: flush 1 under the workload: UPDATES_DROPPED rose from 130 to 131

Over seeds 1 to 100 a run of four or more such flushes dropped on 14 seeds
from bring-up and on 9 after a stall (pace-9), one to four updates each.

Cause
-----

Traces of a scratch build, which printed the victim FIFOs, grants and each
bank's lookup stage for the 64 cycles before a drop (trace-2), showed four
ways in which a flush cost an eviction its victim entry or its lookup turn.

* ``flush_room`` was registered from the FIFO counts of the cycle before and
  left out the flushes of the last three cycles, so one opening admitted up
  to a dozen flushed records. Queued, they took round-robin intake turns like
  evictions.
* The close of a flush stopped the intake for about 16 cycles. On seed 185 of
  the first sweep, bank 0's FIFO filled in that time and its queue overflowed
  twice.
* A bank with a run of evictions was served one cycle in three beside FIFOs
  that held a record or two (seeds 413 and 510 of a sweep with the close
  already mended).
* A bank that waited for a grant counted its 16 cycles with room, reached its
  forced turn and took a busy lookup stage after a replay (seed 159 of a
  sweep with the intake order also mended).

Fix
---

Each bank flushes only with a grant of its own (6a13e3b). The packer counts
the flushed entries from the cycle after their grant until the cycle after
the intake takes their records, counts every grant of the cycle before as
used, and grants the banks with a wanted flush in turn while at most four are
admitted. The FIFOs mark their flushed records. While the pacing holds, the
intake serves FIFOs with three or more entries first, then those that hold an
eviction, and those that hold only flushed records last. The close of a flush
closes the packets that were open when it began while the intake goes on, and
the forced turn counts cycles with a grant (379e3cd). Without evictions, or
with the pacing lifted, every bank has a grant in every cycle and the intake
is the plain round robin, so the flush bounds there are unchanged.

Results
-------

The scratch runs used a bench build with three extra runs that are not in the
tree: ``fw`` (five flushes after 3,000 updates, about 16,000 updates), ``fws``
(the same after a stall, as ``test_flush_workload_after_stall``) and ``wl``
(16,000 updates with ageing on and no flush command).

==========  ==================  ==========================================  ===============================
Run         RTL                 Runs                                        Drops
==========  ==================  ==========================================  ===============================
pace-9      5f4614c             ``flush_budget_once`` and ``_stall``,       14 and 9 seeds
                                seeds 1 to 100 each
pace-10     6a13e3b             ``fw`` 1 to 250, ``fws`` 1 to 180           seeds 29, 185; 94
pace-11     379e3cd             ``fw`` 1 to 300, ``fws`` 1 to 240           seeds 290 and 294 (replays); none
pace-12     379e3cd             ``wl`` 1 to 120                             seed 43 (replays)
mend-7      5f4614c, 2fccb14    ``flush`` seed 7 with                       fails on 5f4614c in both
                                ``test_flush_budget``                       parts, passes
mend-8      9b47967             ``flush_budget_once`` and ``_stall``,       none; flushes 1,250 to 1,750
                                seeds 1 to 100 each                         cycles, 1,000 kept per 1,000
==========  ==================  ==========================================  ===============================

On 9b47967 the bench runs ``flush`` (seeds 7 and 21), ``combine`` (5),
``workload`` (1) and ``ageing_rules`` (5) pass (mend-8). The workload run
gives 1,000 updates per kcycle and 876 flits per kupdate. A scratch build of
379e3cd with the C++ compiler at -O0 ran every bench run of design.json but
the budget test and passed (bench-8), with the flush run's workload flushes
at 1,450 to 1,650 cycles and the slow-port lone keys at 1,328 to 2,904
cycles against 77,528.

Miss that remains
-----------------

The drops of pace-11 and pace-12 come with no flush in the way. On ``wl``
seed 43 no flush was admitted in the 64 cycles before the drop, and on
``fw`` seeds 290 and 294 the bank that dropped had no flush in its lookup
stage. In each case the bank received a run of updates while two of its
lookups replayed on fingerprint matches of other keys, and its three-entry
queue overflowed. That is one drop in 120 runs of 16,000 updates without a
flush command, and two in 300 runs with five. It is listed as
``workload_replay_burst`` in ``signoff/pending``.

The sign-off command's bench check ran all twelve runs on the new RTL with
the budget and rotation tests in the flush run, 20 of 20 items (ci-26 on
f3f2bfa, probe-1 and signoff-S). The sweeps of pace-9 and mend-8 used the dev runs
``flush_budget_once`` and ``flush_budget_stall`` with the run's seed as the
stimulus seed, before the budget test moved into the flush run.


Layout trial-7
--------------

The RTL of 379e3cd was laid out in a fresh clone (/var/cache/rua-s15, build
folder on /var/cache) with the clock tree, routing and repair stages on
twelve threads (b8c22dd). Stage figures, from the stage logs:

==========  ===========  ================================================================
Stage       Time         Result
==========  ===========  ================================================================
place       14 min       setup -0.2 ps, hold +10.0 ps with placement parasitics
cts         33 min       core clock 271.4 to 367.0 ps at SS, skew 95.6 ps; hold -25.6 ps
route       86 min       global route overflow 0, -2.0 / -21.7 ps; detailed route 0
                         violations
repair      61 min       setup -11.4 ps on the routing extraction; 3 signal nets split,
                         5 clock leaves and 5 tree nets given twins, 12 hold pins padded
                         with 15 delay cells, one (a key macro read address at -10.6 ps)
                         without setup room; full reroute 0 violations, 953,056 um
eco         9 to 11 min  setup -41.5 ps on its extraction before; skew step 77.1 to 71.6
                         ps with 5 clock cells to LVT; 90 cells to SLVT in four rounds
final       5 min        setup +5.4 ps, hold +0.2 ps, core skew 71.6 ps, latest core sink
                         325.8 ps (the final stage's own timing, 771fe1f)
==========  ===========  ================================================================

The first ECO and final (b8c22dd) left setup at -11.2 ps at SS on bank 1's
key macro read address ``raddr_in[2]``. The repair stage had padded that pin
with two HB1xp67 cells for -16.7 ps of hold on the routing stage's
extraction; after the full reroute the pin read +50.1 ps of hold at FF, and
the second pad drove the long wire to the macro with 121 ps of slew at SS.
A sign-off run on that final database (probe-1, not recorded, with its own
``--out``) failed structure (two lockup latches not listed), slack (the same
-11.2 ps) and electrical (13 pins over 320 ps on one bank 2 directory net,
330.5 ps at worst) and passed every other check, DRC on 77 of the die's 384
windows. The ECO now gives such pads their SLVT twins where hold keeps 5 ps
(45.2 ps kept here), and the LVT drivers of nets over 300 ps of slew theirs
(330.5 to 320.9 ps on the bank 2 net, 307.9 to 269.3 ps on a bank 0 net);
the configuration lists the latches. For the bank 2 net the step then swapped
none of the drivers of its driver's inputs (none was an LVT cell that kept
5 ps of hold), so the net stays 0.9 ps over the limit (``rua:electrical``).

In the ECO's own session, which times the shift mode's scan steps and lane
pins beside the functional mode, the worst setup read -1,117.9 ps once the
two pads were swapped. A scratch session with the same constraints and only
the two pads swapped read -1,148 ps; one with the functional constraints
alone read the pads' path at -29.6 ps after one pad's swap. The final stage
reads +5.4 ps. The cause of the in-session figure was not found.

V1 rules (v1-1): the flow deck's V1 rules (V1.W.1, V1.S.1 to V1.S.4) in a
scratch KLayout script, deep mode on four threads, over the whole final GDS:
no V1.S.2 marker and 5,124 V1.S.4 markers (a V1
with a 5 nm M2 end-cap against one without, 27 nm), in 12 min 56 s and 10 GB.
The same script on the first final GDS gave the same counts. The sign-off
DRC passed on 77 of the 384 windows with 36,411 markers in 18 rules that
stock blocks break too; since V1.S.4 markers lie all over the die and the
check passed, V1.S.4 is taken to be one of those rules, which was not read
from the command.
