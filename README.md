# Skalica-RUA

Skalica-RUA is the remote update aggregator of one compute-die link of a
graph-analytics NIC chiplet. It receives one 128-bit update per core cycle
(a 40-bit key, a 2-bit operation and a 64-bit operand) from four 16-bit
forwarded-clock DDR lanes, combines updates to the same key by add, min, max or
OR in four hash-table banks, and sends evicted and aged entries to the router
as seven-flit packets of up to eight records. It is one flat block, `rua`, in
ASAP7 at 1.0 GHz with ten `fakeregfile_128x64` macros.

<img src="doc/img/rua_final.png" width="300" alt="Final layout, routing layers M2 to M7">

The picture is the final GDS of run route-3 (commit 49cb09c), routing layers
only: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 grey, with the ten
register file macros as white outlines. `make final-picture` draws it;
`make picture` draws the placed cells coloured by unit
([doc/img/rua_placed.png](doc/img/rua_placed.png)).

## Status

The design has been taken from RTL to a routed layout and GDS, and the whole
sign-off has run on it in both modes at SS, TT and FF. The verdict is
**SIGNOFF OPEN**: every check that fails is on the open list in
`signoff/pending`, with its figure, and the design is not signed off.
Function, logic, power, drop and the decks pass; the misses are setup at SS
and shift-mode hold, clock-pin slew, the lane capture flops' distance from
their lane's mean clock arrival, signal slew on one repair-made net and one
M4 spacing marker. The project's own checks all pass, with all four lanes
inside their 40 ps budget. The RTL is frozen at 54391bf (see
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

The final layout is run route-3: placement place-11, clock tree cts-5,
routing and the final stage, all from the flow at commit 49cb09c (the same
stages as 89eddbf), with the sign-off run signoff-final on it. A `make` from
a clean checkout repeats placement bit for bit (ci-3 gave the same database
as place-11). The clock tree, routing and final stages ran one by one with
the committed scripts and the thread counts `make` uses; `make signoff` has
not run as one command from a clean checkout. Every figure below names its
run and commit; the runs are in [runs/](runs/README.rst), the causes and
fixes of this pass in [runs/first_layout.rst](runs/first_layout.rst), and
report excerpts in [runs/excerpts/](runs/excerpts/), with the verdict lines in
[runs/excerpts/signoff-final_verdict.txt](runs/excerpts/signoff-final_verdict.txt).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, workload run | 1000 updates per kcycle | 1000 | signoff-final, 8f0ec8a | met |
| Egress, workload run | 875 flits per kupdate expected | 876 | signoff-final, 8f0ec8a | met |
| Bench, twelve runs on RTL | all pass | 12 of 12 (20 of 20 items) | signoff-final, 8f0ec8a | met |
| Gate-level bench, synthesized and final netlist | all pass | 24 of 24 items | signoff-final, 8f0ec8a | met |
| Mutants, all modules | 26 of 30 | 28 of 30 | signoff-final, 8f0ec8a | met |
| Mutants, control logic | 14 of 20 | 19 of 20 | signoff-final, 8f0ec8a | met |
| Coverage, all runs on RTL (in CI) | 90% of lines and branches | lines 99.8%, branches 99.8% | signoff-final, 8f0ec8a | met |
| Four-state reset check (Icarus) | no control output unknown after reset | none unknown in 2,000 ns | xcheck-1, 78643c7 | met |
| Equivalence final to synthesized, final to RTL | proved | 6 of 6 and 6 of 6 items | signoff-final, 8f0ec8a | met |
| Crossings | every crossing has a listed scheme | 4,151 crossings, 6 of 6 items | signoff-final, 8f0ec8a | met |
| CI on a clean clone | passes | passes in 27 min 11 s | ci-4, 8f0ec8a | met |
| Scan shift simulation on the final layout, 13 chains | every pattern arrives after its chain's length | pass | scan-3, 49cb09c | met |
| Protocol models | no error, under 5 min each | messages 85 s, bank 183 s, no error | model-1, 6aa9c93 | met |
| Size | about 50,000 cells | 128,567 cells synthesized, 142,424 placed | signoff-final, 8f0ec8a | open |
| Starting utilization | 54% | 54.0% | ci-2, 736a6c4 | met |
| Outline | 3:2, long edges east and west | 155.3 x 232.7 um | signoff-final, 8f0ec8a | met |
| Final utilization | | 66.4% (cells 20,740 um2, macros 2,809 um2) | signoff-final, 8f0ec8a | |
| Setup, SS | 0 | func -39.9 ps (182 endpoints, TNS -3.19 ns); shift +209 ps | signoff-final, 8f0ec8a | open |
| Setup, TT and FF | 0 | func +121.4 and +125.5 ps | signoff-final, 8f0ec8a | met |
| Hold, func | 0 | SS +21.5, TT +11.4, FF +1.5 ps | signoff-final, 8f0ec8a | met |
| Hold, shift | 0 | SS -29.9, TT -23.8, FF -22.4 ps (6 to 9 endpoints, scan inputs into chain heads) | signoff-final, 8f0ec8a | open |
| Core insertion delay, each corner and mode | 350 ps | SS 319.9, TT 253.0, FF 218.3 ps | own-3, 49cb09c | met |
| Core skew, each corner and mode | 80 ps | SS 67.7, TT 57.4, FF 54.5 ps | own-3, 49cb09c | met |
| Clock-pin slew at TT (sign-off) | 60 ps | 73.1 ps at 231 pins behind small clock gates | signoff-final, 8f0ec8a | open |
| Lane capture flops against lane mean arrival (sign-off port skew) | 50 ps | 51.6 to 65.9 ps at SS | signoff-final, 8f0ec8a | open |
| Signal slew (sign-off) | Liberty's 320 ps | 462 ps at FF on one 62-load net made by repair | signoff-final, 8f0ec8a | open |
| Lane pin to capture flop, data | 100 ps | 25.4 to 26.0 ps | own-3, 49cb09c | met |
| Lane pin to capture flop, clock | 100 ps | 36.2 to 42.6 ps | own-3, 49cb09c | met |
| Lane skew (data minus clock) | 40 ps per lane | 4.4 to 5.9 ps at SS, 2.2 to 2.6 ps at FF | own-3, 49cb09c | met |
| Lane capture slack | 0 | setup 117.5 ps, hold 92.7 ps or more | own-3, 49cb09c | met |
| SLVT share | at most 32% of cells | 14.6% | own-3, 49cb09c | met |
| Router markers at sign-off | 0 | 2 (one M4 place, VDD against a clock net) | signoff-final, 8f0ec8a | open |
| KLayout DRC, LVS | clean | 0 judged markers, LVS 7 of 7 | signoff-final, 8f0ec8a | met |
| Static IR drop at TT | 3% per rail | 0.59% (4.2 mV) | signoff-final, 8f0ec8a | met |
| Power at the workload, TT | | 93.6 mW (macros 41.4 mW, clock 20.2 mW) | signoff-final, 8f0ec8a | |

The lane report for the hand-over is
[runs/excerpts/lane_report.txt](runs/excerpts/lane_report.txt), and the own
checks' summary is [runs/excerpts/own-3_summary.txt](runs/excerpts/own-3_summary.txt).

What would be fixed first, from the reports:

1. Setup at SS. The worst paths start at `u_packer/send_desc[0]` and end at
   the `row_free` flags, through one BUFx10 that drives 62 loads, whose slew
   costs the next gate about 280 ps. The same net is the signal slew miss.
   Repair after global routing cloned its driver and no later
   `repair_design` split it; a `repair_design` after the routing stage's
   timing repair, and a setup margin of about 10 ps there (global-route
   parasitics read 9 ps optimistic against extraction on route-2), are the
   next flow changes.
2. Shift hold at the chain heads. The scan inputs are timed against the mean
   clock arrival, and a chain whose first flop sits behind a late small clock
   gate misses by up to 30 ps. The scan padding runs with the functional
   constraints; it must also see the shift mode's input budgets.
3. Clock-pin slew. Gates of up to 20 registers drive them directly; the
   slowest of them need a stronger gate (ICGx8DC) or a smaller limit for
   direct drive.
4. Lane capture clock. The branch from the root net puts the capture flops
   at 37 to 45 ps against lane means of 88 to 111 ps. Taking the branch from
   the lane tree buffer whose arrival is about the mean less 25 ps would meet
   both the port skew and the 100 ps. Without any branch (route-2), hold
   repair delayed lane 0's data paths and its spread reached 92.5 ps.

A timing ECO stage on the routed database was tried and not kept: with
repair in incremental global routing, `repair_design` stopped with EST-0104,
and reading the shift constraints and then the functional ones in one session
left setup at -1.4 ns. The fixes above go into the stages instead.

Known weaknesses, found by reasoning, probes or the runs:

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
| `make cts`, `make route`, `make final` | clock trees (about 12 min), routing (about 67 min) and the final database, netlist, SPEF and GDS (about 5 min); not in CI |
| `make signoff` | the whole sign-off run (`signoff run signoff/rua.toml`, about 25 min), the scan shift simulation on the final layout, the four-state reset check and `make own-checks`; builds the layout first |
| `make own-checks` | core clock insertion and skew at SS, TT and FF in both modes, the lane report, the SLVT share; `make own-checks-selftest` plants a fault for each |
| `make final-picture` | the picture of the final GDS |
| `make check-place`, `make check-floorplan` | placed-design and floorplan checks |
| `make scan-shift` | the scan shift simulation on the placed database (`SCAN_ODB=` another) |

`build/` holds every result. Documents are in [doc/](doc/index.rst): the plan
(the specification with floorplan and clocking), the interface, the units,
integration notes and the design review table.
