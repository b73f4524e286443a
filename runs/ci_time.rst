CI time
=======

CI aims at 20 minutes. It runs three make jobs side by side: the flow
through placement with its checks, the sign-off command's design checks
(lock, design, bench, coverage, mutants), and the four-state and stamp
self-tests. The times below come from the ``$(date +%T)`` line that each
stage prints and from the sign-off command's own item times, in the logs of
four CI runs on clean clones with an empty HOME.

Where the time goes
-------------------

ci-11 (ca4c0ae) ran beside the release run's repair stage and ECO, and ci-12
(3df852a) beside the release run's placement and clock tree stage and one
four-thread placement trial, and ci-13 (e708bd9) beside the release run's
routing. ci-14 (4d30beb) ran alone on the machine.

=====================================  ==============  ==============  ==============  ==============
Step                                   ci-11           ci-12           ci-13           ci-14
=====================================  ==============  ==============  ==============  ==============
Synthesis (ORFS, Yosys and ABC)        7 min 41 s      6 min 37 s      7 min 5 s       5 min 50 s
Floorplan, power grid, scan swap       4 min 6 s       3 min 51 s      3 min 46 s      3 min 17 s
Placement, the whole stage             26 min 57 s     \-              \-              \-
Placement through legalization         \-              20 min 47 s     19 min 46 s     19 min 13 s
Placed-design, floorplan checks and    5 min 48 s      4 min 57 s      4 min 19 s      4 min 58 s
``signoff --early`` (side by side)
**Critical path, total**               **44 min 35 s** **36 min 11 s** **34 min 58 s** **33 min 20 s**
Design checks (in parallel): bench,    17 min 8 s      15 min 29 s     15 min 50 s     13 min 46 s
coverage, mutants
=====================================  ==============  ==============  ==============  ==============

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

Still open
----------

CI stays over its aim, and ``ci_time`` stays in ``signoff/pending``. Global
placement with its timing-driven rounds takes about 17 minutes of the
remaining path, alone on the machine or beside other runs, and synthesis 6
to 7. Running CI's
placement with more threads, or without the timing-driven rounds, was not
tried; either would give a placement other than the flow's.
