Lane clock to capture flop
==========================

The specification allows 100 ps from each ``rx_clk`` pin to its capture
flops. The lane report held the clock path to that limit with the target
clock delay of the setup path end, and a setup check times the capture clock
early. The check therefore judged the earliest arrival at CLK, although the
report called it the late delay. All lane clock figures so far are early
arrivals (own-1 to own-8), including the 79.0 to 87.1 ps of release 1.2 and
the lane rows of the insertion table in ``doc/integration.rst``.

ec71126 takes the late arrival from the capture clock of the hold path end,
which a hold check times late, and holds that to 100 ps. The report prints
the early arrival of the same flop beside it, and ``lane_CORNER.tsv`` gains
the column ``pin_to_clk_early``. The other items are computed as before.

Small cases
-----------

No layout database is on the machine, so ``tests/flow/lane_case.tcl`` builds
small ones. Each has the ports of ``rua`` and four lanes of 16 bits. Every
data bit goes through a BUFx2 to one SDFHx1 and one SDFLx1 capture flop, and
each ``rx_clk`` reaches its 32 flops through a branch of buffers given by the
case. The cells are placed at the west pins and timed at SS with placement
estimates, clock wires on M5, and the functional constraints with their 5%
derates. ``make flow-tests`` runs the lane report on two cases.

============================================  ========  ========  ===============  ===============
Lane 1 branch, from the pin                   Early     Late      Released report  This report
============================================  ========  ========  ===============  ===============
BUFx2, BUFx2, BUFx12 (short case, all lanes)  70.6 ps   81.8 ps   70.6 ps, PASS    81.8 ps, PASS
BUFx2, HB2xp67, BUFx12 (long case)            91.2 ps   107.0 ps  91.2 ps, PASS    107.0 ps, FAIL
============================================  ========  ========  ===============  ===============

flowtest-1 ran ``make flow-tests`` in a clean clone of 65ca077 and ended
with ``flow tests: PASS, 9 of 9`` in 38 s. lanetest-1 ran the same driver
with the lane report of 9e4f103. It passed lane 1 of the long case at
91.2 ps, so the driver failed that item and ended with ``flow tests: FAIL,
1 of 8 failed``. Apart from the four clock items, the result lines of the two
reports are the same. The lane report of the long case in flowtest-1::

    Clock pin to capture flop at SS: the late arrival at the flop's CLK pin from
    the rx_clk pin, as the hold view times it. The limit is 100 ps. The early
    arrival of the same flop, as the setup view times it, is given beside it.

      lane     late    early  capture flop
      0        81.8     70.6  lane0_fall1
      1       107.0     91.2  lane1_fall15
      2        81.8     70.6  lane2_fall15
      3        81.8     70.6  lane3_fall0

    result lane1.clock_to_flop.ss 107.0 ps <= 100 FAIL

``tests/flow/sta_units.tcl`` shows the two views on the falling-edge flop of
lane 0 in the short case. The setup path's target clock delay (70.57 ps)
equals the early arrival at CLK, and the hold path's (81.78 ps) the late
one. Without derates the two are 74.29 and 77.88 ps, so the early and late
arrivals differ by more than the derates alone.

Release 1.2
-----------

The late arrival of release 1.2 was not measured, because its database is
not on this machine. In the small cases the late arrival is 1.16 times the
early one for three plain buffers and 1.18 times for an HB2xp67 ahead of the
BUFx12, which is the released branch. Applied to the released early figures,
that gives the estimates below. Lanes 0 and 1 may be over the limit, so the
lane clock target stays open until ``make own-checks`` runs on the release
layout.

====  ===================  ========================
Lane  Early (own-8)        Late, estimated
====  ===================  ========================
0     87.1 ps              100.9 to 103.0 ps
1     85.2 ps              98.7 to 100.8 ps
2     79.0 ps              91.5 to 93.4 ps
3     82.6 ps              95.7 to 97.7 ps
====  ===================  ========================

The estimate rests on branches that are simpler than the released ones,
since their root net drives only the delay stage and no lane tree, and
which way that moves the ratio is not known.

The lane delay stage
--------------------

In ``flow/cts.tcl`` each lane's 32 capture flops hang on one BUFx12_SL
branch buffer fed from the ``rx_clk`` root net, and up to two delay stages
go ahead of that buffer. The stage reads the midway latency at SS on
placement estimates. It puts a window between the lane's mean register
arrival less 50 ps (sign-off's port skew) and 100 ps divided by 1.05, and it
picks the stages whose table delays bring the mean of the capture flops
nearest the middle of the window. Two of its figures are off.

The first is the table. stages-1 put each stage ahead of the BUFx12 of a
lane case and ran the lane report on it, in two cases of four lanes. The
first was built with::

    CASE_DIR=build/lane_stages/a CASE_BRANCH="{BUFx12_ASAP7_75t_SL} \
        {BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_SL} {HB1xp67_ASAP7_75t_L BUFx12_ASAP7_75t_SL} \
        {HB2xp67_ASAP7_75t_L BUFx12_ASAP7_75t_SL}" \
        openroad -exit -no_init -threads 4 tests/flow/lane_case.tcl

The second held HB3xp67, HB4xp67, two BUFx2, and a BUFx2 with an HB1xp67.
The table gives the mean over the 16 falling-edge flops of each lane at SS,
which are the later ones:

================  =========  =========  =========  ===============  =========
Stage             Early      Late       Midway     Midway added     Table
================  =========  =========  =========  ===============  =========
none              32.4 ps    38.2 ps    35.3 ps    \-               \-
BUFx2             51.7 ps    60.4 ps    56.1 ps    20.8 ps          20 ps
HB1xp67           56.2 ps    67.1 ps    61.7 ps    26.4 ps          \-
HB2xp67           72.3 ps    85.5 ps    78.9 ps    43.6 ps          26 ps
HB3xp67           89.8 ps    105.4 ps   97.6 ps    62.3 ps          37 ps
HB4xp67           109.0 ps   127.1 ps   118.1 ps   82.8 ps          49 ps
BUFx2, BUFx2      70.4 ps    81.6 ps    76.0 ps    40.7 ps          40 ps
BUFx2, HB1xp67    74.7 ps    88.1 ps    81.4 ps    46.1 ps          \-
================  =========  =========  =========  ===============  =========

BUFx2 agrees with cts-6's 20.8 ps and HB2xp67 with cts-7's 42.6 to 46.8 ps.
The HB cells drive the branch buffer with a slow edge, so they take 1.7
times their table figures, and the table's HB2xp67 figure is what an HB1xp67
gives. cts-7 gave every lane one HB2xp67, and the released figures fit the
same choice, so the capture flops came out about 18 ps later than the stage
aimed. Lane 0 sits at about 95 ps midway, at the window's top.

The second is the window's top. The late arrival is 1.08 times the midway
latency in every row above, not 1.05, so a top of 95.2 ps midway is a late
arrival of about 103 ps, over the limit.

A change in the stage
---------------------

Two changes would bring the late arrival under 90 ps. The table should
take the delays measured above and offer HB1xp67. The window's top should be
90 ps on the late arrival, taken from the late paths at the capture clock
pins (``::clock_arrival::edges`` with ``max``) rather than from the midway
latency. The port skew floor and the middle target can stay. For lane 0 of
release 1.2 the window is then about 61 to 83 ps midway. Its middle (72 ps)
is nearest one BUFx2 in place of the HB2xp67 (72.3 ps), and one HB1xp67
(77.9 ps) would leave more room to the port skew limit.

Estimated from the released figures, the midway latencies of clocks-L and the
table above, with each lane's HB2xp67 replaced:

====  ================  ===============  ================  ===============
Lane  HB1xp67: late     HB1xp67: port    BUFx2: late       BUFx2: port
                        skew                               skew
====  ================  ===============  ================  ===============
0     82.5 to 84.6 ps   33.2 ps          75.8 to 77.9 ps   40.5 ps
1     80.3 to 82.4 ps   28.8 ps          73.6 to 75.7 ps   36.1 ps
2     73.1 to 75.0 ps   25.0 ps          66.4 to 68.3 ps   32.2 ps
3     77.3 to 79.3 ps   16.6 ps          70.6 to 72.6 ps   23.9 ps
====  ================  ===============  ================  ===============

The port skew limit is 50 ps, and the same estimate gives 5.3 to 21.8 ps for
release 1.2, where clocks-L measured 6.0 to 20.9 ps. The other lane figures
were measured on the stage cases, where all 32 flops of a lane share the
branch and move together:

==============================  =========  =========  =========
Lane figure at SS               HB2xp67    HB1xp67    BUFx2
==============================  =========  =========  =========
Lane skew, hold view            9.0 ps     3.7 ps     6.0 ps
Worst setup slack               149.1 ps   136.6 ps   131.3 ps
Worst hold slack                58.3 ps    76.7 ps    83.4 ps
==============================  =========  =========  =========

The lane skew shrinks, because the rising and falling arrivals lie 6.1 ps
apart (midway) behind an HB2xp67, and 1.2 and 3.2 ps apart behind the
others. Applied to release 1.2, the setup slack of the capture flops would
lose 12.5 or 17.8 ps against its worst of 111.6 ps, and the hold slack would
gain 18.4 or 25.1 ps on its worst of 57.5 ps. The resample flops keep their clock, so the
rising-edge capture flops lose about as much hold into them, which the tree
stage's hold repair then covers, and the half-cycle path from the
falling-edge flops gains it.

b7662ff puts both changes into ``flow/cts.tcl``: the measured midway delays
with HB1xp67, and a window top of 90 ps late, taken as 90 / 1.08 = 83.3 ps
midway. In trial-1 (b7662ff, placement estimates in the tree stage) the stage
chose one HB1xp67 for lanes 0 and 3 and one BUFx2 for lanes 1 and 2, and put
the capture flops at 61.7 to 75.6 ps midway, inside windows of 43.3 to 61.8
ps up to 83.3 ps:

::

    lane 0 after the stages: capture flops 74.6 .. 75.6 ps (mean 75.2), lane mean 111.8 ps, window 61.8 .. 83.3 ps
    lane 1 after the stages: capture flops 67.2 .. 69.6 ps (mean 68.4), lane mean 107.2 ps, window 57.3 .. 83.3 ps
    lane 2 after the stages: capture flops 61.7 .. 65.0 ps (mean 63.4), lane mean 98.3 ps, window 48.3 .. 83.3 ps
    lane 3 after the stages: capture flops 67.5 .. 69.0 ps (mean 68.2), lane mean 93.2 ps, window 43.3 .. 83.3 ps

The port skew, the resample hold and the shift hold at the lane pins, and
the late arrival on the routed and extracted layout, are judged only by a
full run of the flow.

Main's layout
-------------

own-9 ran the lane report of ec71126 on trial-4's final layout with its
extraction (b220edc, beside signoff-P). The tree stage had put the capture
flops at 80.3 to 80.8 ps midway on lane 0 and 66.3 to 70.4 ps on lanes 1
to 3, so 1.08 times those estimates gave about 87 and 72 to 76 ps late.

=====  ============  =============
Lane   Late (SS)     Early (SS)
=====  ============  =============
0      93.2          78.8
1      72.9          62.4
2      72.5          60.4
3      74.8          62.2
=====  ============  =============

Every lane is inside the 100 ps limit. Lane 0 came out 6 ps above its
estimate and has 6.8 ps left; lanes 1 to 3 came 1.0 to 3.5 ps below theirs.
Port skew at SS read 24.4 to 38.4 ps against 50 (signoff-P), and lane skew
4.8 to 11.3 ps against 40 (own-9).

Not checked
-----------

Before own-9 the lane report of ec71126 had not run on a routed database
with extracted parasitics, and ``make own-checks-selftest`` was not run. The cases are
timed on placement estimates with one branch buffer within 11 um of its
flops. The released estimates above and their effect on port skew and slack
are extrapolated from those cases, not measured.
