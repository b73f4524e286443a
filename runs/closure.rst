Closure pass
============

This pass took up the misses of the first layout (signoff-final on route-3,
see `First layout <first_layout.rst>`_) one by one, each from its report, and
ran the whole flow again with ``make signoff`` from a clean clone.

Lane capture clock
------------------

Sign-off's port skew compares each lane's capture flops with the mean clock
arrival of the lane's 589 registers and allows 50 ps; the specification
allows 100 ps from the ``rx_clk`` pin to a capture flop, which the lane
report measures with the late derate (correction: until ec71126 it measured
the early arrival, as ``runs/lane_clock.rst`` explains). On route-3 the
capture branch from the
root net put the flops at 37 to 45 ps against lane means of 88 to 111 ps.
The clock tree stage now puts delay stages ahead of each branch buffer, chosen
to bring the capture flops to the middle of the window between the two limits
at SS. The stage delays in ``flow/cts.tcl`` are first guesses: one BUFx2
measured 20.8 ps there (cts-6), and one HB2xp67, which the table puts at
26 ps from the Liberty figures at a fast input edge, measured 42.6 to 46.8 ps
(cts-7), since it drives the branch buffer with a slow edge. cts-7 took one
HB2xp67 for each lane:

======  ==========  ===============  ==============  ================
Lane    Lane mean   Capture flops    Window          Run
======  ==========  ===============  ==============  ================
0       113.2 ps    87.8 to 92.4 ps  62.1 to 95.2    cts-7, estimates
1       107.8 ps    86.3 to 91.1 ps  56.8 to 95.2    cts-7, estimates
2       101.7 ps    85.5 to 90.9 ps  50.4 to 95.2    cts-7, estimates
3       93.6 ps     82.2 to 88.1 ps  42.4 to 95.2    cts-7, estimates
======  ==========  ===============  ==============  ================

The window's top is 100 ps less the 5% late derate. Lane 0 is 2.8 ps inside
it on placement estimates; on route-3 the capture flops came out 2.7 ps
earlier on extracted parasitics than the clock tree stage estimated.

Clock-pin slew
--------------

Sign-off allows 60 ps of slew at a clock pin at TT. On route-3, 231 register
pins behind directory row gates (at most 20 registers, driven directly by an
ICGx5) saw up to 73.1 ps. ICGx8DC has the ICGx5's function, latch and pins
(the same ``latch_posedge_precontrol`` statetable) and gives a 46 ps edge at
46 fF at TT against the ICGx5's 74 ps. The clock tree stage gives it to each
small gate whose registers see over 50 ps at SS on placement estimates: 444 of
736 gates (cts-6 and cts-7), and the stage's worst register clock slew fell
from 79.4 to 63.1 ps at SS, now at a leaf of a large gate's tree. The scan
shift simulation has a model of it (``tb/models/ICGx8DC_ASAP7_75t_L.sv``).

Shift hold at the chain heads
-----------------------------

The functional constraints take hold off the ``scan_in`` ports, and the flow
times the functional mode only, so no repair saw the chain heads, which missed
shift hold by up to 29.9 ps at SS on route-3. ``time_scan_heads`` in
``flow/common.tcl`` gives each port the shift constraints' minimum input delay
(0 from the mean arrival of its chain's clock) before the scan padding and
hold repair, in the clock tree and routing stages. The functional constraints,
sourced again, take the check back off. On cts-6 the heads read -27.2 to
+1.9 ps before the padding (chains 0 to 7 and 12; the lane chains have over
500 ps).

Slew and setup at global routing
--------------------------------

Route-3's signal slew miss (462 ps at FF on a 62-load net) came from setup
repair after global routing cloning a gate behind a BUFx10, with no slew
repair after it. The routing stage now runs ``repair_design`` before and after
setup repair on global-route parasitics, rerouting the touched nets after each
repair, and aims setup repair 10 ps above zero. On grt-4 (global routing of
cts-6) the first ``repair_design`` found no violation and the second found 3
slew violations and buffered them; setup repair reached -6.0 ps and the
global-route report after hold repair read -19.2 ps, against -15.2 ps on
route-3. The worst paths at that point (a second global route of grt-4's
database read -15.4 ps) go into the bank's value register file read address
and into the dispatch head registers from the key register file; the first
runs through an HB4xp67 that hold repair put on a register output shared with
a macro input's hold path (121 ps).

Timing ECO on the routed database
---------------------------------

Extraction reads setup 9 to 25 ps worse than global routing here, and repair
at global routing does not close it. ``flow/eco.tcl`` (``make eco``) extracts
the routed database and swaps the LVT cells on every path within 5 ps of
failing setup at SS for their SLVT twins, which have the same footprint, pins
and blockages: no cell moves and no wire changes. Registers, clock gates, hold
cells and clock tree cells are left alone, and any swap that a failing hold
path runs through is taken back. The stage writes the swap list
(``5_eco_swaps.txt``), and the final stage applies it to the routed database
before it writes the database, DEF, netlist and GDS; the extracted database is
not written, since extraction drops the router's patches.

On route-3 (eco-1, commit 10d7aa4) the stage swapped 446 cells and took
setup at SS from -39.9 ps (TNS -3.19 ns) to +2.4 ps, with hold unchanged at
+1.5 ps; the whole sign-off on that layout (signoff-F) passes setup at SS in
both modes and leaves route-3's other misses as they were.

On route-4 the first version (eco-2, 10d7aa4) swapped 146 cells and stopped
at -1.5 ps (TNS -3.1 ps): the last four endpoints, ``g_bank[2].u_bank/hold``
bits, start at the key register file's read data and run through SLVT logic
alone, the last gate after a BUFx12f with 90 loads (148 ps). With the
registers on failing paths swapped as well (eco-3, 51a1e90) the stage swapped
221 cells and reached +3.1 ps, hold +2.1 ps, with no swap taken back.

The clean-checkout run
----------------------

``make signoff`` ran in a clean clone of 68c4d5f, outside the working tree. Synthesis, placement, the clock tree (cts-7,
22 min with other runs beside it) and routing (route-4, 98 min) ran in that
command. While routing ran, the clone was fast-forwarded to 10d7aa4, which
adds the ECO stage and changes only ``flow/final.tcl`` and ``mk/route.mk``
among the flow files; the running make still had the old rules, so its final
stage stopped for want of the swap list, as expected. ``make final`` then
built the ECO list and the final stage (eco-2); after the fast-forward to
51a1e90 a second ``make final`` rebuilt both (eco-3); and after the
fast-forward to d492d94, which only updates ``signoff/pending``,
``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off, the scan
shift simulation, the four-state check and the own checks on that layout
(signoff-G). Every stage output was therefore made by ``make`` from committed
files in that clone; no stage ran from the working tree.

Global routing of route-4 had no overflow, and detailed routing ended with
no violation; signoff-route4 (the routing check alone on that layout) found
no marker.

=================================  ==============  ==============
Figure                             route-3         route-4
=================================  ==============  ==============
Setup SS, global routing           -15.2 ps        -20.3 ps
Setup SS, extracted, before ECO    -39.9 ps        -31.0 ps
Setup SS, extracted, after ECO     +2.4 ps         +3.1 ps
                                   (eco-1)         (eco-3)
Hold FF, extracted                 +1.5 ps         +2.1 ps
Core clock, SS (final stage)       252.3-319.9     258.5-327.8
Core skew, SS (final stage)        67.7 ps         69.3 ps
Lane capture flops, SS             36.8-44.8 ps    79.0-85.2 ps
                                   (minimum)       (minimum)
Lane means, SS                     88.4-110.7 ps   89.5-112.0 ps
Scan pad cells (cts)               10,942          12,362
Design area                        23,717 um2      23,989 um2
=================================  ==============  ==============

Sign-off of route-4
-------------------

signoff-G, the whole sign-off that ``make signoff`` ran in the clone, found
one miss that the open list did not hold, so its verdict was SIGNOFF FAIL:
shift-mode hold at six ``rx_data3`` pins into lane 3's rising-edge capture
flops, -1.1 ps at TT and -1.4 ps at FF. Shift mode times the lane data pins
from 0 ps after the lane's mean clock arrival, and the delay stage now clocks
the capture flops later than the root-net branch did. In shift the flops take
SI, not D. A one-corner OpenSTA session with ``scan_en`` free had read -1.4 ps
in shift mode at FF before the run; it was taken to be that session's
pessimism (it had read -40.5 ps where sign-off read -29.9 ps on route-3), and
the row was not written. With the row added (53904dd), signoff-H ran the whole
sign-off from the working tree on the clone's files and recorded its figures:
SIGNOFF OPEN, 25 checks pass, open slack (that shift hold), clocks (clock-pin
slew 60.5 ps at TT against 60 ps, 5 pins) and electrical (signal slew, 371 ps
at FF at the far loads of one 90-load net). The lane port skew (10.5 to
26.8 ps at SS), setup at SS (+3.1 ps) and routing (no marker) pass. The own
checks (own-4) pass all 51 items, the scan shift simulation (scan-4) passes
on 13 chains, and the four-state check passes.

In the clone, outside the working tree, signoff found no lock to compare
and reported the lock check N/A; signoff-H compared it and passed.

Repair on the routed database
-----------------------------

signoff-H's three misses showed only on extracted parasitics, so they were
mended after routing by a scripted stage (``flow/repair.tcl``, ``make
repair``) that reads the routed database with an extraction of it
(``flow/extract.tcl``), edits it locally and routes the touched nets again.

The signal slew miss came from the router's topology, not from the estimate's
length: one BUFx12f drives 90 loads in a 9 by 21 um box, which the placement
estimate read at 135 ps and extraction at 371 ps at FF, with 112 ps of wire
delay to the far loads, because the loads were strung in long chains on M2 and
M3. Neither a slew margin in the routing stage's ``repair_design`` nor a fanout
limit would have picked that net alone: 640 nets have over 50 loads and only
three failed. The stage therefore splits the loads of every net over 300 ps at
any corner by location between new BUFx6f buffers, up to 30 loads each.

The clock-pin limit holds at TT, so the stage reads the typical libraries as
a third corner. A clock leaf whose register pins read over 58 ps at TT gets a
twin of its driver, a buffer or a clock gate of the same type fed from the same
nets, for the half of its registers farther from it. Leaves that also feed tree
cells are left alone and reported.

For shift hold, the stage adds the shift constraints' minimum input delay on
``rx_data`` (0 ps from the lane's mean clock arrival) to the functional ones,
and puts one BUFx2 ahead of the D pin of each capture flop with less than 5 ps
of hold.

Only the new cells move in legalization (every other cell is locked around
``detailed_placement``), the wires of the 103 touched nets are removed, and
incremental global routing and detailed routing follow. repair-1 (on a copy of
route-4 in a scratch folder) and repair-2 (``make signoff`` in the
clean clone) made the same edits, and the router ended with no violation after
five iterations in 30 to 32 minutes:

======================================  ======================================
Edit                                    repair-1 and repair-2
======================================  ======================================
Signal nets split                       8 (33 to 107 loads, 304 to 370 ps)
Clock leaves given a twin               2 (the packer slot 6 leaf, 60.5 ps at
                                        TT; one directory row gate, 59.1 ps)
Lane capture flops padded               32 (lane 2 and lane 3 rising-edge
                                        flops, -1.4 to +4.6 ps)
Buffers added                           57
Router violations                       0
======================================  ======================================

The timing ECO then swapped 149 cells (221 on route-4 alone), and the worst
setup path before it stayed at -31.0 ps while the TNS fell from -343.2 to
-134.6 ps:

===============================  ==============  ==================
Figure                           route-4, eco-3  repair-2, eco-5
===============================  ==============  ==================
Setup SS, extracted, after ECO   +3.1 ps         +3.7 ps
Hold FF, extracted               +2.1 ps         +2.2 ps
Core clock, SS (final stage)     258.5-327.8     258.5-327.6
Core skew, SS (final stage)      69.3 ps         69.1 ps
Design area                      23,989 um2      23,996 um2
===============================  ==============  ==================

signoff-I (timing, clocks and electrical alone, on repair-1 with eco-4) passed
all three groups: clock-pin slew 56.6 ps at TT, signal slew 296.8 ps at SS at
worst (a one-load scan net that the stage did not touch), shift hold +9.1 ps at
TT and +2.25 ps at FF, setup +3.7 ps at SS.

``make signoff SIGNOFF_ARGS=--record`` at e5d0d6e in the clean clone rebuilt
the extraction, repair-2, eco-5 and the final database and GDS from route-4,
and the whole sign-off on them (signoff-J) gave SIGNOFF PASS, with the lock
N/A in the clone. The scan shift simulation (scan-5, 13 chains), the
four-state check (xcheck-3) and the own checks (own-5, 51 items) passed.
signoff-K then ran the whole sign-off from the working tree on the clone's
files, compared the lock and recorded its figures in ``runs/signoff.csv``:
SIGNOFF PASS. The lane padding raised the data-minus-clock spread of lanes 2
and 3 to 30.4 and 34.2 ps at SS (own-5), against 40 ps, since only the
rising-edge flops got a buffer.
