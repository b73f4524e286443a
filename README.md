# Skalica-RUA

Skalica-RUA is the remote update aggregator of one compute-die link of a
graph-analytics NIC chiplet. It receives one 128-bit update per core cycle
(a 40-bit key, a 2-bit operation and a 64-bit operand) from four 16-bit
forwarded-clock DDR lanes, combines updates to the same key by add, min, max or
OR in four hash-table banks, and sends evicted and aged entries to the router
as seven-flit packets of up to eight records. It is one flat block, `rua`, in
ASAP7 at 1.0 GHz with ten `fakeregfile_128x64` macros, a core clock, a
register clock, four lane clocks and a scan shift mode.

<img src="doc/img/rua_final.png" width="300" alt="Final layout, routing layers M2 to M7">

The final GDS of trial-6 (signoff-R, not signed off), routing layers only: M2 blue, M3 green, M4
orange, M5 red, M6 purple, M7 grey, the register file macros as white
outlines (`make final-picture`). The placed cells of trial-6 coloured by unit are in
[doc/img/rua_placed.png](doc/img/rua_placed.png) (`make picture`).

## Status

**Main: not signed off.** One `make signoff SIGNOFF_ARGS=--record` in a
fresh clone beside a link to the specification's lock laid out the RTL of
36bc93f on the 54% outline (trial-6) and gave SIGNOFF FAIL (signoff-R: 20
pass, 8 fail, 6 N/A; lock 2 of 2;
[runs/excerpts/signoff-R_verdict.txt](runs/excerpts/signoff-R_verdict.txt)).
The clone was at 60d2ab4 while make filled its empty build folder, and at
d5243c1 for the sign-off; no commit between them changed a stage's input.

* DRC found 2 V1.S.2 errors (V1 corner-to-corner spacing) that the router
  did not report. A metal ECO for them is not yet written (`rua:drc`).
* Seven checks failed only on the bookkeeping: their rows in
  `signoff/pending`, written for signoff-Q's failures, had nothing left to
  fail under them. Every other item of those checks passed: the gate-level
  bench (24 of 24 items), both equivalence checks, structure, power, IR drop and
  slack (hold +0.23 ps at FF). The rows are gone from `signoff/pending`.
* The own checks fail on core clock skew at SS, 80.2 ps against 80 in both
  modes (own-11; TT 70.0 ps, FF 66.8 ps). The router port's output
  registers come 80.2 ps before one directory row of bank 0, whose clock
  cells are SLVT already.

Every other check passed, among them setup (+5.47 ps at SS), LVS, routing,
clocks and electrical, the bench on RTL, coverage and mutants, the scan
shift simulation on all 13 chains (scan-11) and the views (views-6, 22 of
22). The record is [runs/port_rate_ageing.rst](runs/port_rate_ageing.rst).

signoff-Q's failures had three causes, each mended in the flow before
trial-6. The clock tree stage's scan order had moved a repair buffer that
drove both a chain's tail and seven packer inputs onto another flop
(cfee2e0), the repair stage did not pad data hold that was short on the
routing extraction (c9140c3), and the configuration did not list that
layout's lockup latch (trial-6 has none).

The RTL of 36bc93f mends two further cases of the ageing rules: a router port
exactly as fast as the evictions held every flush back, and an update kept in
the lookup stage kept the old marks that it read. Each has a bench test that
fails on the RTL of 8f36780 (mend-5) and passes on main (mend-6), and the
interface gives the figure that a flush meets at a port no faster than the
evictions, 256 flits of the port's time.

From b7662ff the RTL mends four interface defects of release 1.2
([runs/interface_mends.rst](runs/interface_mends.rst)). Release 1.2
(ca97b26) passed sign-off (signoff-O) on the RTL before those mends; its
record is [runs/release_1.2.rst](runs/release_1.2.rst).

## Targets

Every figure names its run and commit. The layout rows come from signoff-R
and the own checks beside it (own-11, scan-11, xcheck-9, views-6), on the
layout of trial-6, whose stages ran at 60d2ab4 and whose sign-off ran at
d5243c1, with the lock compared. Run names are those of
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 20 pass, 8 fail (drc, and seven on stale pending rows), 6 N/A; lock compared | signoff-R | d5243c1 | open |
| Setup, func, SS | 0 | +5.47 ps | signoff-R | d5243c1 | met |
| Setup, func, TT and FF; shift, SS | 0 | +120.0 and +123.9 ps; +251.3 ps | signoff-R | d5243c1 | met |
| Hold, func and shift, SS / TT / FF | 0 | +18.3 / +7.1 / +0.23 ps | signoff-R | d5243c1 | met |
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-R | d5243c1 | met |
| Egress, workload run | at most 880 flits per kupdate | 876 | signoff-R | d5243c1 | met |
| Bench, twelve runs on RTL; gate-level bench | all pass | 20 of 20 items; 24 of 24 items, every run passes on the final netlist | signoff-R | d5243c1 | met |
| Ageing defects of 8f36780 (equal port, kept window), one bench test each | fail on 8f36780, pass on main | 2 of 2 fail on the RTL of 8f36780 (mend-5: 3 errors); 2 of 2 pass on main, combine run on seeds 1, 5, 10 and 24 (mend-6) and in signoff-R's bench | mend-5, mend-6, signoff-R | 43cfadd, 05eea5d, d5243c1 | met |
| Slow-port figure: a flush at a port no faster than the evictions waits at most 256 flits more | met in the slow-port and equal-port tests | lone entries 1,412 to 4,340 cycles against about 77,500; X at the equal port 1,072 to 1,240 cycles against 2,846 to 3,230 | mend-6 | 05eea5d | met |
| Ageing defects of 8d8c3ac, one bench test each | fail on 8d8c3ac, pass on main | 2 of 2 fail on the RTL of 8d8c3ac (mend-2, mend-4); 2 of 2 pass on main (mend-6, signoff-R) | mend-2, mend-4, mend-6 | 1075c2d, 00222b7, 05eea5d | met |
| Interface defects of release 1.2, one bench test each | fail on release 1.2, pass on main | 4 of 4 fail on the RTL of release 1.2 (mend-0); 4 of 4 pass on main (mend-1) and in signoff-R's bench | mend-0, mend-1, signoff-R | 9e4f103, 6df96c2, d5243c1 | met |
| Flush under the workload | no drop; 2,000 cycles | 0 dropped in the bench's workload flushes (seed 7) and on seeds 3, 5 and 11; one drop on seed 21, as on 8f36780 | pace-6, mend-6 | 36bc93f, 05eea5d | open (`workload_flush_seed21`) |
| Mutants, all modules; control logic | 26 of 30; 14 of 20 | 29 of 30; 20 of 20 (survivor 11) | signoff-R | d5243c1 | met |
| Coverage, lines and branches | 90% | 99.8% and 99.8% | signoff-R | d5243c1 | met |
| Equivalence final to synthesized, final to RTL | proved | every item proved; the check failed only on its stale pending row | signoff-R | d5243c1 | met |
| Crossings | every crossing has a listed scheme | 6 of 6 items | signoff-R | d5243c1 | met |
| Four-state reset check | no control output unknown after reset | none unknown in 2,000 ns | xcheck-9 | d5243c1 | met |
| Scan shift simulation, 13 chains | each pattern out after its chain's length | 13 of 13 chains pass (3,402 / 3,403 flops on chains 0 to 5, 2,256 on 6 and 7, 587 on 8 to 11, 80 on 12) | scan-11 | d5243c1 | met |
| Size | about 50,000 cells first estimated; about 128,600 in the corrected plan | 135,675 synthesized; 140,703 placed in the final layout | signoff-R | d5243c1 | met |
| Die area | 37,800 to 38,200 um2 | 37,807 um2 (158.760 x 238.140 um) | signoff-R | d5243c1 | met |
| Starting utilization | 54% | 53.9% on the outline | ci-21 | 7c6074f | met |
| Final utilization |  | 66.6% | signoff-R | d5243c1 |  |
| Core clock insertion, SS / TT / FF | 350 ps | 333.4 / 265.4 / 230.2 ps | own-11 | d5243c1 | met |
| Core clock skew, SS / TT / FF | 80 ps | 80.2 / 70.0 / 66.8 ps | own-11 | d5243c1 | open (`core_clk.skew.ss.*`) |
| Clock-pin slew at TT; port skew, router and lanes, SS | 60 ps; 50 ps | 54.9 ps; 38.9 ps and 20.0 to 38.9 ps | signoff-R | d5243c1 | met |
| Signal slew | 320 ps | 293.6 ps at SS | signoff-R | d5243c1 | met |
| Lane pin to capture flop, data; clock | 100 ps | 25.7 to 52.3 ps; late clock arrival 66.7 to 80.3 ps | own-11 | d5243c1 | met |
| Lane skew | 40 ps per lane | 4.6 to 10.5 ps at SS, 2.9 to 4.8 ps at FF | own-11 | d5243c1 | met |
| Lane capture slack | 0 | setup 115.6 ps, hold 62.2 ps | own-11 | d5243c1 | met |
| SLVT share | at most 32% of cells | 14.8% | own-11 | d5243c1 | met |
| Routing, LVS | clean | 5 of 5, 7 of 7 items | signoff-R | d5243c1 | met |
| DRC | clean | 3 of 4 items: 2 V1.S.2 errors | signoff-R | d5243c1 | open (`rua:drc`) |
| Static IR drop at TT | 3% per rail | 1.41% (9.9 mV) | signoff-R | d5243c1 | met |
| Power at the workload, TT |  | 101.8 mW (macros 41.3, clock 27.0, leakage 1.7) | signoff-R | d5243c1 |  |
| Hand-off views and their check | all pass | 22 of 22 | views-6 | d5243c1 | met |
| Units in their floorplan bands | held | not held in the flow (`band_contents`); band regions hold 99.6 to 100% at placement (bands-3) but miss setup after routing (bands-4) | bands-3, bands-4 | ca97b26 and b44656d with runs/bands/ patches | open |
| CI on a clean clone | passes, aim 20 min | passes in 22 min 46 s and 22 min 50 s; the bench takes 1,105 s with the two new tests | ci-23, ci-24 | d5243c1, 25733da | open (`ci_time`) |

## Open

A. **DRC** (`rua:drc`): 2 V1.S.2 errors at (88.23, 218.87) and (7.40,
   104.59) in trial-6's GDS, which the router did not report after the
   repair stage's full reroute. The next step is a scripted metal ECO that
   routes the nets at those vias again, and a sign-off run of its result.
B. **Core clock skew** (`core_clk.skew.ss.*`): 80.2 ps at SS against 80.
   The earliest sinks are the router port's output registers behind the
   flit gate (253.2 ps), and the latest are one directory row of bank 0
   (333.4 ps), whose gate and tree cells are SLVT after the ECO's
   clock-latency step. Giving the earliest branch's SLVT clock buffers
   their LVT twins in the ECO would close it without moving a wire; that
   step is not yet written.
C. The `[[allow]]` list for lockup latches must follow the layout, since a
   name that matches nothing fails the structure check: trial-5's scan
   order placed one, a tree stage of 80457b3 two, and trial-6 none.

1. **Bands** (`band_contents`): the flow's placement does not hold the
   aligner, dispatch and register file to their bands. Band regions that
   tile the core legalize and hold every unit (bands-3), but on them the
   flow's clock tree reads 93.6 ps of core skew, the routed layout reads
   -46.6 ps of setup once extracted, and the repair stage stopped at
   DRT-1231 (bands-4). A change to the large gates' clock taps brings the
   skew to 62.0 ps (bands-7, -29.0 ps at global route); it is in the flow
   from ca79c0e. The regions are kept in runs/bands/ and are not in the
   flow (runs/bands.rst).
2. Core clock insertion is 333.4 ps at SS against 350 (own-11), after the
   ECO's clock-latency step gave 36 clock cells their SLVT twins (339.4 ps
   before).
3. The useful skew is placed after routing, in the repair stage, not in the
   clock tree stage. On trial-6 the step found no register to move: the 66
   endpoints under its 5 ps mark all had LVT cells, and the ECO's swaps
   took setup from -10.3 to +5.5 ps. Hold at FF is +0.23 ps in sign-off.
4. Mutant survivors. The lane write-half reset (11) and a clock gate's test
   enable (110) have no port behaviour in the specification that tells them
   apart. In the flush grants, bank 2 granted beside every grant of the
   last of the four grant steps (20) survives the flush run's rotation
   test, which catches the inverted grant pointer (90); the extra grant
   goes to a bank that wanted no flush in that cycle, and no run shows it at
   the ports (mutants-4, runs/mutants.rst).
5. The bench's flush check takes the packet count from the reference model,
   which allows 216 packets where the design closed 186 and 191 on seeds 303
   and 312, so the check is 210 and 175 cycles looser there than the bound;
   `STATUS` is polled about every 200 cycles, so overruns under about 250
   cycles go unseen (runs/flush_bound.rst).
6. **Lane clock**: the late clock arrival at the capture flops is 66.7 to
   80.3 ps against 100 (own-11, lane 0 highest)
   ([runs/lane_clock.rst](runs/lane_clock.rst)).
7. The view check compares the Liberty models with flat timing from the
   same OpenSTA, so it is not independent of it.
8. The routing stage's late wire derate does not reach nets that the repair
   stage creates; the scan order's thresholds (10 um hops, 100 ps of setup,
   40 ps of hold for a lockup latch) were chosen, not derived; the
   floorplan check does not trace the chains after the tree (the scan
   shift simulation does).
9. The repair stage routes every net again from its guide after its
   edits. The stage took 75 minutes on trial-6 for 25 buffers, 64 on
   trial-5 for one scan head cell, and 56 on trial-4, against 59 for release 1.1's incremental route of 94
   nets (repair-5). trial-2's incremental
   route had ended with 108 violations, and the DRT-1231 recovery of
   9c93016 did not run on trial-4.
10. The bench's test of a flush command written while updates replay
    (`test_flush_replay`, flush run, from 1c3d608) catches two faulty banks
    that leave P or L out of the wait before a flush pass in nearly every
    slow-port round, but its fast-port rounds catch them in only 13 and 3 of
    96, and its write offsets assume that every register write lands the
    same number of cycles after its request (runs/interface_mends.rst).
11. **Replay bursts** (`workload_replay_burst`): under the budget workload a
    bank's three-entry queue overflows when it receives a run of updates
    while two of its lookups replay on fingerprint matches of other keys. A
    scratch probe found one drop in 120 runs of 16,000 updates without a
    flush command (pace-12) and two in 300 runs with five flush commands
    (pace-11), with no flush in the way (runs/flush_grants.rst). The bench's
    runs drop nothing there.
12. A busy bank's forced turn needs 16 cycles with a grant. At a port no faster
    than the evictions, a pacing that lifts for single cycles gives one each
    time, so the 256-flit wait can repeat up to 16 times for one entry; no
    bench run shows that case (`busy_bank_single_cycle_room`).

The story of each class before and after is in [runs/release_1.2.rst](runs/release_1.2.rst),
[runs/release_1.1.rst](runs/release_1.1.rst) and [runs/release_1.0.rst](runs/release_1.0.rst).

## Building

The tools the project needs: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Verilator 5, Icarus Verilog, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7
platform, KLayout, and rumur for the protocol models.

CI (`.ci/run`) installs `iverilog`, `perl`, `python3` and `make` from apt where
they are missing, then runs the test command on a clean clone:
`make -j3 --output-sync=line test`, which runs the lock, design, bench, coverage and
mutant checks of `signoff`, the four-state reset check, the flow tests on
small cases (`make flow-tests`), the flow through
global placement and legalization (`make place-global`, without the
placer's timing-driven rounds or timing repair), the placed-design and
floorplan checks and `signoff --early` on that database.

| Command | What it does |
|---|---|
| `make signoff` | the whole flow to GDS, then side by side: `signoff run signoff/rua.toml` (`SIGNOFF_ARGS=--record` records its figures) with the scan shift simulation and the four-state check, the own checks, and the hand-off views; about six hours on eight threads from an empty build folder (344 min for release 1.2, 362 for release 1.0) |
| `make synth` ... `make final` | one stage and those before it (synth, floorplan, place, cts, route, extract, repair, eco, final); each stage reruns only when the content of its inputs or settings changes |
| `make views` | the hand-off views into `build/rua/views` and their check ([doc/integration.rst](doc/integration.rst)) |
| `make own-checks` | clock insertion and skew by corner and mode, the lane report, the SLVT share; `make own-checks-selftest` plants a fault for each |
| `make flow-tests` | the lane report on small lane cases, one with a lane clock over 100 ps, the time units that the flow's timing commands take and return, and the scan order's handling of a chain tail behind a repeater that also drives logic, in under a minute |
| `make bench`, `make xcheck`, `make model` | the bench (Verilator), the four-state reset check (Icarus), the Murphi models |
| `make picture`, `make final-picture` | the pictures of the placed and final layouts |

`build/` holds every result. The documents are in [doc/](doc/index.rst): the
plan, the interface, the units, the integration notes, the exception table
and the design review table. The story of the runs is in [runs/](runs/README.rst).
