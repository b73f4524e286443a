# Skalica-RUA

Skalica-RUA is the remote update aggregator of one compute-die link of a
graph-analytics NIC chiplet. It receives one 128-bit update per core cycle
(a 40-bit key, a 2-bit operation and a 64-bit operand) from four 16-bit
forwarded-clock DDR lanes, combines updates to the same key by add, min, max or
OR in four hash-table banks, and sends evicted and aged entries to the router
as seven-flit packets of up to eight records. It is one flat block, `rua`, in
ASAP7 at 1.0 GHz with ten `fakeregfile_128x64` macros.

<img src="doc/img/rua_final.png" width="300" alt="Final layout, routing layers M2 to M7">

The picture is the final GDS of run route-4 with the repair stage repair-2
and the timing ECO eco-5 (made by `make` in a clean clone, see below), routing layers only: M2 blue, M3
green, M4 orange, M5 red, M6 purple, M7 grey, with the ten register file
macros as white outlines. `make final-picture` draws it; `make picture` draws
the placed cells coloured by unit
([doc/img/rua_placed.png](doc/img/rua_placed.png)).

## Status

The design has been taken from RTL to a routed layout and GDS by
`make signoff` in a clean clone, and the whole sign-off has run on it in both
modes at SS, TT and FF. The verdict is **SIGNOFF PASS** (signoff-K, run from
the working tree on the clone's layout, with the lock compared; signoff-J, the
run that `make signoff` made in the clone, also gave SIGNOFF PASS with the
lock N/A, since the clone has no lock to compare). Every check of the
sign-off command passes. The project's own checks pass (own-5, 51 items), as
do the scan shift simulation (scan-5) and the four-state check (xcheck-3). The
RTL is frozen at 54391bf (see [runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Three targets that the command does not judge stay open in `signoff/pending`:
the size (128,567 cells synthesized against about 50,000 planned), the unit
bands of the placement, and the bench's flush time check on two seeds outside
the listed runs (see below).

The layout comes from one clean clone of the repository
(`/var/cache/mksig2`), in which `make signoff` built synthesis, placement,
the clock tree (cts-7) and routing (route-4) at 68c4d5f. The clone was then
fast-forwarded, without local edits, to the commits that added the timing ECO
(10d7aa4, 51a1e90) and, at e5d0d6e, the repair stage on the extracted routed
database. `make signoff SIGNOFF_ARGS=--record` at e5d0d6e rebuilt the stages
whose inputs had changed: the extraction and repair (repair-2), the timing
ECO and final database and GDS (eco-5), then the whole sign-off (signoff-J),
the scan shift simulation, the four-state check and the own checks. The
order of events is in [runs/closure.rst](runs/closure.rst). Every figure below
names its run and commit; the runs are in [runs/](runs/README.rst), and report
excerpts in [runs/excerpts/](runs/excerpts/), with the verdict lines in
[runs/excerpts/signoff-K_verdict.txt](runs/excerpts/signoff-K_verdict.txt)
and [runs/excerpts/signoff-J_verdict.txt](runs/excerpts/signoff-J_verdict.txt).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 6 N/A | signoff-K, ff37d59 | met |
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-K, ff37d59 | met |
| Egress, workload run | 875 flits per kupdate expected | 876 | signoff-K, ff37d59 | met |
| Bench, twelve runs on RTL | all pass | 12 of 12 (20 of 20 items) | signoff-K, ff37d59 | met |
| Gate-level bench, synthesized and final netlist | all pass | 24 of 24 items | signoff-K, ff37d59 | met |
| Mutants, all modules | 26 of 30 | 28 of 30 | signoff-K, ff37d59 | met |
| Mutants, control logic | 14 of 20 | 19 of 20 | signoff-K, ff37d59 | met |
| Coverage, all runs on RTL (in CI) | 90% of lines and branches | lines 99.8%, branches 99.8% | signoff-K, ff37d59 | met |
| Four-state reset check (Icarus) | no control output unknown after reset | none unknown in 2,000 ns | xcheck-3 (make signoff in the clone), e5d0d6e | met |
| Equivalence final to synthesized, final to RTL | proved | 6 of 6 and 6 of 6 items | signoff-K, ff37d59 | met |
| Crossings | every crossing has a listed scheme | 4,151 crossings, 6 of 6 items | signoff-K, ff37d59 | met |
| CI on a clean clone | passes | passes in 29 min 30 s | ci-7, c14be93 | met |
| `make signoff` from a clean clone | reaches GDS and a whole verdict | route-4, repair-2, eco-5, signoff-J: SIGNOFF PASS | mksig2, 68c4d5f to e5d0d6e | met |
| Scan shift simulation on the final layout, 13 chains | every pattern arrives after its chain's length | all 13 chains pass, 259 s | scan-5, e5d0d6e | met |
| Protocol models | no error, under 5 min each | messages 91 s, bank 281 s, no error | model-2, 850db8f | met |
| Size | about 50,000 cells | 128,567 cells synthesized, 144,071 placed (fill, decap and taps aside) | signoff-K, ff37d59 | open |
| Starting utilization | 54% | 54.0% | ci-2, 736a6c4 | met |
| Outline | 3:2, long edges east and west | 155.3 x 232.7 um | signoff-K, ff37d59 | met |
| Final utilization | | 67% (cells 21,019 um2, macros 2,809 um2) | signoff-K, ff37d59 | |
| Setup, SS | 0 | func +3.7 ps, shift +239.9 ps | signoff-K, ff37d59 | met |
| Setup, TT and FF | 0 | func +133.8 and +133.6 ps | signoff-K, ff37d59 | met |
| Hold, func | 0 | SS +19.4, TT +11.2, FF +2.25 ps | signoff-K, ff37d59 | met |
| Hold, shift | 0 | SS +13.7, TT +9.1, FF +2.25 ps | signoff-K, ff37d59 | met |
| Core insertion delay, each corner and mode | 350 ps | SS 327.6, TT 260.3, FF 224.9 ps | own-5, e5d0d6e | met |
| Core skew, each corner and mode | 80 ps | SS 69.1, TT 58.6, FF 53.9 ps | own-5, e5d0d6e | met |
| Clock-pin slew at TT (sign-off) | 60 ps | 56.6 ps | signoff-K, ff37d59 | met |
| Lane capture flops against lane mean arrival (sign-off port skew) | 50 ps | 10.7 to 26.8 ps at SS | signoff-K, ff37d59 | met |
| Router port registers against core mean arrival (sign-off port skew) | 50 ps | 47.9 ps at SS | signoff-K, ff37d59 | met |
| Signal slew (sign-off) | Liberty's 320 ps | 296.8 ps at SS, 0 pins over | signoff-K, ff37d59 | met |
| Lane pin to capture flop, data | 100 ps | 25.6 to 47.3 ps | own-5, e5d0d6e | met |
| Lane pin to capture flop, clock | 100 ps | 79.7 to 84.9 ps | own-5, e5d0d6e | met |
| Lane skew (data minus clock) | 40 ps per lane | 9.4 to 34.2 ps at SS, 4.2 to 17.6 ps at FF | own-5, e5d0d6e | met |
| Lane capture slack | 0 | setup 132.7 ps, hold 41.9 ps or more | own-5, e5d0d6e | met |
| SLVT share | at most 32% of cells | 14.6% | own-5, e5d0d6e | met |
| Router markers at sign-off | 0 | 0 | signoff-K, ff37d59 | met |
| KLayout DRC, LVS | clean | 0 judged markers, LVS 7 of 7 | signoff-K, ff37d59 | met |
| Static IR drop at TT | 3% per rail | 0.67% (4.7 mV) | signoff-K, ff37d59 | met |
| Power at the workload, TT | | 94.6 mW | signoff-K, ff37d59 | |

The lane report for the hand-over is
[runs/excerpts/lane_report.txt](runs/excerpts/lane_report.txt), and the own
checks' summary is [runs/excerpts/own-5_summary.txt](runs/excerpts/own-5_summary.txt).

What would be fixed first, from the reports:

1. The causes that the repair stage mends after routing. The clock tree stage
   could limit the spread of a leaf's registers, so that no leaf needs a twin,
   and the routing stage could time the shift mode's lane data budget, as
   `time_scan_heads` does for the scan inputs. The repair stage would then
   have less to do, and its incremental routing (30 minutes) might be left out.
2. Lane skew on lanes 2 and 3. The repair stage padded only the rising-edge
   capture flops short of shift hold, so data minus clock now spreads over
   30.4 and 34.2 ps at SS on those lanes, against 40 ps. Padding every flop of
   a lane alike, or a smaller lane delay stage in the clock tree, would keep
   the spread near the 9 to 12 ps of the other lanes.
3. The bench's flush time check. It compares against a fixed 1,000 cycles from
   the register acknowledge, and fails the `evict` run on seeds 303 and 312
   (not listed runs), whose flushes into mostly one-record packets take 1,101
   and 1,136 cycles with idle banks and credits returned. Run flush-1 found
   the cause in the packet descriptors, and the specification now states the
   limit (see [runs/flush_bound.rst](runs/flush_bound.rst)); the bench's
   check does not follow it yet.
4. The stage table of the lane delay in `flow/cts.tcl`: it takes HB2xp67 at
   26 ps from the Liberty figures; measured, it gives 43 to 47 ps.

Known weaknesses, found by reasoning, probes or the runs:

- The repair stage's marks (300 ps of signal slew, 58 ps of clock-pin slew at
  TT, 5 ps of shift hold) leave room only for the new wires: the extraction it
  reads is the one whose slack equalled sign-off's. It does not time its own
  edits; the timing ECO's extraction, the final stage and the sign-off judge
  them. The clock twins change the arrival at the moved registers by a few ps
  and are not balanced further.
- The router port registers sit 47.9 ps from the core's mean clock arrival at
  SS, against sign-off's 50 ps (48.1 ps in signoff-H, before the repair
  stage).
- The timing ECO swaps cells to SLVT on setup paths and takes swaps back on
  failing functional hold paths; it does not time the shift mode. signoff-K
  passes shift hold, so no swap broke it here.
- Placement does not hold the units to their bands: the placed picture shows
  the aligner, dispatch and register file drawn into the middle of the bank
  band. The floorplan check holds each band's utilization, not its contents.
- Two drawn mutants survive with no test that the specification supports:
  the lane write halves losing their reset (every alignment re-centres the read
  pointers) and one packer row never freed (127 of 128 rows usable). A third
  survivor in control logic is a clock gate's test enable, seen only in scan.
- The Murphi bank model now has the RTL's rule for idle-cycle flushes, but
  only a cover statement catches a variant that breaks it, since the rule
  protects throughput, which the model does not measure. The bank model takes
  281 s of its five minutes. Two further differences from the RTL's flush are
  listed in [model/README.rst](model/README.rst).
- In shift mode, OpenSTA passes no rising edge through a clock gate whose
  `SE` is held at 1, so the flow's own shift-mode timing leaves the gated
  registers untimed. The sign-off command times them, and the own clock
  report measures the shift-mode tree with `scan_en` free.
- The register file macros have a typical view only; paths through them are
  estimates at SS and FF.
- In the clean clone outside the working tree, signoff's lock check had no
  `../shared/lock` to compare and reported N/A; signoff-K, run from the
  working tree on the same files, compared it.

## Using it

The tools the project needs: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Verilator 5, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform,
KLayout for the picture, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make test` | CI: lock, design, bench, coverage and mutants by `signoff`, the four-state reset check, the flow through placement, the placed-design check, `signoff --early`, the floorplan check |
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make xcheck` | the four-state reset check in Icarus |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow, each stage restarting from the database of the one before |
| `make cts`, `make route`, `make repair`, `make eco`, `make final` | clock trees (about 12 to 22 min), routing (67 to 98 min), the repair of signal slew, clock-pin slew and lane shift hold on the extracted routed database with incremental routing (about 35 min), the timing ECO's swap list on the extracted repaired database (about 5 min), and the final database with the swaps applied, netlist, SPEF and GDS (about 5 min); not in CI |
| `make signoff` | the whole sign-off run (`signoff run signoff/rua.toml $(SIGNOFF_ARGS)`, about 25 to 30 min; `SIGNOFF_ARGS=--record` records its figures), the scan shift simulation on the final layout, the four-state reset check and `make own-checks`; builds the layout first |
| `make own-checks` | core clock insertion and skew at SS, TT and FF in both modes, the lane report, the SLVT share; `make own-checks-selftest` plants a fault for each |
| `make final-picture` | the picture of the final GDS |
| `make check-place`, `make check-floorplan` | placed-design and floorplan checks |
| `make scan-shift` | the scan shift simulation on the placed database (`SCAN_ODB=` another) |

`build/` holds every result. Documents are in [doc/](doc/index.rst): the plan
(the specification with floorplan and clocking), the interface, the units,
integration notes and the design review table.
