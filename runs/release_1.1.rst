Release 1.1
===========

Release 1.1 is the layout that one ``make signoff SIGNOFF_ARGS=--record``
built in a clean clone of ca4c0ae, in a folder beside the specification's
lock so that sign-off compared it. Nothing in the clone was fast-forwarded
or edited while it ran. The command started at 15:08 and the layout was
final at 16:29; sign-off, the own checks and the views then ran side by
side.

**The build folder did not start empty.** It was a copy of release 1.0's
(the clean run of 13299ce with an empty build folder), and the stages key on
the content of their inputs: synthesis, floorplan, placement, clock tree,
routing and extraction read the same files and settings at ca4c0ae as at
13299ce, so make took their results as built and ran the repair stage, the
timing ECO, the final stage, sign-off, the own checks and the views. A run
of ca4c0ae from an empty build folder was not made; it would take about six
hours, as release 1.0 did.

**Release 1.1 is signed off: SIGNOFF PASS** (signoff-N), 28 checks pass
and 6 have nothing to judge, with the lock compared. The scan shift
simulation passes on all 13 chains (scan-7), as do the four-state check
(xcheck-5), the own checks (own-7, 51 items) and the check of the views
(views-2, 22 items). ``band_contents`` and ``ci_time`` stay open in
``signoff/pending`` as the project's own rows.

What changed
------------

55815ba replaces the repair stage's setup step with useful skew, and ca4c0ae
takes the setup row out of ``signoff/pending``. Nothing else in the flow,
the constraints or the RTL changed since release 1.0.

The miss of release 1.0 was one path family: the key register file of each
bank read into ``u_dispatch`` ``g_bank[*].head``, with every data cell
SLVT, so the timing ECO's swaps could not speed it, and with the register
file clocked about 66 ps after the head registers. The setup step of
release 1.0 ran ``repair_timing`` on nets with no parasitics and made it
worse (-15.8 to -26.5 ps once extracted).

A what-if on route-6's extraction (skew-1, an OpenSTA session with both
corners loaded) found room on the other side of those registers: the paths
they launch kept 13.2 ps or more at SS (head[109] into a bank's window
register, nine LVT cells that the ECO can swap), their D pins 33.2 ps of
hold at FF, their scan steps 12.9 ps. The repair stage now picks the
registers at endpoints under a 5 ps setup mark whose data cells are all
SLVT, hangs those on one clock leaf under a BUFx2 beside them, takes back a
register whose launched paths or D hold lack room for the largest delay
seen, and pads the scan steps into them that fall under a 5 ps hold mark.
On route-6 it moved 111 registers onto 28 buffers, later by 18.5 to 25.9 ps
at SS and 10.2 to 14.5 ps at FF, took none back and added 16 delay cells
ahead of SI (repair-5). The ECO then swapped 476 cells to SLVT on the
paths with LVT cells.

Correction: the step passed its setup mark to ``find_timing_paths`` as
``-slack_max 5e-12``, which that option reads in ps, so the mark was
5e-12 ps and only the endpoints that failed setup were taken. Repair-5 ran
with that bound, so the 111 registers it moved were all taken from failing
endpoints. 65ca077 passes the mark in ps (``runs/flow_units.rst``).

What was run
------------

==========  ===============================================================  ========
Run         Step                                                             Time
==========  ===============================================================  ========
(reused)    synthesis to extraction, from release 1.0 by content stamp       0 min
repair-5    repair stage: 2 nets split, useful skew, incremental routing     59 min
eco-8       timing ECO (swap list) and the final database, netlist, GDS      22 min
signoff-N   ``signoff run signoff/rua.toml --record``                        58 min
scan-7      scan shift simulation of the 13 chains on the final layout       7 min
xcheck-5    four-state reset check (Icarus)                                  1 min
own-7       own checks: clocks by corner and mode, lanes, SLVT share         37 min
views-2     hand-off views and their check                                   39 min
==========  ===============================================================  ========

CI (ci-11) ran on a clean clone of ca4c0ae beside it, from 15:49 to 16:34,
while the repair stage and the ECO ran. What was not run: the stages before the repair stage (reused, see
above), ``signoff run --release`` (``band_contents`` and ``ci_time`` are
open), the Murphi models (``make model``, last run model-2), and mutant
draws of other seeds.

Verdict lines
-------------

In ``runs/excerpts/signoff-N_verdict.txt``.

Before and after, by class
--------------------------

signoff-K is the last pass before release 1.0 (a clone fast-forwarded while
it ran); release 1.0 is signoff-L with own-6 and clocks-L; release 1.1 is
signoff-N with own-7. Setup, hold, the slews, port skew and the cell,
area, wire and power figures are sign-off's (report.json of the run); insertion,
skew and the lanes are the own checks'; pad cells and edits are counted in
the stage logs.

================================  ========  ====================  ====================  ====================
Class                             Limit     signoff-K             Release 1.0           Release 1.1
================================  ========  ====================  ====================  ====================
Setup, func, SS                   0         +3.7 ps               **-15.5 ps**          +2.79 ps
Setup, func, TT / FF                        \-                    +117.1 / +122.2       +117.1 / +122.2
Setup, shift, SS                  0         +239.9 ps             +292.6 ps             +292.6 ps
Hold, func, SS / TT / FF          0         +19.4 / +11.2 /       +25.2 / +14.6 / +3.5  **+14.3 / +6.5 /
                                            +2.25                                       +1.96**
Hold, shift, SS / TT / FF         0         +13.7 / +9.1 / +2.25  +25.2 / +14.6 / +3.5  **+14.3 / +6.5 /
                                                                                        +1.96**
Signal slew, worst                320 ps    296.8 ps (SS)         298.3 ps (SS)         298.2 ps (SS)
Clock-pin slew, TT                60 ps     56.6 ps               50.2 ps               50.2 ps
Core insertion, SS / TT / FF      350 ps    327.6 / 260.3 /       325.9 / 259.0 /       325.9 / 259.0 /
                                            224.9                 224.2                 224.2
Core skew, SS / TT / FF           80 ps     69.1 / 58.6 / 53.9    73.0 / 64.2 / 61.5    73.0 / 64.2 / 61.5
Lane skew, SS (lanes 0 to 3)      40 ps     9.4 to 34.2           11.9 to 21.3          11.9 to 21.3
Port skew, router registers       50 ps     47.9 ps               45.4 ps               45.4 ps
Port skew, lane capture flops     50 ps     10.7 to 26.8 ps       6.0 to 20.9 ps        6.0 to 20.9 ps
Shift hold pads                             12,362                437 (tree stage)      437 (tree stage) +
                                                                                        16 (repair stage)
Useful skew buffers                         \-                    \-                    28 (111 registers)
SLVT swaps (timing ECO)                     149                   454                   476
Cell area (sign-off)                        21,019 um2            20,604 um2            20,606 um2
Wire length                                 892,603 um            865,750 um            865,764 um
Power at the workload, TT                   94.6 mW               95.6 mW               95.6 mW
Placed cells (sign-off)                     \-                    \-                    132,899
SLVT share                        32%       14.6%                 16.0%                 16.0%
================================  ========  ====================  ====================  ====================

Setup
  Closed: +2.79 ps at SS (``u_dispatch/g_bank[3].head[41]``), against
  -15.5 ps in release 1.0. The ECO's own extraction read +2.8 ps of setup
  and +2.0 ps of hold (eco-8), as sign-off did. The margin is thin: the head register with the least delay
  from its buffer (18.5 ps at SS) sets it.
Hold, thinner than both earlier layouts
  Hold is +1.96 ps at FF, +6.5 at TT and +14.3 at SS, all on one scan step,
  into ``u_dispatch/g_bank[3].head[67]``/SI, in both modes. That register
  now takes its clock 10 to 15 ps later at FF, and the repair stage judged
  the step against its 5 ps hold mark before the new clock nets had wires:
  with their routed wire the step lost about 3 ps more, so it got no delay
  cell. It passes, 0.29 ps thinner than signoff-K's +2.25 ps and 1.5 ps
  thinner than release 1.0's +3.5 ps. A larger mark for the scan steps into
  moved registers, or a second look at them on the extraction in the ECO,
  would restore the margin; neither was run.
Signal and clock-pin slew, insertion, skew, lanes, port skew
  Unchanged within 0.1 ps: the new buffers sit beside their registers and
  moved no clock pin outside the core's spread (the head registers were
  clocked 245 to 253 ps from the clock pin at SS, on the capture side of
  the what-if, and are now later by 18.5 to 25.9 ps; the core's latest pin
  stays at 325.9 ps).
Pads and edits
  The repair stage split 2 signal nets (4 buffers), put 111 registers on 28
  BUFx2 buffers and added 16 delay cells ahead of SI, and routed 94 nets
  again with no router violation. It no longer runs ``repair_timing``.
Bands
  Not settled: ``band_contents`` stays open (runs/bands.rst).

Open
----

1. **Bands** (``band_contents``): placement does not hold the aligner,
   dispatch and register file to their bands (runs/bands.rst).
2. Hold at FF is +1.96 ps, thinner than signoff-K's +2.25 ps (see above).
3. This release reused release 1.0's stages through extraction by content
   stamp; a run of ca4c0ae from an empty build folder was not made.
4. Core skew is 73.0 ps at SS against 80, 3.9 ps thinner than in signoff-K.
5. The useful skew is placed after routing, in the repair stage; the clock
   tree stage does not yet give those registers their later clock.
6. The open items 4 to 9 of release 1.0 stand: mutant survivors 11 and 108,
   the flush check's looseness on seeds 303 and 312, the HB2xp67 stage
   figure in ``flow/cts.tcl``, the view check's dependence on OpenSTA, the
   routing derate, scan-order thresholds and chain tracing, and CI time
   (44 min 35 s in ci-11, ``ci_time``).
