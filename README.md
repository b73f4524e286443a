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

The final GDS of trial-5 (stage scripts as at 2e1d192, not signed off), routing layers only: M2 blue, M3 green, M4
orange, M5 red, M6 purple, M7 grey, the register file macros as white
outlines (`make final-picture`). The placed cells coloured by unit are in
[doc/img/rua_placed.png](doc/img/rua_placed.png) (`make picture`).

## Status

**Main: not signed off.** The last sign-off, signoff-Q, laid out the RTL of
d8bb0f0 on the 54% outline (trial-5) and gave SIGNOFF FAIL (21 pass, 5 fail,
2 errors, 6 N/A; lock 2 of 2;
[runs/excerpts/signoff-Q_verdict.txt](runs/excerpts/signoff-Q_verdict.txt)).
Its failures had three causes, each mended in the flow since
([runs/port_rate_ageing.rst](runs/port_rate_ageing.rst)):

* The clock tree stage's scan order moved a repair buffer that drove both a
  chain's tail and seven packer inputs onto the chain's new last flop, which
  broke the packer in the final netlist: every gate-level bench run failed,
  1,620 registers differed from the synthesized netlist, and power and IR
  drop did not run. The order now moves only the scan-only part of a tail
  (cfee2e0), and the flow tests show the old walk failing.
* Hold at FF was -4.55 ps on six endpoints, already short on the routing
  extraction. The repair stage now pads data hold on that extraction, and the
  ECO's hold steps read the right path ends (c9140c3).
* The structure check did not list the scan order's lockup latch. The
  layout of the current RTL has none, so the configuration lists none.

The RTL of 36bc93f mends two further cases of the ageing rules: a router port
exactly as fast as the evictions held every flush back, and an update kept in
the lookup stage kept the old marks that it read. Each has a bench test that
fails on the RTL of 8f36780 (mend-5) and passes on main (mend-6), and the
interface gives the figure that a flush meets at a port no faster than the
evictions. The new layout of that RTL (trial-6) and its sign-off are not yet
in; until then the figures below are signoff-Q's and describe the older RTL
and flow.

From b7662ff the RTL mends four interface defects of release 1.2
([runs/interface_mends.rst](runs/interface_mends.rst)). Release 1.2
(ca97b26) passed sign-off (signoff-O) on the RTL before those mends; its
record is [runs/release_1.2.rst](runs/release_1.2.rst).

## Targets

Every figure names its run and commit. All but the band, CI, mend and flush
rows come from main's release run: `make signoff SIGNOFF_ARGS=--record` in a
fresh clone beside a link to the lock, with the layout of trial-5 (stage scripts as at 2e1d192)
and the lock compared. Run names are those of
[runs/README.rst](runs/README.rst); the layout runs are described in
[runs/slow_port_ageing.rst](runs/slow_port_ageing.rst), and release 1.2's
figures in [runs/release_1.2.rst](runs/release_1.2.rst).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 21 pass, 5 fail (gatesim, equiv, rtl, structure, slack), 2 errors (power, ir), 6 N/A; lock compared | signoff-Q | 2e1d192 | open |
| Setup, func, SS | 0 | +7.79 ps | signoff-Q | 2e1d192 | met |
| Setup, func, TT and FF; shift, SS | 0 | +122.9 and +126.0 ps; +255.4 ps | signoff-Q | 2e1d192 | met |
| Hold, func and shift, SS / TT / FF | 0 | +16.8 / +7.4 / -4.55 ps (6 endpoints at FF) | signoff-Q | 2e1d192 | open (`rua:slack`) |
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-Q | 2e1d192 | met on RTL |
| Egress, workload run | at most 880 flits per kupdate | 876 | signoff-Q | 2e1d192 | met on RTL |
| Bench, twelve runs on RTL; gate-level bench | all pass | 20 of 20 items; 13 of 24 items (every run fails on the final netlist) | signoff-Q | 2e1d192 | open (`rua:gatesim`) |
| Ageing defects of 8d8c3ac, one bench test each | fail on 8d8c3ac, pass on main | 2 of 2 fail on the RTL of 8d8c3ac (mend-2, mend-4: 9 errors); 2 of 2 pass on main (mend-3) and in signoff-Q's twelve bench runs | mend-2, mend-4, mend-3, signoff-Q | 1075c2d, 00222b7, 2e1d192 | met on RTL |
| Ageing defects of 8f36780 (equal port, kept window), one bench test each | fail on 8f36780, pass on main | 2 of 2 fail on the RTL of 8f36780 (mend-5: 3 errors); 2 of 2 pass on main, combine run on seeds 1, 5, 10 and 24 (mend-6) | mend-5, mend-6 | 43cfadd, 05eea5d | met on RTL |
| Slow-port figure: a flush at a port no faster than the evictions waits at most 256 flits more | met in the slow-port and equal-port tests | lone entries 1,412 to 4,340 cycles against about 77,500; X at the equal port 1,072 to 1,240 cycles against 2,846 to 3,230 | mend-6 | 05eea5d | met on RTL |
| Interface defects of release 1.2, one bench test each | fail on release 1.2, pass on main | 4 of 4 fail on the RTL of release 1.2 (mend-0); 4 of 4 pass on main (mend-1) and in signoff-Q's bench | mend-0, mend-1, signoff-Q | 9e4f103, 6df96c2, 2e1d192 | met |
| Flush under the workload | no drop; 2,000 cycles | 0 dropped in two flushes of 1,250 to 1,450 cycles, and in the four after a stall that cd-5's flush run adds | mend-1, cd-5 | 6df96c2, 7af19ae | met on RTL |
| Mutants, all modules; control logic | 26 of 30; 14 of 20 | 29 of 30; 20 of 20 (survivor 11) | signoff-Q | 2e1d192 | met |
| Coverage, lines and branches | 90% | 99.8% and 99.8% | signoff-Q | 2e1d192 | met |
| Equivalence final to synthesized, final to RTL | proved | 5 of 6 and 4 of 6 items: 1,620 and 1,610 registers differ | signoff-Q | 2e1d192 | open (`rua:equiv`, `rua:rtl`) |
| Crossings | every crossing has a listed scheme | 6 of 6 items | signoff-Q | 2e1d192 | met |
| Four-state reset check | no control output unknown after reset | none unknown in 2,000 ns | xcheck-8 | 2e1d192 | met |
| Scan shift simulation, 13 chains | each pattern out after its chain's length | not run: no model for the SLVT clock gates | scan-10 | 2e1d192 | open (`scan_shift`) |
| Size | about 50,000 cells first estimated; about 128,600 in the corrected plan | 136,593 synthesized; 141,521 placed in the final layout | signoff-Q | 2e1d192 | met |
| Die area | 37,800 to 38,200 um2 | 37,807 um2 (158.760 x 238.140 um) | signoff-Q | 2e1d192 | met |
| Starting utilization | 54% | 53.9% on the new outline | ci-21 | 7c6074f | met |
| Final utilization |  | 67% | signoff-Q | 2e1d192 |  |
| Core clock insertion, SS / TT / FF | 350 ps | 334.4 / 264.5 / 228.2 ps | own-10 | 2e1d192 | met |
| Core clock skew, SS / TT / FF | 80 ps | 75.4 / 62.5 / 57.5 ps | own-10 | 2e1d192 | met |
| Clock-pin slew at TT; port skew, router and lanes, SS | 60 ps; 50 ps | 51.4 ps; 10.3 ps and 21.4 to 35.2 ps | signoff-Q | 2e1d192 | met |
| Signal slew | 320 ps | 293.9 ps at SS | signoff-Q | 2e1d192 | met |
| Lane pin to capture flop, data; clock | 100 ps | 25.7 to 51.5 ps; late clock arrival 75.2 to 82.1 ps | own-10 | 2e1d192 | met |
| Lane skew | 40 ps per lane | 3.9 to 12.4 ps at SS, 2.0 to 6.7 ps at FF | own-10 | 2e1d192 | met |
| Lane capture slack | 0 | setup 119.2 ps, hold 60.5 ps | own-10 | 2e1d192 | met |
| SLVT share | at most 32% of cells | 14.0% | own-10 | 2e1d192 | met |
| Routing, DRC, LVS | clean | 5 of 5, 3 of 3, 7 of 7 items | signoff-Q | 2e1d192 | met |
| Static IR drop at TT | 3% per rail | not run: the workload fails on the final netlist | signoff-Q | 2e1d192 | open (`rua:ir`) |
| Power at the workload, TT |  | not run, for the same reason | signoff-Q | 2e1d192 | open (`rua:power`) |
| Hand-off views and their check | all pass | 22 of 22 | views-5 | 2e1d192 | met |
| Units in their floorplan bands | held | not held in the flow (`band_contents`); band regions hold 99.6 to 100% at placement (bands-3) but miss setup after routing (bands-4) | bands-3, bands-4 | ca97b26 and b44656d with runs/bands/ patches | open |
| CI on a clean clone | passes, aim 20 min | passes in 14 min 2 s with a tree stage and a design check beside it | ci-21 | 7c6074f | met |

## Open

The first four items are the failures of signoff-Q, each with its fix in
the flow since; trial-6 and its sign-off will show whether they hold.

A. **Hold at FF** (`rua:slack`): -4.55 ps on six endpoints, from
   `w_victim_value` into packer victim FIFO entry words and a key macro
   input, already short on the routing extraction. The repair stage now pads
   data hold there (92 delay cells on trial-5's extraction), and the ECO's
   hold steps read the right path ends.
B. **Gate-level bench and equivalence** (`rua:gatesim`, `rua:equiv`,
   `rua:rtl`, `rua:power`, `rua:ir`): the scan order had moved a repair
   buffer with seven packer loads onto another flop; it now moves only the
   scan-only part of a chain's tail.
C. **Lockup latch** (`rua:structure`): the configuration listed no latch.
   The `[[allow]]` list must follow the layout, since a name that matches
   nothing fails; trial-6's tree stage placed none.
D. **Scan shift simulation** (`scan_shift`): models of the SLVT clock gates
   are in tb/models.

1. **Bands** (`band_contents`): the flow's placement does not hold the
   aligner, dispatch and register file to their bands. Band regions that
   tile the core legalize and hold every unit (bands-3), but on them the
   flow's clock tree reads 93.6 ps of core skew, the routed layout reads
   -46.6 ps of setup once extracted, and the repair stage stopped at
   DRT-1231 (bands-4). A change to the large gates' clock taps brings the
   skew to 62.0 ps (bands-7, -29.0 ps at global route); it is in the flow
   from ca79c0e. The regions are kept in runs/bands/ and are not in the
   flow (runs/bands.rst).
2. Core clock skew is 75.4 ps at SS against 80 (own-10), and the latest
   sinks are whole directory columns of banks 0 and 2, 334.4 ps against
   350 after the ECO's clock-latency step (runs/slow_port_ageing.rst).
3. The useful skew is placed after routing, in the repair stage, not in the
   clock tree stage. On trial-5 the step found no register to move: the 25
   endpoints under its 5 ps mark all had LVT cells, and the ECO's swaps
   took setup from -8.2 to +7.8 ps.
4. Two mutants survive with no port behaviour in the specification that
   tells them apart: the lane write-half reset (11) and a clock gate's test
   enable (110); see runs/mutants.rst. signoff-Q reads 29 of 30 and 20 of
   20, with 11 the only survivor.
5. The bench's flush check takes the packet count from the reference model,
   which allows 216 packets where the design closed 186 and 191 on seeds 303
   and 312, so the check is 210 and 175 cycles looser there than the bound;
   `STATUS` is polled about every 200 cycles, so overruns under about 250
   cycles go unseen (runs/flush_bound.rst).
6. **Lane clock**: the late clock arrival at the capture flops is 75.2 to
   82.1 ps against 100 (own-10, lane 0 highest)
   ([runs/lane_clock.rst](runs/lane_clock.rst)).
7. The view check compares the Liberty models with flat timing from the
   same OpenSTA, so it is not independent of it.
8. The routing stage's late wire derate does not reach nets that the repair
   stage creates; the scan order's thresholds (10 um hops, 100 ps of setup,
   40 ps of hold for a lockup latch) were chosen, not derived; the
   floorplan check does not trace the chains after the tree (the scan
   shift simulation does).
9. The repair stage routes every net again from its guide after its
   edits. The stage took 64 minutes on trial-5 for one scan head cell,
   and 56 on trial-4, against 59 for release 1.1's incremental route of 94
   nets (repair-5). trial-2's incremental
   route had ended with 108 violations, and the DRT-1231 recovery of
   9c93016 did not run on trial-4.
10. The bench's test of a flush command written while updates replay
    (`test_flush_replay`, flush run, from 1c3d608) catches two faulty banks
    that leave P or L out of the wait before a flush pass in nearly every
    slow-port round, but its fast-port rounds catch them in only 13 and 3 of
    96, and its write offsets assume that every register write lands the
    same number of cycles after its request (runs/interface_mends.rst).
11. The flush run's first workload flush after a stall drops one update on
    seed 21, on the RTL of 8f36780 as on main; the bench's seed 7 and seeds
    3, 5 and 11 drop nothing (`workload_flush_seed21`, not traced).
12. A busy bank's forced turn needs 16 cycles with room. At a port no faster
    than the evictions, a pacing that lifts for single cycles gives one each
    time, so the 256-flit wait can repeat up to 16 times for one entry; no
    bench run shows that case.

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
| `make flow-tests` | the lane report on small lane cases, one with a lane clock over 100 ps, and the time units that the flow's timing commands take and return, in under a minute |
| `make bench`, `make xcheck`, `make model` | the bench (Verilator), the four-state reset check (Icarus), the Murphi models |
| `make picture`, `make final-picture` | the pictures of the placed and final layouts |

`build/` holds every result. The documents are in [doc/](doc/index.rst): the
plan, the interface, the units, the integration notes, the exception table
and the design review table. The story of the runs is in [runs/](runs/README.rst).
