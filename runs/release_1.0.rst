Release 1.0
===========

Release 1.0 is the layout that one ``make signoff SIGNOFF_ARGS=--record``
built in a clean clone of 13299ce, started with an empty build folder, in a
folder beside the specification's lock so that sign-off compared it. Nothing
in the clone was fast-forwarded or edited while it ran. The command started
at 04:33 and the layout was final at 09:33; sign-off, the own checks and the
views then ran side by side.

The layout of signoff-K passed sign-off, but it was built across four
commits in a clone that was fast-forwarded while it ran, so it cannot stand
as a release of one commit; release 1.0 is this clean run.

**Release 1.0 is not signed off.** Sign-off gave SIGNOFF FAIL on one item: setup in
the functional mode at SS, -15.5 ps at 113 of 54,193 endpoints. Every other
check of the command passes (27 pass, 6 not applicable), as do the scan
shift simulation on all 13 chains, the four-state check, the own checks
(51 items) and the check of the views (22 items). ``band_contents`` also stays
open.

What was run
------------

==========  ===============================================================  ========
Run         Step                                                             Time
==========  ===============================================================  ========
synth-6     synthesis, floorplan, power grid, scan flops                     10 min
place-13    placement, with CI beside it                                     27 min
cts-9       clock tree, leaf twins, lane pads, chain order, scan pads, hold  49 min
route-6     high-fanout split, global route, repair, detailed route          135 min
(extract)   extraction of the routed database                                2 min
repair-3    repair stage, with its setup step, and incremental routing       54 min
eco-6       timing ECO (swap list) and the final database, netlist, GDS      21 min
signoff-L   ``signoff run signoff/rua.toml --record``                        54 min
scan-6      scan shift simulation of the 13 chains on the final layout       8 min
xcheck-4    four-state reset check (Icarus)                                  1 min
own-6       own checks: clocks by corner and mode, lanes, SLVT share         36 min
views-1     hand-off views and their check (22 items pass)                   36 min
==========  ===============================================================  ========

What was not run: ``signoff run --release`` (setup and ``band_contents``
are open, so its bar fails on them), the Murphi models (``make model``, last
run model-2), and mutant draws of other seeds.

Verdict lines
-------------

From ``runs/excerpts/signoff-L_verdict.txt``, without the figures line::

  signoff 1.6d: rua (block, asap7); logs in build/signoff/rua
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 129 s
  PASS  size         2 of 2 items passed, 147 s
  PASS  structure    6 of 6 items passed, 165 s
  PASS  equiv        6 of 6 items passed, 373 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 8 more
  PASS  crossings    6 of 6 items passed, 536 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  grid         7 of 7 items passed, 868 s
  PASS  coverage     3 of 3 items passed, 1162 s
  PASS  bench        20 of 20 items passed, 1194 s
  PASS  lvs          7 of 7 items passed, 1450 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  electrical   13 of 13 items passed, 1659 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1663 s
  FAIL  slack        41 of 42 items passed, 1674 s
          fail setup/func/SS: -0.015451 ns (at least 0), g_bank[3].u_bank/u_key_sram/u_macro/rdata_out[19] to u_dispatch/g_bank[3].head[84]$_DFFE_PP_/D; 113 of 54193 endpoints miss, by 1.05 ns in all
          note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
          note: the worst paths are in build/signoff/rua/timing/MODE/CORNER/setup.rpt and hold.rpt
  PASS  corners      11 of 11 items passed, 1674 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       7 of 7 items passed, 1885 s
  PASS  rtl          6 of 6 items passed, 2442 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 8 more
  PASS  drc          3 of 3 items passed, 2500 s
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
          note: the deck ran on 77 of the die's 384 windows; --seed draws others
          note: 32809 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 2640 s
  PASS  mutants      2 of 2 items passed, 2750 s
          note: survivor 11 (all): rtl/rua.sv:52: lane_rst_n_async stuck at 1
          note: survivor 108 (control): rtl/rua_clock_gate.sv:15: g_bank[0].u_bank.u_dir.g_store[0].g_row[0].u_gate.test_enable stuck at 0 in 'enable | test_enable', in the logic of u_packer.u_rows_low.u_read_gate.enable_latched
  PASS  power        8 of 8 items passed, 2886 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  exceptions   3 of 3 items passed, 2889 s
  PASS  clocks       40 of 40 items passed, 2890 s
  PASS  constrained  19 of 19 items passed, 2892 s
          note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, rx_rst_n
  PASS  sdc          27 of 27 items passed, 2892 s
  PASS  routing      5 of 5 items passed, 3119 s
  PASS  ir           2 of 2 items passed, 3208 s
          note: static, with ideal supplies: VSS over its 15 pin shapes on M7; VDD over its 15 pin shapes on M7
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rua (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after, by class
--------------------------

Before is the last pass, signoff-K with own-5, on the layout of cts-7,
route-4, repair-2 and eco-5 (built at 68c4d5f to e5d0d6e in a clone that was
fast-forwarded while it ran). After is release 1.0. Setup, hold and the slews
are sign-off's worst figures (clock-pin slew and port skew from clocks-L, the
clock check run again on the same layout with every item printed); insertion, skew and the lanes are the own
checks'; pad cells are counted in the clock tree and repair stages' logs.

================================  ============  ======================  ======================
Class                             Limit         Before (signoff-K)      After (release 1.0)
================================  ============  ======================  ======================
Setup, func, SS                   0             +3.7 ps                 **-15.5 ps** (113
                                                                        endpoints)
Setup, shift, SS                  0             +239.9 ps               +292.6 ps
Hold, func, SS / TT / FF          0             +19.4 / +11.2 / +2.25   +25.2 / +14.6 / +3.5
Hold, shift, SS / TT / FF         0             +13.7 / +9.1 / +2.25    +25.2 / +14.6 / +3.5
Signal slew, worst                320 ps        296.8 ps (SS)           298.3 ps (SS)
Clock-pin slew, TT                60 ps         56.6 ps                 50.2 ps
Core insertion, SS / TT / FF      350 ps        327.6 / 260.3 / 224.9   325.9 / 259.0 / 224.2
Core skew, SS / TT / FF           80 ps         69.1 / 58.6 / 53.9      73.0 / 64.2 / 61.5
Lane skew, SS (lanes 0 to 3)      40 ps         9.4 to 34.2             11.9 to 21.3
Port skew, router registers       50 ps         47.9 ps                 45.4 ps
Port skew, lane capture flops     50 ps         10.7 to 26.8 ps         6.0 to 20.9 ps
Shift hold pads (tree stage)                    12,362                  437
Lane pads                                       32 (repair stage)       160 (tree stage)
Repair stage edits                              8 nets, 2 twins, 32     2 nets, 4 buffers;
                                                pads, 57 buffers        setup step 6 clones,
                                                                        32 resized
SLVT swaps (timing ECO)                         149                     454
Cell area (sign-off)                            21,019 um2              20,604 um2
Design area (flow), utilization                 23,996 um2, 67%         23,581 um2, 66%
Wire length                                     892,603 um              865,750 um
Power at the workload, TT                       94.6 mW                 95.6 mW
Cells (fill, decap, taps aside)                 144,071                 132,871
SLVT share                        32%           14.6%                   16.0%
================================  ============  ======================  ======================

Setup correlation
  Before, extraction read 9 to 25 ps worse than global routing (rc-1: 29 of
  the 30 worst paths ran through one net of 31 to 90 loads). The routing
  stage now splits the 551 nets of over 50 loads by location before global
  routing (782 new drivers) and repairs with a late wire derate of 1.25 on
  the 1,108 nets of over 30 loads. Global routing then read -22.9 ps
  (derated) and extraction -15.8 ps: extraction is now the better of the two.
  The miss that stays is not a correlation error but one path family that
  global-route repair could not close: the key register file of bank 3 read
  into ``u_dispatch`` ``g_bank[3].head``, with every data cell SLVT and the
  macro clocked 66 ps after the capture flops (318.9 against 252.9 ps at
  SS). The repair stage's setup step, new in 13299ce, made it worse: it ran
  ``repair_timing`` with no parasitics on the nets it changed (EST-0027),
  estimated +4.8 ps, and extraction after the routing of its 122 nets read
  -26.5 ps. The timing ECO's 454 swaps brought it to -15.5 ps, with 117
  endpoints under its 5 ps margin. The launching side has room for useful
  skew: the paths that those head registers launch keep 56.1 ps of setup at
  SS, and the worst functional hold through them, on scan steps, is 8.95 ps
  at FF (an OpenSTA session on the final database with the extraction, both
  corners loaded, not sign-off).
Signal slew
  The repair stage found 2 nets over its 300 ps mark (333.1 and 303.3 ps),
  against 8 nets of 304 to 370 ps in repair-2. Sign-off's worst signal slew is 298.3 ps at
  SS (``u_packer/place14190/A``), 1.5 ps more than signoff-K's 296.8 ps and
  21.7 ps inside Liberty's 320 ps; the electrical check passes 13 of 13.
Clock-pin slew
  The clock tree stage now splits leaves wider than 50 um (209 twins) and
  slower than 55 ps at SS (56 twins); its worst estimate fell from 63.1 to
  53.1 ps at SS, and the repair stage gave no leaf a twin (2 in repair-2).
  Sign-off's clock check passes 40 of 40 items; run again with every item
  printed (clocks-L), the worst clock-pin slew is 50.2 ps at TT against 60.
Port skew
  The router port registers sit 45.4 ps from the core's mean arrival at SS
  (47.9 before), and the lane capture flops 6.0 to 20.9 ps from their lane's
  (10.7 to 26.8 before), against 50 (clocks-L).
Lane capture
  The clock tree stage pads every capture flop of a lane alike, rising and
  falling edge, to a 12 ps shift hold mark (160 cells), and the repair stage
  padded none (32 in repair-2, on lanes 2 and 3 only). Lane skew at SS is now
  11.9 to 21.3 ps, against 9.4 to 34.2 ps; pin to capture flop is 50.8 to
  78.2 ps and clock pin to capture flop 79.0 to 87.1 ps, against 100.
Scan hold pads
  After the tree, each chain is walked along its own part of the clock tree
  (``flow/scan_order.tcl``, runs/scan_order.rst): 23,072 of the 26,114 hops
  now join two flops on one clock leaf, and the hop wire fell from 116,964 to
  90,009 um. 57 long hops got a buffer at the launching flop, no hop needed a
  lockup latch, and the shift hold pads fell from 12,362 to 437 cells. Cell
  area fell from 23,996 to 23,581 um2 and power at the workload from 94.6 to
  95.6 mW. The scan shift simulation passes on every chain (scan-6).
Core clock
  Insertion delay stays under 350 ps (325.9 ps at SS). Skew rose from 69.1 to
  73.0 ps at SS (64.2 at TT, 61.5 at FF), against 80: the leaf twins and the
  chain order changed the leaves' loads, and the tree stage balances the
  twins only by their own sizing. That margin is thinner than in signoff-K.
Repair stage
  repair-3 split 2 signal nets (4 buffers), gave no clock leaf a twin and
  padded no lane flop; its setup step cloned 6 cells, resized 32 and swapped
  pins on 12, and routed 122 nets again with no router violation, in 54 min.
  Against repair-2 (8 nets, 2 twins, 32 lane pads, 57 buffers) the first three
  classes are now fixed upstream, but the setup step did harm and is to be
  taken out or given parasitics for the nets it changes.
Bands
  Not settled: ``band_contents`` stays open (runs/bands.rst).

Lane report excerpt
-------------------

From ``runs/excerpts/lane_report.txt`` (own-6)::

  lane edge     flops  setup SS   hold SS  setup FF   hold FF
  0    rising      16     142.5      79.7     137.3     104.7
  0    falling     16     143.2      57.5     137.3      96.3
  1    rising      16     136.1      82.0     134.2     105.3
  1    falling     16     136.0      59.5     133.7      97.1
  2    rising      16     130.1      89.8     131.9     108.7
  2    falling     16     132.1      65.6     131.7     100.1
  3    rising      16     111.6     103.1     122.4     114.3
  3    falling     16     111.6      77.7     122.2     105.6

  lane skew   SS setup  SS hold  FF setup  FF hold
  0                4.1     11.9       3.3      5.0
  1                8.9     16.0       5.7      7.3
  2                9.1     16.6       5.2      6.9
  3               10.4     21.3       6.7      8.9

Open
----

1. **Setup, functional mode, SS**: -15.5 ps at 113 endpoints (signoff-L),
   listed in ``signoff/pending``. The key register file of bank 3 is read
   into ``u_dispatch`` ``g_bank[3].head`` with every data cell SLVT, and the
   macro's clock arrives 66 ps after the capture flops'. The next step is
   useful skew on those capture flops' leaves (their own paths keep 56.1 ps),
   with the scan steps out of them timed again, and a repair stage whose
   setup step either gets parasitics for the nets it changes or is taken out.
2. **Bands** (``band_contents``): placement does not hold the aligner,
   dispatch and register file to their bands; regions for the bands and for
   a central column both stopped in detailed placement (runs/bands.rst).
3. Core skew is 73.0 ps at SS against 80, 3.9 ps thinner than in signoff-K.
4. Two mutants survive with no port behaviour in the specification that
   tells them apart: the lane write-half reset (11) and a clock gate's test
   enable (108); see runs/mutants.rst.
5. The bench's flush check takes the packet count from the reference model,
   which allows 216 packets where the design closed 186 and 191 on seeds 303
   and 312, so the check is 210 and 175 cycles looser there than the bound;
   ``STATUS`` is polled about every 200 cycles, so overruns under about 250
   cycles go unseen (runs/flush_bound.rst).
6. The lane delay stage table in ``flow/cts.tcl`` takes HB2xp67 at 26 ps;
   it measures 43 to 47 ps where it drives the branch buffer.
7. The view check compares the Liberty models with flat timing from the
   same OpenSTA, so it is not independent of it.
8. The routing stage's late wire derate does not reach nets that the repair
   stage creates; the scan order's thresholds (10 um hops, 100 ps of setup,
   40 ps of hold for a lockup latch) were chosen, not derived; the floorplan
   check does not trace the chains after the tree (the scan shift simulation
   does).
9. CI passes but is slow against an aim of 20 min: 49 min 29 s on 2623e32
   (ci-10: placement started 14 min in and CI ended 36 min later; a sign-off clock check ran
   beside it for its first 18 min), 41 min 32 s beside the release run
   (ci-9), 20 min 11 s beside a clock tree stage (ci-8). Where placement's
   time went in ci-10 was not measured. Listed as ``ci_time`` in
   ``signoff/pending``.
