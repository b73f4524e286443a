CI time
=======

CI aims at 20 minutes. It runs three make jobs side by side: the flow
through placement with its checks, the sign-off command's design checks
(lock, design, bench, coverage, mutants), and the four-state and stamp
self-tests. The times below come from the ``$(date +%T)`` line that each
stage prints and from the sign-off command's own item times, in the logs of
six CI runs on clean clones with an empty HOME.

Where the time goes
-------------------

ci-11 (ca4c0ae) ran beside the release run's repair stage and ECO, and ci-12
(3df852a) beside the release run's placement and clock tree stage and one
four-thread placement trial, and ci-13 (e708bd9) beside the release run's
routing. ci-14 (4d30beb) ran alone on the machine, and ci-15 (0481595), with
placement through legalization but without the timing-driven rounds, beside
another run's detailed routing. ci-16 (08c2e90), with the same flow, ran alone
on the machine.

=====================================  ===============  ===============  ===============  ===============  ===============  ===============
Step                                   ci-11            ci-12            ci-13            ci-14            ci-15            ci-16
=====================================  ===============  ===============  ===============  ===============  ===============  ===============
Synthesis (ORFS, Yosys and ABC)        7 min 41 s       6 min 37 s       7 min 5 s        5 min 50 s       6 min 45 s       4 min 57 s
Floorplan, power grid, scan swap       4 min 6 s        3 min 51 s       3 min 46 s       3 min 17 s       3 min 59 s       2 min 47 s
Placement, the whole stage             26 min 57 s      \-               \-               \-               \-               \-
Placement through legalization         \-               20 min 47 s      19 min 46 s      19 min 13 s      6 min 12 s       4 min 43 s
Placed-design, floorplan checks and    5 min 48 s       4 min 57 s       4 min 19 s       4 min 58 s       4 min 31 s       3 min 35 s
``signoff --early`` (side by side)
**Critical path, total**               **44 min 35 s**  **36 min 11 s**  **34 min 58 s**  **33 min 20 s**  **21 min 27 s**  **16 min 2 s**
Design checks (in parallel): bench,    17 min 8 s       15 min 29 s      15 min 50 s      13 min 46 s      12 min 42 s      10 min 21 s
coverage, mutants
=====================================  ===============  ===============  ===============  ===============  ===============  ===============

The placement log of ci-13 gives the steps inside its 19 min 46 s::

    place: global placement after 1003 s
    place: scan stitching after 1013 s
    place: port buffers and design repair after 1170 s
    place: legalization after 1183 s

ci-14's gives 953 s for global placement and 1,151 s to legalization.

Global placement, with its two timing-driven rounds of design repair (4,800
and 92 buffers), is 16 min 43 s of it, reading the database included.

The placement stage is the critical path. Synthesis, the floorplan steps and
the checks after placement together take about 15 minutes of it, and the
sign-off command's design checks finish well inside the placement.

What changed
------------

The requirements ask CI for the flow through global placement. The place
stage also repaired setup and hold at both corners and legalized twice more,
which CI does not need. ``flow/place.tcl`` now stops after the first
legalization when ``PLACE_GLOBAL_ONLY`` is set and writes ``3_1_global.odb``
(``make place-global``); the placed-design check, the floorplan check and
``signoff --early`` read that database. The full stage runs the same commands
in the same order (the added lines only print), so its ``3_place.odb`` should
not change; the full stage of 3df852a or later was not run. A trial from release
1.0's scan database (beside the release run's placement) took 21 min 32 s
to ``3_1_global.odb`` and 4 min 48 s more for its checks, and every check
passed.

ci-12 took 36 min 11 s, ci-13 34 min 58 s and ci-14, alone on the machine,
33 min 20 s, against 44 min 35 s for ci-11. The landing CI of ca97b26, which still ran the whole place stage, took
35 min 7 s (2,107 s, as CI reported it).

Global placement without the timing-driven rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the placement log, the two timing-driven rounds of global placement take
most of its time. Each runs design repair and a timing update, at 63% and
19% overflow, and keeps the buffers (4,800 and 92 on ci-14). Run place-15 took release 1.2's
scan database through ``make place-global`` with the rounds left out, at the
pinned eight threads, beside the routing of another run. Global placement
took 123 s against ci-14's 953 s, and the whole step 287 s against 1,151 s.
The three checks of the placed database gave the same verdicts as on
ci-14's database::

    ci-14:    placed utilization 62.1%, 130782 cells; front band 59.4%, packer 60.9%
    place-15: placed utilization 63.9%, 131485 cells; front band 62.6%, packer 63.3%
    check-place: every item the same; signoff --early: placement, exceptions,
    constrained, sdc pass with the same figures (108,380 timed endpoints)

Without the rounds, design repair after global placement inserts the
buffers instead, which is why the counts differ. The rounds weight the nets
by slack and move cells, but CI judges no timing at this stage: its checks read the constraints, supplies,
macros, band utilization, pin sides, lane and port flops and chains, which
the rounds change by a few points at most. ``make place-global`` therefore
leaves them out (0481595). The full place stage, which the release run takes,
is unchanged.

Result
------

ci-15 on 0481595 took 21 min 27 s beside another run's detailed routing on
eight threads, and ci-16 on 08c2e90, which has the same flow and checks, took
16 min 2 s alone on the machine, against 33 min 20 s for ci-14. CI now meets
its 20 minute aim, and ``ci_time`` is no longer pending. Synthesis (about 5
minutes) and the early sign-off run (about 3.5) make up half of the critical
path, and the design checks finish about 6 minutes before it.
