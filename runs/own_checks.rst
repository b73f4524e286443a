Project sign-off checks
=======================

The sign-off command does not measure the core clock tree, the lane captures or
the SLVT share, so ``make own-checks`` measures them on the final layout
(``build/rua/6_final.odb`` with ``build/rua/final.spef``). Each OpenROAD
session loads one corner only, because OpenSTA mixes the latencies of several,
and runs on four threads. Clocks are propagated and the derates of the
constraints apply.

=========================  =======================  ====================================================  ============
Check                      Script                   Figure                                                Limit
=========================  =======================  ====================================================  ============
Core insertion delay       ``clock_report.tcl``     latest clock arrival at a ``core_clk`` register or    350 ps
                                                    macro clock pin, from the port, SS, TT and FF, both
                                                    modes
Core skew                  ``clock_report.tcl``     latest minus earliest of those arrivals               80 ps
Clock reaches every pin    ``clock_report.tcl``     register and macro clock pins without an active       0
                                                    clock edge (in shift mode with ``scan_en`` free)
Lane pin to capture flop   ``lane_report.tcl``      late delay from an ``rx_data`` pin to the D pin of    100 ps
                                                    its capture flop, SS
Lane clock to capture      ``lane_report.tcl``      late delay from the ``rx_clk`` pin to the CLK pin     100 ps
flop                                                of each capture flop, SS
Lane skew                  ``lane_report.tcl``      spread over a lane's 32 capture flops of data         40 ps
                                                    arrival at D minus clock arrival at CLK, SS and FF
Lane slack                 ``lane_report.tcl``      worst setup and hold slack of a lane's capture        0 ps
                                                    flops, SS and FF
SLVT share                 ``slvt_share.tcl``       ``_SL`` cells among standard cells, without taps,     32%
                                                    fill, decaps and macros
=========================  =======================  ====================================================  ============

The latency of a pin is taken midway between its early and late arrival, as
the port budgets of the constraints take it. The rising and falling edges of
``rx_clk0..3`` and ``cfg_clk`` are reported with the same figures and no limit.
The lane skew is computed twice, with late data and early clocks (the setup
view) and with early data and late clocks (the hold view), and the larger
spread counts. ``build/rua/own/lane_report.txt`` is the lane report for the
hand-over: worst slack by lane and edge, the skew table, and every capture flop
at both corners.

You run the checks with::

    make own-checks
    scripts/own_checks.sh --estimate --out DIR DATABASE   # placement estimates

The script prints one line per item. A missing file, a stopped session or an
unreadable result line counts as a failure, and the remaining checks still
run. It exits 0 when every item passes, and also when every failed item is a
measured miss that a row of ``signoff/pending`` lists (the row's key is a glob
over item names, such as ``core_clk.skew.*``); it then ends with "OPEN". Any
other failure exits 1. Run on the summary of the run below with a temporary
open list that held ``core_clk.skew.*`` alone, it named the five other failed
items and exited 1.

Run on the clock tree database
------------------------------

No routed database existed yet, so the checks ran on a copy of the cts-2
database (commit 54391bf) in ``build/owncheck/`` with placement estimates,
clock wires on M5 as the clock tree stage estimates them. The clock report at
SS repeats the stage's own figures exactly (272.9 to 386.2 ps, skew 113.4 ps,
23,705 register pins), now with the 20 macro clock pins added. The run took
8 min 12 s::

    scripts/own_checks.sh --estimate --out build/owncheck/own build/owncheck/4_cts.odb

======  =====  ===============  ===============  ===========  =======
Corner  Mode   Insertion        Skew             Unclocked    Result
======  =====  ===============  ===============  ===========  =======
SS      func   386.2 ps         113.4 ps         0            fail
SS      shift  386.2 ps         113.4 ps         15,220       fail
TT      func   303.4 ps         92.3 ps          0            fail
TT      shift  303.4 ps         92.3 ps          15,220       fail
FF      func   259.0 ps         81.1 ps          0            fail
FF      shift  259.0 ps         81.1 ps          15,220       fail
======  =====  ===============  ===============  ===========  =======

The latest core sinks are the packer's gated victim entry flops
(``u_packer/g_victim[1].g_entry[5].word[*]``, 386 ps at SS), not the macros,
whose clock pins arrive at 318 to 348 ps. The earliest are dispatch flops at
273 ps. Lane clocks arrive at 91 to 120 ps at SS with 8 to 10 ps of skew per
lane, and ``cfg_clk`` at 56 to 59 ps.

====  ========  =======  =======  ========  =======  ========  =======
Lane  Pin to D  Skew SS  Skew FF  Setup SS  Hold SS  Setup FF  Hold FF
====  ========  =======  =======  ========  =======  ========  =======
0     25.7      8.8      3.3      187.6     15.8     170.2     63.9
1     26.3      10.5     3.9      181.9     19.9     166.7     67.1
2     26.2      9.8      2.9      174.1     30.5     160.8     74.5
3     26.2      9.9      2.5      167.5     38.0     156.6     79.7
====  ========  =======  =======  ========  =======  ========  =======

All lane figures are in ps.

Every lane item passes. The skew at SS is mostly the difference between the
rising and the falling clock arrival of the lane tree (about 5 ps). The SLVT
share is 14.3% (20,446 of 142,816 cells, 5,764 taps and the 10 macros left
out).

Clock gates in shift mode
-------------------------

As constrained, shift mode leaves 15,220 of 26,163 register and macro clock
pins without a rising clock edge: every pin behind a clock gate. The library
gate (``ICGx*``) carries its rising CLK to GCLK arc in a timing group without a
condition, next to a falling arc with the condition ``ENA + !ENA * SE``. With
``scan_en`` held at 1, that condition is known true, and OpenSTA then disables
the arc without a condition (``report_edges`` shows it as "Disabled by
constant"), so no rising edge passes any gate. In functional mode the
condition is unknown and both arcs stay enabled.

The clock report therefore measures the tree again with the case analysis on
``scan_en`` removed, since the gate passes the clock either way. The run above
counted the 15,220 pins as failed items. From commit a740b4c on, the
unclocked item counts pins that get no edge even with ``scan_en`` free, and
the report still states how many lost their edge as constrained. The same
hole applies to shift-mode timing in OpenSTA with these constraints, so the
flow's own timing does not check the gated registers in shift mode. The
sign-off command's notes on ASAP7 state that it times them.

Bad inputs
----------

``scripts/own_checks.sh --self-test`` (or ``make own-checks-selftest``) makes
three faulty copies of the database and expects every listed item to fail on
a measured figure. It ran in 121 s:

=========================================================  ===========================  ==========
Fault                                                      Item                         Figure
=========================================================  ===========================  ==========
8 BUFx2 ahead of one dispatch flop's CLK                   core_clk.insertion.ss.func   413.3 ps
same                                                       core_clk.skew.ss.func        140.7 ps
CLK of another dispatch flop disconnected                  clock.unreached.ss.func      1
4 BUFx2 ahead of a lane 1 falling capture flop's CLK       lane1.hold.ss                -61.0 ps
same                                                       lane1.skew.ss                95.2 ps
a lane 2 capture flop moved to the south-east corner       lane2.pin_to_flop.ss         302.8 ps
12 BUFx2 ahead of a lane 3 capture flop's D                lane3.setup.ss               -78.7 ps
29,540 LVT cells swapped to their SLVT twins               slvt.share                   35.0%
=========================================================  ===========================  ==========

The script ended with ``own checks: self-test PASS, every check failed on its
bad input (8 of 8 items)``. A run with a missing parasitics file failed 46 of
47 items with "no result" and exited 1, and only the SLVT share, which needs
no parasitics, passed.

Not yet checked
---------------

The checks have not run on a routed database with extracted parasitics. A
SPEF written from the placement estimates gave the same clock figures as the
estimates, so the reading path works, but nothing checks that a SPEF belongs
to its database, and a stale one would only leave nets unannotated. The
register file has a typical view only, which every corner uses. The
specification states the 100 ps pin to capture flop limit with the lane
clocks, so it is held on both the data path and the clock path. Merged again
from the SS and FF measurements above, the clock path of the capture flops
took 111.0, 106.6, 98.4 and 91.6 ps in lanes 0 to 3, so lanes 0 and 1 miss
it on the cts-2 tree. Correction: until ec71126 the clock figure was the
early arrival at CLK, from the setup view, and not the late delay that the
table above names, so these four figures are early arrivals
(``runs/lane_clock.rst``). The checks are not part of CI, since they need
the routed layout.
