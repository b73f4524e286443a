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

The final GDS of release 1.2, routing layers only: M2 blue, M3 green, M4
orange, M5 red, M6 purple, M7 grey, the register file macros as white
outlines (`make final-picture`). The placed cells coloured by unit are in
[doc/img/rua_placed.png](doc/img/rua_placed.png) (`make picture`).

## Status

**Release 1.2 (ca97b26): SIGNOFF PASS.** One `make signoff SIGNOFF_ARGS=--record`
in a clean clone of ca97b26, beside the specification's lock and from an
empty build folder, built the layout to GDS and ran the whole sign-off
(signoff-O, lock compared) in 5 h 44 min. The scan shift simulation passes
on all 13 chains (scan-8), as do the four-state reset check (xcheck-6), the
own checks (own-8) and the check of the hand-off views (views-3). The
verdict lines are in
[runs/excerpts/signoff-O_verdict.txt](runs/excerpts/signoff-O_verdict.txt).
Its figures are within 0.1 ps of release 1.1's, which reused release 1.0's
stages through extraction. Release 1.0 (13299ce) missed setup by 15.5 ps on
the key register file reads into dispatch; releases 1.1 and 1.2 close that
with useful skew in the repair stage. The lane clock figure of own-8 is the
early arrival at the capture flops. The late one, which the own checks now
hold to 100 ps, has not been measured on this layout
([runs/lane_clock.rst](runs/lane_clock.rst)).

**Main is ahead of release 1.2 and not signed off.** From b7662ff the RTL
mends four interface defects of release 1.2: a lock on an update's lane
payload, drops when a flush runs under the workload, a flush that completes
while updates accepted before it still wait, and ages that come round at 256
ticks ([runs/interface_mends.rst](runs/interface_mends.rst)). The bench has a
test for each, which fails on the RTL of release 1.2 and passes on main
(mend-0, mend-1). The lane report now takes the late clock
arrival, the repair stage reads its setup mark in ps and routes again past
DRT-1231, the lane delay stage uses measured delays, and the clock tree
stage takes tap buffers for the large clock gates. The layout of main has
reached global route (trial-3, row "Layout of main" below); the release
figures in the table are those of ca97b26 and its RTL. trial-3's cells at
global route, coloured by unit, are in
[runs/excerpts/trial-3_placed.png](runs/excerpts/trial-3_placed.png), and
the report lines of trial-2 and trial-3 in
[runs/excerpts/trial-2_trial-3.txt](runs/excerpts/trial-2_trial-3.txt).
Each open item of main stands in `signoff/pending` with its figure.

## Targets

Every figure names its run and commit. All but the band, CI, mend, flush and
layout rows come from release 1.2, which predates the mends: one `make signoff SIGNOFF_ARGS=--record` in a clean clone
of ca97b26 from an empty build folder, with the lock compared. Run names are
those of [runs/README.rst](runs/README.rst); the record of the release, with
the figures of release 1.1 and signoff-K beside its own, is
[runs/release_1.2.rst](runs/release_1.2.rst).

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 pass, 6 N/A, lock compared | signoff-O | ca97b26 | met |
| Setup, func, SS | 0 | +2.74 ps | signoff-O | ca97b26 | met |
| Setup, func, TT and FF; shift, SS | 0 | +117.1 and +122.2 ps; +292.6 ps | signoff-O | ca97b26 | met |
| Hold, func and shift, SS / TT / FF | 0 | +14.3 / +6.5 / +1.96 ps | signoff-O | ca97b26 | met (thinner, see Open) |
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-O | ca97b26 | met |
| Egress, workload run | at most 880 flits per kupdate | 876 | signoff-O | ca97b26 | met |
| Bench, twelve runs on RTL; gate-level bench | all pass | 20 of 20 items; 24 of 24 items | signoff-O | ca97b26 | met |
| Interface defects of release 1.2, one bench test each | fail on release 1.2, pass on main | 4 of 4 fail on the RTL of release 1.2; 4 of 4 pass, with the twelve runs | mend-0, mend-1 | 9e4f103, 6df96c2 | met on RTL |
| Flush under the workload | no drop; 2,000 cycles | 0 dropped in two flushes of 1,250 to 1,450 cycles | mend-1 | 6df96c2 | met on RTL |
| Layout of main | SIGNOFF PASS | not signed off. trial-3 (3519dd6 with the tap change now in the flow) reached global route at +3.8 ps with no overflow; its tree read 75.3 ps of skew and 352.6 ps of insertion (limit 350). trial-2 routed with 0 violations and its repair stage stopped at DRT-1231; rerun with 9c93016's recovery it went past the stop but ended with 108 routing violations | trial-2, trial-3 | 63c585d, 3519dd6 | open |
| Mutants, all modules; control logic | 26 of 30; 14 of 20 | 29 of 30; 19 of 20 (survivors 11 and 108) | signoff-O | ca97b26 | met |
| Coverage, lines and branches | 90% | 99.8% and 99.8% | signoff-O | ca97b26 | met |
| Equivalence final to synthesized, final to RTL | proved | 6 of 6 and 6 of 6 items | signoff-O | ca97b26 | met |
| Crossings | every crossing has a listed scheme | 6 of 6 items | signoff-O | ca97b26 | met |
| Four-state reset check | no control output unknown after reset | none unknown in 2,000 ns | xcheck-6 | ca97b26 | met |
| Scan shift simulation, 13 chains | each pattern out after its chain's length | 13 of 13 | scan-8 | ca97b26 | met |
| Size | about 50,000 cells first estimated; about 128,600 in the corrected plan | 128,567 synthesized; 132,899 placed in the final layout | signoff-O | ca97b26 | met |
| Die area | 36,000 to 36,200 um2 | 36,145 um2 (155.304 x 232.740 um) | signoff-O | ca97b26 | met |
| Final utilization | | 66% | signoff-O | ca97b26 | |
| Core clock insertion, SS / TT / FF | 350 ps | 325.9 / 259.0 / 224.2 ps | own-8 | ca97b26 | met |
| Core clock skew, SS / TT / FF | 80 ps | 73.0 / 64.2 / 61.5 ps | own-8 | ca97b26 | met |
| Clock-pin slew at TT; port skew, router and lanes, SS | 60 ps; 50 ps | 50.2 ps; 45.4 ps and 6.0 to 20.9 ps | signoff-O | ca97b26 | met |
| Signal slew | 320 ps | 298.3 ps at SS | signoff-O | ca97b26 | met |
| Lane pin to capture flop, data; clock | 100 ps | 50.8 to 78.2 ps; late clock arrival not measured (79.0 to 87.1 ps is the early one, about 92 to 103 ps late estimated) | own-8 | ca97b26 | data met, clock open |
| Lane skew | 40 ps per lane | 11.9 to 21.3 ps at SS, 5.0 to 8.9 ps at FF | own-8 | ca97b26 | met |
| Lane capture slack | 0 | setup 111.6 ps, hold 57.5 ps | own-8 | ca97b26 | met |
| SLVT share | at most 32% of cells | 16.0% | own-8 | ca97b26 | met |
| Routing, DRC, LVS | clean | 5 of 5, 3 of 3, 7 of 7 items | signoff-O | ca97b26 | met |
| Static IR drop at TT | 3% per rail | 0.85% | signoff-O | ca97b26 | met |
| Power at the workload, TT | | 95.6 mW (macros estimated) | signoff-O | ca97b26 | |
| Hand-off views and their check | all pass | 22 of 22 | views-3 | ca97b26 | met |
| Units in their floorplan bands | held | not held in the flow (`band_contents`); band regions hold 99.6 to 100% at placement (bands-3) but miss setup after routing (bands-4) | bands-3, bands-4 | ca97b26 and b44656d with runs/bands/ patches | open |
| CI on a clean clone | passes, aim 20 min | passes in 12 min 42 s beside an OpenROAD run (16 min 2 s alone at 08c2e90, ci-16) | ci-19 | 9c93016 | met |

## Open

1. **Bands** (`band_contents`): the flow's placement does not hold the
   aligner, dispatch and register file to their bands. Band regions that
   tile the core legalize and hold every unit (bands-3), but on them the
   flow's clock tree reads 93.6 ps of core skew, the routed layout reads
   -46.6 ps of setup once extracted, and the repair stage stopped at
   DRT-1231 (bands-4). A change to the large gates' clock taps brings the
   skew to 62.0 ps (bands-7, -29.0 ps at global route); it is in the flow
   from ca79c0e. The regions are kept in runs/bands/ and are not in the
   flow (runs/bands.rst).
2. Hold at FF is +1.96 ps in releases 1.1 and 1.2, on the scan step into a
   dispatch head register that the repair stage clocks later; that is
   0.29 ps thinner than signoff-K and 1.5 ps thinner than release 1.0. The repair stage judged
   the step before the new clock nets had wires (runs/release_1.1.rst).
3. The useful skew is placed after routing, in the repair stage, not in the
   clock tree stage.
4. Core skew is 73.0 ps at SS against 80, 3.9 ps thinner than in signoff-K.
5. Two mutants survive with no port behaviour in the specification that
   tells them apart: the lane write-half reset (11) and a clock gate's test
   enable (108 in release 1.2's draw, 110 in main's); see runs/mutants.rst.
   On main (mutants-3, 4f3a2d7) the bars read 29 of 30 and 19 of 20.
6. The bench's flush check takes the packet count from the reference model,
   which allows 216 packets where the design closed 186 and 191 on seeds 303
   and 312, so the check is 210 and 175 cycles looser there than the bound;
   `STATUS` is polled about every 200 cycles, so overruns under about 250
   cycles go unseen (runs/flush_bound.rst).
7. **Lane clock**: the lane report of release 1.2 held the early clock
   arrival at the capture flops to 100 ps. The late arrival, which it now
   checks, was not measured on the release layout and is estimated at about
   92 to 103 ps, so lanes 0 and 1 may miss. The lane delay stage in
   `flow/cts.tcl` took HB2xp67 at 26 ps where it adds 43.6 ps ahead of the
   branch buffer, and the top of its window was a late arrival of about
   103 ps. From b7662ff the stage takes the measured delays and a late top
   of 90 ps; on trial-1's placement it put the capture flops at 61.7 to
   75.6 ps midway, and the late arrival on a routed layout is not yet
   measured ([runs/lane_clock.rst](runs/lane_clock.rst)).
8. The view check compares the Liberty models with flat timing from the
   same OpenSTA, so it is not independent of it.
9. The routing stage's late wire derate does not reach nets that the repair
    stage creates; the scan order's thresholds (10 um hops, 100 ps of setup,
    40 ps of hold for a lockup latch) were chosen, not derived; the
    floorplan check does not trace the chains after the tree (the scan
    shift simulation does).
10. The repair stage read its 5 ps setup mark as 5e-12 ps in releases 1.1
    and 1.2, so its useful skew took only failing endpoints. 65ca077 passes
    the mark in ps, and the mended stage has not run on a routed database
    ([runs/flow_units.rst](runs/flow_units.rst)).
11. **Layout of main**: the mended RTL has no signed-off layout. trial-1
    stopped in the tree stage on the old-mark path (mended in 63c585d).
    trial-2 reached the repair stage, which stopped at DRT-1231 in its
    incremental detailed route; the stage now frees the wires around such a
    pin and routes again, which on trial-2 ended with 108 violations. trial-3 reached global route at +3.8 ps, with the
    core clock 2.6 ps over the 350 ps insertion limit and 4.7 ps inside the
    80 ps skew limit after the tree. A release run of main with the lock
    compared is still to be made, on the floorplan and chains of 124416d
    (runs/interface_mends.rst).
12. The interface's flush bound of 1,000 cycles, or 7 x (packets - 32) + 50,
    now holds for flushes while the tables do not evict. Under the workload
    it held neither before nor after the mends, because it needs 25 of the
    flush's packets still unsent at completion, which the 128 rows do not
    allow with eight-record packets. The interface states 2,000 cycles
    there, against 1,150 to 1,550 measured (runs/interface_mends.rst).
13. The bench's test of a flush command written while updates replay
    (`test_flush_replay`, flush run, from 1c3d608) catches two faulty banks
    that leave P or L out of the wait before a flush pass in nearly every
    slow-port round, but its fast-port rounds catch them in only 13 and 3 of
    96, and its write offsets assume that every register write lands the
    same number of cycles after its request (runs/interface_mends.rst).
14. **Starting utilization**: the requirements give 54%, and the outline was
    frozen at 54% for release 1.2's netlist (19,297.5 um2 synthesized). The
    mends add 977 um2, so the frozen core starts at 56.7% and the flow sizes
    the bands at 57% (`CORE_UTILIZATION`, from 124416d). Holding
    54% would need a 159.192 x 238.680 um die (37,996 um2), outside the die
    area of 36,000 to 36,200 um2 that the specification's limits lock; the
    outline is kept until that choice is made.
15. An age mark needs the scrubber to pass its slot within 256 ticks. The
    scan pointer stops while a flush waits, so a router port that holds its
    credits for more than about 16,000 cycles while a flush waits can still
    let a 9-bit age come round.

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
