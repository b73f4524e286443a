Release 1.2
===========

Release 1.2 is the layout that one ``make signoff SIGNOFF_ARGS=--record``
built in a clean clone of ca97b26, in a folder beside the specification's
lock so that sign-off compared it, **from an empty build folder**. Nothing
in the clone was fast-forwarded or edited while it ran. The command started
at 18:27 and ended at 00:11, 5 h 44 min in all; the layout was final at
23:13, and sign-off, the own checks and the views then ran side by side.

ca97b26 differs from ca4c0ae (release 1.1) only in documents, excerpts,
``runs/signoff.csv``, the picture and ``signoff/pending``, so every stage
read the same flow, constraints and RTL as release 1.1.

**Release 1.2 is signed off: SIGNOFF PASS** (signoff-O), 28 checks pass
and 6 have nothing to judge, with the lock compared. The scan shift
simulation passes on all 13 chains (scan-8), as do the four-state check
(xcheck-6), the own checks (own-8, 51 items) and the check of the views
(views-3, 22 items).

What was run
------------

==========  ===============================================================  ========
Run         Step                                                             Time
==========  ===============================================================  ========
synth-7     synthesis (ORFS, Yosys)                                          7 min
place-14    floorplan, power grid, scan swap and placement                   30 min
cts-10      clock tree stage                                                 50 min
route-7     global and detailed routing, extraction                          134 min
repair-6    repair stage: 2 nets split, useful skew, incremental routing     55 min
eco-9       timing ECO (swap list), final database, netlist, GDS             11 min
signoff-O   ``signoff run signoff/rua.toml --record``                        44 min
scan-8      scan shift simulation of the 13 chains on the final layout       6 min
xcheck-6    four-state reset check (Icarus)                                  1 min
own-8       own checks: clocks by corner and mode, lanes, SLVT share         27 min
views-3     hand-off views and their check                                   34 min
==========  ===============================================================  ========

CI ran twice on clean clones of later commits beside it (ci-12 and ci-13,
runs/ci_time.rst), and four-thread placement trials of band regions ran
beside it (runs/bands.rst). Not run: ``signoff run --release``
(``band_contents`` and ``ci_time`` are open), the Murphi models (last run
model-2), and mutant draws of other seeds.

Repeatability
-------------

Each stage's output was compared with that of release 1.0's clean run of
13299ce, which read the same inputs. The synthesized netlist is the same but
for the clone's path in its source attributes. The floorplan, power grid,
scan and placement databases are byte for byte the same. The clock tree
database differs only in the orientation of two cells (an inverter in bank
2 and a NAND2 in lane 3, mirrored about the other axis),
and its reports are the same. Global routing is the same; detailed routing
then differs (45,039 violations after its first pass against 45,055) and
ends with none, and the extraction reads -15.8 ps of setup as before. The
repair stage made the same edits (111 registers on 28 buffers, 16 scan delay
cells, 2 nets split) and the ECO swapped 477 cells against 476.

The content stamps take a stage's output as built when its inputs are
unchanged, which is right for every stage through placement. From the clock
tree on, a rebuilt stage can give a layout that differs in detail, and
release 1.2 shows by how much.

Verdict lines
-------------

In ``runs/excerpts/signoff-O_verdict.txt``; the own checks are in
``runs/excerpts/own-8_summary.txt``.

Before and after, by class
--------------------------

Setup, hold, the slews, port skew and the cell, area, wire and power
figures are sign-off's (report.json of each run); insertion, skew and the
lanes are the own checks'.

================================  ========  ====================  ====================  ====================
Class                             Limit     signoff-K             Release 1.1           Release 1.2
================================  ========  ====================  ====================  ====================
Setup, func, SS                   0         +3.7 ps               +2.79 ps              +2.74 ps
Setup, func, TT / FF                        \-                    +117.1 / +122.2       +117.1 / +122.2
Setup, shift, SS                  0         +239.9 ps             +292.6 ps             +292.6 ps
Hold, func, SS / TT / FF          0         +19.4 / +11.2 /       +14.3 / +6.5 /        +14.3 / +6.5 /
                                            +2.25                 +1.96                 +1.96
Hold, shift, SS / TT / FF         0         +13.7 / +9.1 / +2.25  +14.3 / +6.5 /        +14.3 / +6.5 /
                                                                  +1.96                 +1.96
Signal slew, worst                320 ps    296.8 ps (SS)         298.2 ps (SS)         298.3 ps (SS)
Clock-pin slew, TT                60 ps     56.6 ps               50.2 ps               50.2 ps
Core insertion, SS / TT / FF      350 ps    327.6 / 260.3 /       325.9 / 259.0 /       325.9 / 259.0 /
                                            224.9                 224.2                 224.2
Core skew, SS / TT / FF           80 ps     69.1 / 58.6 / 53.9    73.0 / 64.2 / 61.5    73.0 / 64.2 / 61.5
Lane skew, SS (lanes 0 to 3)      40 ps     9.4 to 34.2           11.9 to 21.3          11.9 to 21.3
Port skew, router registers       50 ps     47.9 ps               45.4 ps               45.4 ps
Port skew, lane capture flops     50 ps     10.7 to 26.8 ps       6.0 to 20.9 ps        6.0 to 20.9 ps
Shift hold pads                             12,362                437 + 16              437 + 16
Useful skew buffers                         \-                    28 (111 registers)    28 (111 registers)
SLVT swaps (timing ECO)                     149                   476                   477
Cell area (sign-off)                        21,019 um2            20,606 um2            20,606 um2
Wire length                                 892,603 um            865,764 um            865,778 um
Power at the workload, TT                   94.6 mW               95.6 mW               95.6 mW
Placed cells (sign-off)                     \-                    132,899               132,899
SLVT share                        32%       14.6%                 16.0%                 16.0%
================================  ========  ====================  ====================  ====================

Every figure is within 0.1 ps, 15 um of wire and one swap of release 1.1.
Hold at FF (+1.96 ps, the scan step into ``u_dispatch/g_bank[3].head[67]``)
and core skew at SS (73.0 ps) stay thinner than in signoff-K, for the
reasons given in the record of release 1.1: the repair stage judges the scan
steps into the registers that it clocks later before their new clock nets
have wires.

Open
----

1. **Bands** (``band_contents``): band regions now legalize at placement
   (bands-3, runs/bands.rst), but the flow does not use them yet.
2. CI time (``ci_time``): 34 min 58 s in ci-13 against an aim of 20
   (runs/ci_time.rst).
3. Hold at FF +1.96 ps and core skew 73.0 ps at SS, thinner than signoff-K.
4. The useful skew is placed in the repair stage, not in the clock tree
   stage.
5. The open items 4 to 9 of release 1.0 stand: mutant survivors 11 and 108,
   the flush check's looseness on seeds 303 and 312, the HB2xp67 stage
   figure in ``flow/cts.tcl``, the view check's dependence on OpenSTA, the
   routing derate, scan-order thresholds and chain tracing.
