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

The final GDS of release 1.0, routing layers only: M2 blue, M3 green, M4
orange, M5 red, M6 purple, M7 grey, the register file macros as white
outlines (`make final-picture`). The placed cells coloured by unit are in
[doc/img/rua_placed.png](doc/img/rua_placed.png) (`make picture`).

## Status

**Release 1.0 (13299ce) is not signed off.** One `make signoff` in a clean
clone of 13299ce, beside the specification's lock, built the layout to GDS
and ran the whole sign-off: **SIGNOFF FAIL** on one item, setup in the
functional mode at SS, -15.5 ps at 113 of 54,193 endpoints (signoff-L). Every
other check of the command passes (27 pass, 6 not applicable, lock compared),
as do the scan shift simulation on all 13 chains (scan-6), the four-state
reset check (xcheck-4), the own checks (own-6, 51 items) and the check of the
hand-off views (views-1, 22 items). The verdict lines are in
[runs/excerpts/signoff-L_verdict.txt](runs/excerpts/signoff-L_verdict.txt).
An earlier layout (signoff-K, ff37d59) passed sign-off, but it was built in a
clone fast-forwarded across four commits and rested on post-route mending;
release 1.0 moves that mending into the clock tree and routing stages. The
RTL is frozen at 54391bf.

## Targets

Every figure names its run and commit. All but the band and CI rows come
from release 1.0: one `make signoff SIGNOFF_ARGS=--record` in a clean clone
of 13299ce, with the lock compared; clocks-L is sign-off's clock check run
again with every item printed on that same layout. Run names are those of
[runs/README.rst](runs/README.rst); the record of the release is
[runs/release_1.0.rst](runs/release_1.0.rst).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: slack (setup, func, SS); 27 pass, 6 N/A | signoff-L | 13299ce | open |
| Setup, func, SS | 0 | -15.5 ps at 113 endpoints (bank 3 key register file into dispatch) | signoff-L | 13299ce | open |
| Setup, func, TT and FF; shift, SS | 0 | +117.1 and +122.2 ps; +292.6 ps | signoff-L | 13299ce | met |
| Hold, func and shift, SS / TT / FF | 0 | +25.2 / +14.6 / +3.5 ps | signoff-L | 13299ce | met |
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-L | 13299ce | met |
| Egress, workload run | at most 880 flits per kupdate | 876 | signoff-L | 13299ce | met |
| Bench, twelve runs on RTL; gate-level bench | all pass | 20 of 20 items; 24 of 24 items | signoff-L | 13299ce | met |
| Mutants, all modules; control logic | 26 of 30; 14 of 20 | 29 of 30; 19 of 20 (survivors 11 and 108) | signoff-L | 13299ce | met |
| Coverage, lines and branches | 90% | 3 of 3 items pass | signoff-L | 13299ce | met |
| Equivalence final to synthesized, final to RTL | proved | 6 of 6 and 6 of 6 items | signoff-L | 13299ce | met |
| Crossings | every crossing has a listed scheme | 6 of 6 items | signoff-L | 13299ce | met |
| Four-state reset check | no control output unknown after reset | none unknown in 2,000 ns | xcheck-4 | 13299ce | met |
| Scan shift simulation, 13 chains | each pattern out after its chain's length | 13 of 13 | scan-6 | 13299ce | met |
| Size | about 50,000 cells first estimated; about 128,600 in the corrected plan | 128,577 synthesized (synth-6); 132,871 in the final netlist (fill, decap, taps aside) | synth-6, views-1 | 13299ce | met |
| Die area | 36,000 to 36,200 um2 | 36,145 um2 (155.304 x 232.740 um) | signoff-L | 13299ce | met |
| Final utilization | | 66% (23,581 um2 with macros) | eco-6 | 13299ce | |
| Core clock insertion, SS / TT / FF | 350 ps | 325.9 / 259.0 / 224.2 ps | own-6 | 13299ce | met |
| Core clock skew, SS / TT / FF | 80 ps | 73.0 / 64.2 / 61.5 ps | own-6 | 13299ce | met |
| Clock-pin slew at TT; port skew, router and lanes, SS | 60 ps; 50 ps | 50.2 ps; 45.4 ps and 6.0 to 20.9 ps | clocks-L | 2623e32 (on the 13299ce layout) | met |
| Signal slew | 320 ps | 298.3 ps at SS | signoff-L | 13299ce | met |
| Lane pin to capture flop, data; clock | 100 ps | 50.8 to 78.2 ps; 79.0 to 87.1 ps | own-6 | 13299ce | met |
| Lane skew | 40 ps per lane | 11.9 to 21.3 ps at SS, 5.0 to 8.9 ps at FF | own-6 | 13299ce | met |
| Lane capture slack | 0 | setup 111.6 ps, hold 57.5 ps | own-6 | 13299ce | met |
| SLVT share | at most 32% of cells | 16.0% | own-6 | 13299ce | met |
| Routing, DRC, LVS | clean | 5 of 5, 3 of 3, 7 of 7 items | signoff-L | 13299ce | met |
| Static IR drop at TT | 3% per rail | 0.85% | signoff-L | 13299ce | met |
| Power at the workload, TT | | 95.6 mW (macros estimated) | signoff-L | 13299ce | |
| Hand-off views and their check | all pass | 22 of 22 | views-1 | 13299ce | met |
| Units in their floorplan bands | held | not held (`band_contents`) | bands-1, column-1 | 4ae838f | open |
| CI on a clean clone | passes, aim 20 min | passes in 49 min 29 s | ci-10 | 2623e32 | open (time) |

## Open

1. **Setup, functional mode, SS**: -15.5 ps at 113 endpoints (signoff-L),
   listed in `signoff/pending`. The key register file of bank 3 is read
   into `u_dispatch` `g_bank[3].head` with every data cell SLVT, and the
   macro's clock arrives 66 ps after the capture flops'. The next step is
   useful skew on those capture flops' leaves (their own paths keep 56.1 ps),
   with the scan steps out of them timed again, and a repair stage whose
   setup step either gets parasitics for the nets it changes or is taken out.
2. **Bands** (`band_contents`): placement does not hold the aligner,
   dispatch and register file to their bands; regions for the bands and for
   a central column both stopped in detailed placement (runs/bands.rst).
3. Core skew is 73.0 ps at SS against 80, 3.9 ps thinner than in signoff-K.
4. Two mutants survive with no port behaviour in the specification that
   tells them apart: the lane write-half reset (11) and a clock gate's test
   enable (108); see runs/mutants.rst.
5. The bench's flush check takes the packet count from the reference model,
   which allows 216 packets where the design closed 186 and 191 on seeds 303
   and 312, so the check is 210 and 175 cycles looser there than the bound;
   `STATUS` is polled about every 200 cycles, so overruns under about 250
   cycles go unseen (runs/flush_bound.rst).
6. The lane delay stage table in `flow/cts.tcl` takes HB2xp67 at 26 ps;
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
   time went in ci-10 was not measured. Listed as `ci_time` in
   `signoff/pending`.

The story of each class before and after is in [runs/release_1.0.rst](runs/release_1.0.rst).

## Building

The tools the project needs: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Verilator 5, Icarus Verilog, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7
platform, KLayout, and rumur for the protocol models.

CI (`.ci/run`) installs `iverilog`, `perl`, `python3` and `make` from apt where
they are missing, then runs the test command on a clean clone:
`make -j3 --output-sync=line test`, which runs the lock, design, bench, coverage and
mutant checks of `signoff`, the four-state reset check, the flow through
placement, the placed-design and floorplan checks and `signoff --early`.

| Command | What it does |
|---|---|
| `make signoff` | the whole flow to GDS, then side by side: `signoff run signoff/rua.toml` (`SIGNOFF_ARGS=--record` records its figures) with the scan shift simulation and the four-state check, the own checks, and the hand-off views; about six hours on eight threads (362 min for release 1.0) |
| `make synth` ... `make final` | one stage and those before it (synth, floorplan, place, cts, route, extract, repair, eco, final); each stage reruns only when the content of its inputs or settings changes |
| `make views` | the hand-off views into `build/rua/views` and their check ([doc/integration.rst](doc/integration.rst)) |
| `make own-checks` | clock insertion and skew by corner and mode, the lane report, the SLVT share; `make own-checks-selftest` plants a fault for each |
| `make bench`, `make xcheck`, `make model` | the bench (Verilator), the four-state reset check (Icarus), the Murphi models |
| `make picture`, `make final-picture` | the pictures of the placed and final layouts |

`build/` holds every result. The documents are in [doc/](doc/index.rst): the
plan, the interface, the units, the integration notes, the exception table
and the design review table. The story of the runs is in [runs/](runs/README.rst).
