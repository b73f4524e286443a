# Skalica-RUA

Skalica-RUA is the remote update aggregator of one compute-die link of a
graph-analytics NIC chiplet. It receives one 128-bit update per core cycle
(a 40-bit key, a 2-bit operation and a 64-bit operand) from four 16-bit
forwarded-clock DDR lanes, combines updates to the same key by add, min, max or
OR in four hash-table banks, and sends evicted and aged entries to the router
as seven-flit packets of up to eight records. It is one flat block, `rua`, in
ASAP7 at 1.0 GHz with ten `fakeregfile_128x64` macros.

<img src="doc/img/rua_final.png" width="300" alt="Final layout, routing layers M2 to M7">

The picture is the final GDS of run route-4 with the timing ECO eco-3 (made
by `make` in a clean clone, see below), routing layers only: M2 blue, M3
green, M4 orange, M5 red, M6 purple, M7 grey, with the ten register file
macros as white outlines. `make final-picture` draws it; `make picture` draws
the placed cells coloured by unit
([doc/img/rua_placed.png](doc/img/rua_placed.png)).

## Status

The design has been taken from RTL to a routed layout and GDS by
`make signoff` in a clean clone, and the whole sign-off has run on it in both
modes at SS, TT and FF. The verdict is **SIGNOFF OPEN** (signoff-H): every
check that fails is on the open list in `signoff/pending`, with its figure,
and the design is not signed off. Setup and hold in the functional mode, the
lane port skew, routing, DRC, LVS, drop, power and function pass. Three misses
are left, all small: clock-pin slew at TT (60.5 ps against 60 ps at 5 pins),
signal slew at the far loads of one 90-load net (371 ps at FF against
320 ps), and shift-mode hold at six lane 3 data pins (-1.4 ps at FF). The
project's own checks all pass (own-4, 51 items). The RTL is frozen at 54391bf
(see [runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

The layout comes from one clean clone of the repository
(`/var/cache/mksig2`), in which `make signoff` built synthesis, placement,
the clock tree (cts-7) and routing (route-4) at 68c4d5f. The clone was then
fast-forwarded, without local edits, to the commits that added the timing
ECO stage (10d7aa4, 51a1e90) and updated the open list (d492d94); `make final`
built the ECO swap list and the final database and GDS (eco-3), and
`make signoff SIGNOFF_ARGS=--record` ran the whole sign-off (signoff-G), the
scan shift simulation, the four-state check and the own checks on it.
signoff-G found the lane 3 shift hold miss, which was not yet listed, so its
verdict was SIGNOFF FAIL; with the row added (53904dd), signoff-H ran the
whole sign-off again on the same files and gave SIGNOFF OPEN. The order of
events is in [runs/closure.rst](runs/closure.rst). Every figure below names
its run and commit; the runs are in [runs/](runs/README.rst), and report
excerpts in [runs/excerpts/](runs/excerpts/), with the verdict lines in
[runs/excerpts/signoff-H_verdict.txt](runs/excerpts/signoff-H_verdict.txt).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-H, 53904dd | met |
| Egress, workload run | 875 flits per kupdate expected | 876 | signoff-H, 53904dd | met |
| Bench, twelve runs on RTL | all pass | 12 of 12 (20 of 20 items) | signoff-H, 53904dd | met |
| Gate-level bench, synthesized and final netlist | all pass | 24 of 24 items | signoff-H, 53904dd | met |
| Mutants, all modules | 26 of 30 | 28 of 30 | signoff-H, 53904dd | met |
| Mutants, control logic | 14 of 20 | 19 of 20 | signoff-H, 53904dd | met |
| Coverage, all runs on RTL (in CI) | 90% of lines and branches | lines 99.8%, branches 99.8% | signoff-H, 53904dd | met |
| Four-state reset check (Icarus) | no control output unknown after reset | none unknown in 2,000 ns | xcheck-2 (make signoff in the clone), d492d94 | met |
| Equivalence final to synthesized, final to RTL | proved | 6 of 6 and 6 of 6 items | signoff-H, 53904dd | met |
| Crossings | every crossing has a listed scheme | 4,151 crossings, 6 of 6 items | signoff-H, 53904dd | met |
| CI on a clean clone | passes | passes in 26 min 2 s | ci-6, d1b6893 | met |
| `make signoff` from a clean clone | reaches GDS and a whole verdict | route-4, eco-3, signoff-G (see above) | mksig2, 68c4d5f to d492d94 | met |
| Scan shift simulation on the final layout, 13 chains | every pattern arrives after its chain's length | all 13 chains pass, 219 s | scan-4, d492d94 | met |
| Protocol models | no error, under 5 min each | messages 85 s, bank 183 s, no error | model-1, 6aa9c93 | met |
| Size | about 50,000 cells | 128,567 cells synthesized, 144,004 placed | signoff-H, 53904dd | open |
| Starting utilization | 54% | 54.0% | ci-2, 736a6c4 | met |
| Outline | 3:2, long edges east and west | 155.3 x 232.7 um | signoff-H, 53904dd | met |
| Final utilization | | 67.1% (cells 21,012 um2, macros 2,809 um2) | signoff-H, 53904dd | |
| Setup, SS | 0 | func +3.1 ps, shift +240 ps | signoff-H, 53904dd | met |
| Setup, TT and FF | 0 | func +150.4 and +146.4 ps | signoff-H, 53904dd | met |
| Hold, func | 0 | SS +19.4, TT +11.9, FF +2.1 ps | signoff-H, 53904dd | met |
| Hold, shift | 0 | SS +2.3, TT -1.1, FF -1.4 ps (6 endpoints, rx_data3 pins into lane 3's capture flops) | signoff-H, 53904dd | open |
| Core insertion delay, each corner and mode | 350 ps | SS 327.8, TT 260.5, FF 225.0 ps | own-4, d492d94 | met |
| Core skew, each corner and mode | 80 ps | SS 69.3, TT 58.7, FF 54.1 ps | own-4, d492d94 | met |
| Clock-pin slew at TT (sign-off) | 60 ps | 60.5 ps at 5 pins on one leaf buffer of a gated tree | signoff-H, 53904dd | open |
| Lane capture flops against lane mean arrival (sign-off port skew) | 50 ps | 10.5 to 26.8 ps at SS | signoff-H, 53904dd | met |
| Signal slew (sign-off) | Liberty's 320 ps | 371 ps at FF, 68 to 153 pins on one 90-load net | signoff-H, 53904dd | open |
| Lane pin to capture flop, data | 100 ps | 25.4 to 26.0 ps | own-4, d492d94 | met |
| Lane pin to capture flop, clock | 100 ps | 79.9 to 84.9 ps | own-4, d492d94 | met |
| Lane skew (data minus clock) | 40 ps per lane | 9.4 to 12.0 ps at SS, 3.9 to 6.3 ps at FF | own-4, d492d94 | met |
| Lane capture slack | 0 | setup 156.2 ps, hold 41.9 ps or more | own-4, d492d94 | met |
| SLVT share | at most 32% of cells | 14.7% | own-4, d492d94 | met |
| Router markers at sign-off | 0 | 0 | signoff-H, 53904dd | met |
| KLayout DRC, LVS | clean | 0 judged markers, LVS 7 of 7 | signoff-H, 53904dd | met |
| Static IR drop at TT | 3% per rail | 0.67% (4.7 mV) | signoff-H, 53904dd | met |
| Power at the workload, TT | | 94.6 mW (macros 41.4 mW, clock 21.2 mW) | signoff-H, 53904dd | |

The lane report for the hand-over is
[runs/excerpts/lane_report.txt](runs/excerpts/lane_report.txt), and the own
checks' summary is [runs/excerpts/own-4_summary.txt](runs/excerpts/own-4_summary.txt).

What would be fixed first, from the reports:

1. Signal slew. The routing stage's `repair_design` on global-route
   parasitics missed one BUFx12f (`g_bank[2].u_bank/place10944`) that drives
   90 loads over a long net; the far loads see 371 ps at FF. A slew margin of
   about 20% in that `repair_design` (global routing read the net under the
   limit) is the next change; the same net is the last gate of the worst setup
   paths (148 ps).
2. Shift hold at lane 3's data pins. Shift mode times `rx_data` from the
   lane's mean clock arrival with no delay, and the capture flops now sit on
   a branch with one HB2xp67 stage (42.6 to 46.8 ps, not the 26 ps of the
   stage table). Either a smaller stage (the table's HB2 figure is low) or
   hold repair in the routing stage with the shift mode's port budget on the
   lane data pins, as `time_scan_heads` does for the scan inputs.
3. Clock-pin slew. One leaf buffer of the packer slot 6 gate's tree drives
   ten registers over a long wire (60.5 ps at TT): a leaf cluster limit or a
   slew target in the tree builder for gated trees.
4. The stage table of the lane delay in `flow/cts.tcl`: it takes HB2xp67 at
   26 ps from the Liberty figures; measured, it gives 43 to 47 ps. Lane 0's
   capture flops came out at 85.2 ps (midway) against the 95.2 ps top of their
   window.

Known weaknesses, found by reasoning, probes or the runs:

- The timing ECO swaps cells to SLVT on setup paths and takes swaps back on
  failing functional hold paths; it does not time the shift mode, so a swap
  could move shift hold. signoff-H's shift-mode hold misses are at lane data
  pins, which no swap touches.
- Placement does not hold the units to their bands: the placed picture shows
  the aligner, dispatch and register file drawn into the middle of the bank
  band. The floorplan check holds each band's utilization, not its contents.
- The bench's `evict` run on seed 303 (not one of the twelve listed runs)
  finds a flush command that takes 1,040 cycles against the 1,000 stated for
  banks with idle lookup cycles. It is not settled whether the bound or the
  run's traffic is wrong.
- Two drawn mutants survive with no test that the specification supports:
  the lane write halves losing their reset (every alignment re-centres the read
  pointers) and one packer row never freed (127 of 128 rows usable). A third
  survivor in control logic is a clock gate's test enable, seen only in scan.
- The Murphi bank model lets a flush issue with any free victim entry; the RTL
  keeps flushes to at most one victim entry in use. The model was not rerun.
- In shift mode, OpenSTA passes no rising edge through a clock gate whose
  `SE` is held at 1, so the flow's own shift-mode timing leaves the gated
  registers untimed. The sign-off command times them, and the own clock
  report measures the shift-mode tree with `scan_en` free.
- The register file macros have a typical view only; paths through them are
  estimates at SS and FF.
- In the clean clone outside the working tree, signoff's lock check had no
  `../shared/lock` to compare and reported N/A; signoff-H, run from the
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
