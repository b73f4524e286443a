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

The final GDS of trial-7 (signoff-S), routing layers only: M2 blue, M3 green, M4
orange, M5 red, M6 purple, M7 grey, the register file macros as white
outlines (`make final-picture`). The placed cells of trial-7 coloured by unit are in
[doc/img/rua_placed.png](doc/img/rua_placed.png) (`make picture`).

## Status

**Main: not signed off: SIGNOFF OPEN, one slew item on the pending list.** One layout of the RTL of 379e3cd (trial-7)
was made in a fresh clone with an empty build folder, beside a link to the
specification's lock. make ran the stages through repair with the clone at
b8c22dd and the ECO and final stages at 771fe1f; the sign-off parts
ran at 7ee95bd, side by side as `make signoff` runs them:
`signoff run signoff/rua.toml --record` (signoff-S), the scan shift
simulation (scan-12), the four-state reset check (xcheck-10), the own
checks (own-12) and the views (views-7). No commit between b8c22dd and
7ee95bd changed the input of a stage before the ECO; the commits after
b8c22dd changed the ECO script, the bench, the sign-off configuration and
the documents. signoff-S gave SIGNOFF OPEN: 27 checks passed, the lock 2 of 2, and only
electrical is open, on one bank 2 directory net at 320.9 ps of slew at FF
against 320 (`rua:electrical`, Open A)
([runs/excerpts/signoff-S_verdict.txt](runs/excerpts/signoff-S_verdict.txt)).
Setup at SS is +5.43 ps, hold at FF +0.17 ps, DRC and LVS pass; the scan
shift simulation passes on all 13 chains, the four-state check passes, the
own checks pass 51 of 51 items and the views 22 of 22. The target
of SIGNOFF PASS is not met.

trial-6's two misses are closed on trial-7:

* **V1.S.2.** The flow deck's V1 rules, run by KLayout over the whole
  final GDS of trial-7 (v1-1), found no V1.S.2 marker; the sign-off DRC
  passed on its sampled windows (3 of 3 items on 77 of the die's 384 windows, with 36,411 markers in 18 rules that stock blocks break too, which it does not judge). The metal ECO written for
  trial-6's two errors is not needed and is kept outside the flow in
  runs/eco/ (the final stage sourced it from 9b47967 to e1d205d).
* **Core clock skew at SS.** The ECO's skew step gave five SLVT clock
  buffers of the earliest branch their LVT twins and took the skew from
  77.1 to 71.6 ps on the ECO's extraction; the own checks read 71.6 ps at SS in both modes, 58.4 at TT and 55.9 at FF (own-12, 51 of 51 items).

Three misses of trial-7's first ECO were closed by new ECO steps, found by a
sign-off run on that first final database (probe-1: SIGNOFF FAIL on
structure, slack and electrical, every other check passed, DRC on 77 of 384
windows):

* setup at SS -11.2 ps into bank 1's key macro read address, behind two
  hold pads that the repair stage had placed before the full reroute (hold
  there +50.1 ps at FF): the pads take their SLVT twins (e1d205d, fdf20db);
* a bank 2 directory net at 330.5 ps of slew against 320: the drivers of
  nets over 300 ps take their SLVT twins, and where that leaves a net
  within 5 ps of the limit, so do the drivers of the driver's inputs
  (3b49314, 771fe1f). That took the net to 320.9 ps on the ECO's
  extraction, still over the limit (Open A, `rua:electrical`);
* two scan lockup latches, which the configuration now lists (3b49314).

In the ECO's own session the worst setup read -1,117.9 ps after the pad
swaps, while the final stage's timing of the same database reads +5.4 ps;
the cause of the in-session figure is not known (Open B).

**The flush grants.** The RTL of 6a13e3b and 379e3cd mends the flush pacing
under the budget workload. Each bank flushes only with its own grant; the
packer counts the flushes that it has admitted, from their grant until the
intake has taken their records, grants the banks that want a flush in turn
while at most four are admitted, and while the pacing holds takes full
victim FIFOs first, then FIFOs holding an eviction, and flushed records
last. The budget test (`test_flush_budget`, flush run) fails on the RTL of
5f4614c in both parts (mend-7) and passes on main; four or more flushes until
10,500 updates on seeds 1 to 100, from bring-up and after a stall, drop
nothing and each flush completes in 1,250 to 1,750 cycles (mend-8). The flush
run also checks that the paced turns go to the banks in rotation
(`test_flush_turns`, fc3d02a). The record is
[runs/flush_grants.rst](runs/flush_grants.rst).

From b7662ff the RTL mends four interface defects of release 1.2
([runs/interface_mends.rst](runs/interface_mends.rst)). Release 1.2
(ca97b26) passed sign-off (signoff-O) on the RTL before those mends; its
record is [runs/release_1.2.rst](runs/release_1.2.rst).

## Targets

Every figure names its run and commit. The layout rows come from signoff-S
and the runs beside it (own-12, scan-12, xcheck-10, views-7, v1-1), on the
layout of trial-7, whose stages ran at b8c22dd (through repair) and 771fe1f
(ECO and final) and whose sign-off ran at 7ee95bd, with the lock compared. Run names are those of
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN rua (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record | signoff-S | 7ee95bd | open |
| Setup, func, SS | 0 | +5.43 ps | signoff-S | 7ee95bd | met |
| Setup, func, TT and FF; shift, SS | 0 | +120.03 and +124.00 ps; +260.22 ps | signoff-S | 7ee95bd | met |
| Hold, func and shift, SS / TT / FF | 0 | +20.63 / +10.19 / +0.17 ps | signoff-S | 7ee95bd | met |
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-S | 7ee95bd | met |
| Egress, workload run | at most 880 flits per kupdate | 876 | signoff-S | 7ee95bd | met |
| Flush budget test (budget workload flushes, from bring-up and after a stall) | fails on 5f4614c, passes on main | fails on the RTL of 5f4614c in both parts (mend-7); passes in signoff-S's bench | mend-7, signoff-S | 69768e6, 7ee95bd | met |
| Flush under the workload | no drop; 1,000 per 1,000; at most 880 flits per kupdate; 2,000 cycles | no drop on seeds 1 to 100 from bring-up and after a stall, flushes 1,250 to 1,750 cycles, 1,000 kept per 1,000 (mend-8); bench flush run passes | mend-8, signoff-S | 9b47967, 7ee95bd | met; replay bursts open (`workload_replay_burst`) |
| Flush turns in rotation | as the interface states | earliest pass end within a tenth of the latest (878 to 899 cycles, seed 7); the test catches mutant 90 (mutants-4) | mutants-4, signoff-S | fc3d02a, 7ee95bd | met |
| Ageing defects of 8f36780 and 8d8c3ac; interface defects of release 1.2; one bench test each | fail on the old RTL, pass on main | 2, 2 and 4 tests failed on their old RTL (mend-5, mend-2 and mend-4, mend-0); all pass in signoff-S's bench | mend-0 to mend-5, signoff-S | 7ee95bd | met |
| Slow-port and equal-port figures: a flush at a port no faster than the evictions waits at most 256 flits more | met in the slow-port and equal-port tests | tests in the combine run pass in signoff-S's bench; lone entries 1,328 to 2,904 cycles against 77,528 on a -O0 build of 379e3cd (bench-8) | bench-8, signoff-S | 379e3cd, 7ee95bd | met |
| Bench, twelve runs on RTL; gate-level bench | all pass | 20 of 20 items passed; 24 of 24 items passed | signoff-S | 7ee95bd | met |
| Mutants, all modules; control logic | 26 of 30; 14 of 20 | 28 of 30; 20 of 20 (survivors 11 and 20) | signoff-S | 7ee95bd | met |
| Coverage, lines and branches | 90% | 99.8% and 99.8% | signoff-S | 7ee95bd | met |
| Equivalence final to synthesized, final to RTL | proved | 6 of 6 items passed | signoff-S | 7ee95bd | met |
| Crossings | every crossing has a listed scheme | 6 of 6 items passed | signoff-S | 7ee95bd | met |
| Four-state reset check | no control output unknown after reset | none unknown in 2,000 ns | xcheck-10 | 7ee95bd | met |
| Scan shift simulation, 13 chains | each pattern out after its chain's length | 13 of 13 chains pass (3,418 flops on chains 0 to 5, 2,256 on 6 and 7, 587 on 8 to 11, 80 on 12) | scan-12 | 7ee95bd | met |
| Size | about 50,000 cells first estimated; about 128,600 in the corrected plan | 135,895 synthesized; 141,988 placed in the final layout | signoff-S | 7ee95bd | met |
| Die area | 37,800 to 38,200 um2 | 37,807 um2 (158.760 x 238.140 um) | signoff-S | 7ee95bd | met |
| Starting utilization | 54% | 53.9% on the outline | ci-21 | 7c6074f | met |
| Final utilization |  | 67.0% | signoff-S | 7ee95bd |  |
| Core clock insertion, SS / TT / FF | 350 ps | 325.8 / 256.3 / 220.4 ps | own-12 | 7ee95bd | met |
| Core clock skew, SS / TT / FF, func and shift | 80 ps | 71.6 / 58.4 / 55.9 ps | own-12 | 7ee95bd | met |
| Clock-pin slew at TT; port skew, SS | 60 ps; 50 ps | 56.9 ps; 33.5 ps | signoff-S | 7ee95bd | met |
| Signal slew | 320 ps | 9 of 13 electrical items; one bank 2 directory net over the limit: 320.9 ps at FF, just over 320 ps at SS | signoff-S | 7ee95bd | open (`rua:electrical`) |
| Lane pin to capture flop, data; clock | 100 ps | 25.6 to 52.7 ps; late clock arrival 72.6 to 81.8 ps | own-12 | 7ee95bd | met |
| Lane skew | 40 ps per lane | 4.1 to 10.3 ps at SS, 2.0 to 4.8 ps at FF | own-12 | 7ee95bd | met |
| Lane capture slack | 0 | setup 115.4 ps, hold 60.5 ps | own-12 | 7ee95bd | met |
| SLVT share | at most 32% of cells | 12.8% | own-12 | 7ee95bd | met |
| Routing, LVS | clean | 5 of 5 items passed; 7 of 7 items passed | signoff-S | 7ee95bd | met |
| DRC | clean | 3 of 3 items passed on the sampled windows; no V1.S.2 marker over the whole die in the flow deck's V1 rules (v1-1) | signoff-S, v1-1 | 7ee95bd | met |
| Static IR drop at TT | 3% per rail | 1.06% (7.4 mV) | signoff-S | 7ee95bd | met |
| Power at the workload, TT |  | 102.8 mW (macros 41.4, clock 27.0, leakage 1.7) | signoff-S | 7ee95bd |  |
| Hand-off views and their check | all pass | 22 of 22 | views-7 | 7ee95bd | met |
| Units in their floorplan bands | held | not held in the flow (`band_contents`); band regions hold 99.6 to 100% at placement (bands-3) but miss setup after routing (bands-4) | bands-3, bands-4 | ca97b26 and b44656d with runs/bands/ patches | open |
| CI on a clean clone | passes, aim 20 min | passes in 42 min 16 s and 44 min 9 s at nice 19 beside the layout and its sign-off; 22 min 46 s and 22 min 50 s on a quieter machine (ci-23, ci-24) | ci-26, ci-27 | f3f2bfa, 7ee95bd | open (`ci_time`) |

## Open

A. **Slew** (`rua:electrical`): one bank 2 directory net
   (`g_bank[2].u_bank/u_dir/net15414`) reads 320.9 ps at FF and just over
   320 ps at SS in sign-off (signoff-S), against 320, after the ECO gave its
   BUFx5 driver the SLVT twin (330.5 ps at SS before). A
   second or stronger driver moves cells and needs a routing ECO, which is
   not written. The repair stage splits nets over 300 ps on the routing
   stage's extraction, before its full reroute, and this net came out of
   the reroute over the mark.
B. The ECO's hold pad step and slew step act on the reroute's outcome: on
   trial-7 the repair stage's two hold pads ahead of a key macro's read
   address left setup at -11.2 ps with +50.1 ps of hold, which their SLVT
   twins closed. The in-session setup figure of -1,117.9 ps after those
   swaps, against +5.4 ps in the final stage, is not explained
   (runs/flush_grants.rst).
C. The `[[allow]]` list for lockup latches must follow the layout, since a
   name that matches nothing fails the structure check: trial-5's scan
   order placed one, trial-6 none and trial-7 two (`scanlock_*`).
D. The sign-off DRC reads 77 of the 384 windows of the die. The flow deck's
   V1 rules ran over the whole final GDS (v1-1); the deck's other rules
   did not.

1. **Bands** (`band_contents`): the flow's placement does not hold the
   aligner, dispatch and register file to their bands. Band regions that
   tile the core legalize and hold every unit (bands-3), but on them the
   flow's clock tree reads 93.6 ps of core skew, the routed layout reads
   -46.6 ps of setup once extracted, and the repair stage stopped at
   DRT-1231 (bands-4). A change to the large gates' clock taps brings the
   skew to 62.0 ps (bands-7, -29.0 ps at global route); it is in the flow
   from ca79c0e. The regions are kept in runs/bands/ and are not in the
   flow (runs/bands.rst).
2. Core clock insertion is 325.8 ps at SS against 350 (own-12);
   the ECO's clock-latency step found no sink later than its 330 ps mark.
3. The useful skew is placed after routing, in the repair stage, not in the
   clock tree stage. On trial-7 the step found no register to move: the 6
   endpoints under its 5 ps mark all had LVT cells, and the ECO's swaps
   took setup from -41.5 to +5.4 ps on the final stage's timing. Hold at FF
   is +0.17 ps in sign-off.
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
6. **Lane clock**: the late clock arrival at the capture flops is 72.6 to 81.8
   ps against 100 (own-12)
   ([runs/lane_clock.rst](runs/lane_clock.rst)).
7. The view check compares the Liberty models with flat timing from the
   same OpenSTA, so it is not independent of it.
8. The routing stage's late wire derate does not reach nets that the repair
   stage creates; the scan order's thresholds (10 um hops, 100 ps of setup,
   40 ps of hold for a lockup latch) were chosen, not derived; the
   floorplan check does not trace the chains after the tree (the scan
   shift simulation does).
9. The repair stage routes every net again from its guide after its
   edits: 61 minutes on trial-7 for 28 buffers and 15 delay cells, on
   twelve threads, and 75 on trial-6 on eight.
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
    runs do not show it.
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
| `make signoff` | the whole flow to GDS, then side by side: `signoff run signoff/rua.toml` (`SIGNOFF_ARGS=--record` records its figures) with the scan shift simulation and the four-state check, the own checks, and the hand-off views; about five hours from an empty build folder, with the clock tree, routing and repair stages on twelve threads (trial-7: about 218 min of stages to the final database, then 69 min of sign-off) |
| `make synth` ... `make final` | one stage and those before it (synth, floorplan, place, cts, route, extract, repair, eco, final); each stage reruns only when the content of its inputs or settings changes |
| `make views` | the hand-off views into `build/rua/views` and their check ([doc/integration.rst](doc/integration.rst)) |
| `make own-checks` | clock insertion and skew by corner and mode, the lane report, the SLVT share; `make own-checks-selftest` plants a fault for each |
| `make flow-tests` | the lane report on small lane cases, one with a lane clock over 100 ps, the time units that the flow's timing commands take and return, and the scan order's handling of a chain tail behind a repeater that also drives logic, in under a minute |
| `make bench`, `make xcheck`, `make model` | the bench (Verilator), the four-state reset check (Icarus), the Murphi models |
| `make picture`, `make final-picture` | the pictures of the placed and final layouts |

`build/` holds every result. The documents are in [doc/](doc/index.rst): the
plan, the interface, the units, the integration notes, the exception table
and the design review table. The story of the runs is in [runs/](runs/README.rst).
