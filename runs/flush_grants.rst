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

Not run: the whole bench through ``scripts/run_bench.sh`` on the new RTL
before the sign-off run. The sweeps of pace-9 and mend-8 used the dev runs
``flush_budget_once`` and ``flush_budget_stall`` with the run's seed as the
stimulus seed, before the budget test moved into the flush run.
