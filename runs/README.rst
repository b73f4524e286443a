Runs
====

Each run that decided something has a record below the table. Timing is at the
slow corner (SS) for setup and the fast corner (FF) for hold, with ideal clocks
and placement parasitics, in ps. Areas are standard-cell and macro area.

========  ========  ======================  ========  ========  ======  ========  ===  =============================================
Run       Commit    Stage reached           WNS       TNS       Hold    Overflow  DRC  Area, cells and notes
========  ========  ======================  ========  ========  ======  ========  ===  =============================================
model-1   6aa9c93   Murphi models           \-        \-        \-      \-        \-   messages 3,133,684 states in 85 s, bank
                                                                                         2,245,700 in 183 s, no error
synth-1   af0e7b4*  synthesis               \-        \-        \-      \-        \-   129,530 cells, 20,266 um2, QUEUE_DEPTH 4
place-1   af0e7b4*  placement               -5.0      -127.0    +9.5    \-        \-   22,299 um2, 62% placed
synth-2   6dd43a2   synthesis (scratch)     \-        \-        \-      \-        \-   QUEUE_DEPTH 2: 127,309 cells; with ABC
                                                                                         mapping 121,192
bench-q2  6dd43a2   bench, QUEUE_DEPTH 2    \-        \-        \-      \-        \-   workload 999 per kcycle: fails
bench-q3  6dd43a2   bench, QUEUE_DEPTH 3    \-        \-        \-      \-        \-   1000 per kcycle, seeds 1 to 8
synth-3   6dd43a2   synthesis               \-        \-        \-      \-        \-   128,042 cells, 20,033 um2, QUEUE_DEPTH 3
place-8   6dd43a2   placement               -0.3      -0.5      +10.0   \-        \-   22,036 um2, 62% placed, 16 min 22 s
place-9   b04e778   placement and checks    -0.3      -0.5      +10.0   \-        \-   22,036 um2; every supply pin connected
signoff   239d4ec   lock, design, bench,    \-        \-        \-      \-        \-   12 of 12 runs, 1000 per kcycle, 876 flits
-ci                 mutants                                                            per kupdate; mutants 28 of 30, 18 of 20
cts-1     b04e778   clock tree              -56.5     -15764.7  -51.5   \-        \-   core 275.3 to 351.8 ps, skew 76.5 ps; directory
                                                                                         row-gate enables fail setup
route-1   b04e778   global route (stopped)  -61.4     -27600    -38.1   0         \-   stopped during hold repair after 38 min
synth-4   54391bf   synthesis               \-        \-        \-      \-        \-   128,577 cells, 20,100 um2, QUEUE_DEPTH 3
place-10  54391bf   placement and checks    +0.4      0.0       +9.6    \-        \-   22,015 um2, 62% placed, SLVT 13.1%
cts-2     54391bf   clock tree              -1.1      -1.7      -80.9   \-        \-   core 272.9 to 386.2 ps, skew 113.4 ps; 23,642
                                                                                         um2, 66%
signoff   54391bf   lock, design, bench,    \-        \-        \-      \-        \-   12 of 12 runs, 1000 per kcycle, 876 flits
-ci2                mutants                                                            per kupdate; mutants 28 of 30, 19 of 20
signoff   18d48ab   coverage                \-        \-        \-      \-        \-   lines 99.8%, branches 99.8%
-cov
scan-1    54391bf   scan shift simulation   \-        \-        \-      \-        \-   13 chains pass; fails on a wrong length and
                                                                                         on two swapped SI connections
xcheck-1  78643c7   four-state reset check  \-        \-        \-      \-        \-   no control output unknown; fails with no reset
ci-1      715b318   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 26 min 41 s
ci-2      736a6c4   CI on a clean clone     +0.4      0.0       +9.6    \-        \-   all steps pass, 28 min 30 s; place-10 repeated
so-cts2   93c1589*  sign-off groups on the  \-        \-        \-      \-        \-   size, structure, grid, macros, crossings,
                    cts-2 database                                                     equiv, rtl, gatesim (564 s), placement pass;
                                                                                       drc on its GDS (no signal wires) passes
place-11  93c1589*  placement, gated flops  +0.4      0.0       +9.9    \-        \-   22,252 um2, 62%; chains 0-5 free (3,197 flops),
                    on chains 6 and 7                                                  6-7 gated (2,256)
cts-3     93c1589*  clock tree, gates up    \-        \-        -31.0   \-        \-   before repair: core 274.8 to 348.5 ps, skew
                    without a buffer                                                   73.7 ps, clock pin slew 115 ps; 12,503 hold
                                                                                       buffers in one pass; stopped
signoff   93c1589   coverage, frozen RTL    \-        \-        \-      \-        \-   lines 99.8%, branches 99.8%
-cov2
cts-4     dc27661   clock tree              -0.8      -1.0      +0.7    \-        \-   core 273.4 to 338.5 ps, skew 65.1 ps; 10,882
                                                                                       scan pad cells, 266 hold buffers; 23,630 um2,
                                                                                       66%; 711 s
ci-3      650b3dd   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 23 min 17 s; placement as
                                                                                       place-11, floorplan check passes
cts-5     49cb09c*  clock tree, lane        -0.8      -1.0      +0.7    \-        \-   core as cts-4; lane capture flops 38 to 47 ps
                    capture branches                                                   from the clock pin (others to 118 ps); 626 s
own-1     a740b4c*  own checks on cts-2     \-        \-        \-      \-        \-   core 386.2 ps, skew 113.4 ps at SS; lanes
                    (placement estimates)                                              pass skew; SLVT 14.3%; self-test 8 of 8
route-2   dc27661   routing and final on    -23.9     -1398.7   -0.2    0         0    GDS; core 253.2 to 322.8 ps, skew 69.7 ps;
                    cts-4 (extracted)                                                  23,708 um2, 66%; route 67 min, final 4 min
route-3   49cb09c   routing and final on    -39.9     -3191.5   +1.5    0         0    GDS; lane capture flops 37 to 45 ps
                    cts-5 (extracted)
signoff   49cb09c   whole sign-off on       -39.9     \-        -29.9   \-        2    FAIL: slack, clocks (lane port skew 52 to
-D                  route-3                                                            66 ps against 50), electrical, routing (one
                                                                                       M4 spacing marker)
own-3     49cb09c   own checks on route-3   \-        \-        \-      \-        \-   all 51 items pass; lane clock to capture 36
                                                                                       to 43 ps
signoff   dc27661   whole sign-off on       -23.9     -1399     -30.0   \-        0    FAIL: slack, clocks (slew at TT), electrical;
-C                  route-2                                                            routing, DRC, LVS, IR and the rest pass
own-2     3507f94   own checks on route-2   \-        \-        \-      \-        \-   lane 0 fails: skew 92.5 ps at SS, pin to D
                                                                                       112.3 ps, clock to capture 110.2 ps
scan-2    3507f94   scan shift on route-2   \-        \-        \-      \-        \-   13 chains pass on the final netlist, 227 s
scan-3    49cb09c   scan shift on route-3   \-        \-        \-      \-        \-   13 chains pass on the final netlist
signoff   8f0ec8a   whole sign-off on       -39.9     -3192     -29.9   \-        2    SIGNOFF OPEN, recorded in runs/signoff.csv
-final              route-3                                                            and signoff/pending
ci-4      8f0ec8a   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 27 min 11 s, coverage included
cts-6     68c4d5f*  clock tree, lane stage  +0.7      \-        +0.7    \-        \-   444 small gates take ICGx8DC; lane capture
                    one BUFx2                                                          flops 59.1 to 69.6 ps; 12,381 scan pad cells;
                                                                                       1365 s; the lane stage choice was replaced
                                                                                       before the commit
grt-4     68c4d5f   global routing of       -19.2     -207.4    +9.7    0         \-   repair_design: 3 slew fixes; setup repair
                    cts-6 with repair,                                                 reached -6.0 ps before hold repair
                    stopped
eco-1     10d7aa4   timing ECO and final    +2.4      0.0       +1.5    \-        \-   446 cells to SLVT; 284 s
                    on route-3
signoff   10d7aa4   whole sign-off on       +2.4      \-        -29.9   \-        2    FAIL: the setup row was stale and the record
-F                  eco-1                                                              moved; route-3's other misses as before
ci-5      10d7aa4   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 30 min 22 s
cts-7     68c4d5f   clock tree (make        +0.7      \-        +0.7    \-        \-   one HB2xp67 lane stage: capture flops 82.2 to
                    signoff, clean clone)                                              92.4 ps (estimates); 1315 s
route-4   68c4d5f   routing and extraction  -31.0     -343.2    +2.1    0         0    global routing -20.3 ps; 98 min
                    of cts-7
eco-2     10d7aa4   timing ECO and final    -1.5      -3.1      +2.1    \-        \-   146 cells to SLVT
                    on route-4
eco-3     51a1e90   timing ECO with         +3.1      0.0       +2.1    \-        \-   221 cells to SLVT; 23,989 um2, 67%; GDS
                    registers, final
signoff   51a1e90   routing check alone on  \-        \-        \-      \-        0    no marker; the M4 row was stale
-route4             eco-2
signoff   d492d94   make signoff in the     +3.1      \-        -1.4    \-        0    SIGNOFF FAIL: shift hold at lane 3 data pins
-G                  clean clone on eco-3                                               not yet listed; recorded
scan-4    d492d94   scan shift on eco-3     \-        \-        \-      \-        \-   13 chains pass on the final netlist, 219 s
own-4     d492d94   own checks on eco-3     \-        \-        \-      \-        \-   all 51 items pass; lane clock to capture 79.9
                                                                                       to 84.9 ps
signoff   53904dd   whole sign-off on       +3.1      \-        -1.4    \-        0    SIGNOFF OPEN, 25 pass; recorded in
-H                  eco-3                                                              runs/signoff.csv
ci-6      d1b6893   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 26 min 2 s
model-2   850db8f   Murphi models, bank     \-        \-        \-      \-        \-   messages 3,133,684 states in 91 s, bank
                    rule                                                               3,095,452 in 281 s, no error; seven bank
                                                                                       variants fail
flush-1   e5d0d6e   evict bench, seeds 300  \-        \-        \-      \-        \-   flush into mostly one-record packets takes 7
                    to 320                                                             x (P - 32) + 23 to 45 cycles; seeds 303 and
                                                                                       312 fail the 1,000-cycle check
repair-1  e5d0d6e*  repair stage on a copy  \-        \-        \-      \-        0    8 nets split, 2 clock leaves twinned, 32 lane
                    of route-4                                                         flops padded; 103 nets routed again in 32 min
eco-4     e5d0d6e*  timing ECO and final    +3.7      0.0       +2.2    \-        \-   149 cells to SLVT; before it -31.0 ps, TNS
                    on repair-1                                                        -134.6 ps
signoff   e5d0d6e*  timing, clocks and      +3.7      \-        +2.25   \-        \-   PARTIAL, all 8 run pass; clock-pin slew 56.6
-I                  electrical on eco-4                                                ps at TT
repair-2  e5d0d6e   repair stage (make      \-        \-        \-      \-        0    the same edits as repair-1; 30 min
                    signoff, clean clone)
eco-5     e5d0d6e   timing ECO and final    +3.7      0.0       +2.2    \-        \-   149 cells to SLVT; 23,996 um2, 67%; GDS
                    on repair-2
signoff   e5d0d6e   make signoff in the     +3.7      \-        +2.25   \-        0    SIGNOFF PASS, 27 pass, lock N/A; recorded in
-J                  clean clone on eco-5                                               the clone
scan-5    e5d0d6e   scan shift on eco-5     \-        \-        \-      \-        \-   13 chains pass on the final netlist, 259 s
xcheck-3  e5d0d6e   four-state reset check  \-        \-        \-      \-        \-   no control output unknown (make signoff in
                                                                                       the clone)
own-5     e5d0d6e   own checks on eco-5     \-        \-        \-      \-        \-   all 51 items pass; lane skew up to 34.2 ps at
                                                                                       SS
signoff   ff37d59   whole sign-off on       +3.7      \-        +2.25   \-        0    SIGNOFF PASS, 28 pass, lock compared;
-K                  eco-5                                                              recorded in runs/signoff.csv
ci-7      c14be93   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 29 min 30 s
flush-2   d0fd5af*  bench flush bound       \-        \-        \-      \-        \-   evict seeds 303 and 312 pass (1,050 to 1,250
                                                                                       cycles against a bound of 1,338); the check
                                                                                       300 cycles tighter fails
signoff   d0fd5af*  lock, design, bench,    \-        \-        \-      \-        \-   20 of 20 bench items; lines and branches
-tb1                coverage, mutants                                                  99.8%; mutants 29 of 30 and 19 of 20 (the
                                                                                       free-row mutant caught)
rc-1      44356ec   RC correlation on       -20.3     -263.6    \-      0         \-   extracted -31.0, TNS -343.2; 29 of the 30
                    route-4                                                            worst paths run through one net of 31 to 90
                                                                                       loads (runs/rc_correlation.rst)
grt-5     123c088*  global route on         -5.3      -76.7     +9.9    0         \-   550 nets over 50 loads split (779 drivers),
                    cts-7's tree                                                       before the wire derate; route-4 read -20.3
                                                                                       and -263.6
cts-8t    123c088*  clock tree, leaves      -0.9      \-        +10.0   \-        \-   265 leaf twins, worst clock-pin estimate 53.1
                    split                                                              ps at SS (63.1 before); 160 lane pads; 12,932
                                                                                       scan pads without the new chain order
order-1   123c088*  tree stage with the     -5.6      \-        -0.5    \-        \-   scan pads 523 (12,362 before); 13 chains
                    chain order                                                        shift; run with the first leaf split
                                                                                       (runs/scan_order.rst)
bands-1   4ae838f   placement with band     \-        \-        \-      \-        \-   stopped in detailed placement (DPL-0017);
                    regions                                                            global placement HPWL 593,065 um against
                                                                                       541,112 (runs/bands.rst)
column-1  4ae838f   placement, central      \-        \-        \-      \-        \-   stopped as bands-1; HPWL 693,281 um; the
                    column                                                             region set-up of both is not committed
views-0   1ade0ac*  views on eco-5's        \-        \-        \-      \-        \-   every view; view check 22 pass, 505 port arcs
                    layout                                                             within 3 ps of flat timing; 17 min 9 s; self-
                                                                                       test fails 9 of 9 bad inputs
stamp-1   cbb1f7f*  content stamps          \-        \-        \-      \-        \-   a new clone with the build folder moved over
                                                                                       redoes nothing; a comment in flow/pdn.tcl
                                                                                       reruns pdn and scan only
ci-8      123c088   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 20 min 11 s with make -j3,
                                                                                       beside the clock tree stage of the first
                                                                                       release try (cts-8)
synth-5   123c088   make signoff in a       \-        \-        \-      \-        \-   first release try; synthesis and placement
                    clean clone                                                        (place-12) as place-11: +0.4, hold +9.9,
                                                                                       22,252 um2
cts-8     123c088   clock tree              -0.9      \-        -0.5    \-        \-   209 wide-leaf and 56 slow-leaf twins, 160
                                                                                       lane pads, 437 scan pads, 57 hop buffers, 0
                                                                                       lockup latches; clock-pin slew 53.1 ps at SS
                                                                                       (est.); core 273.5 to 338.7 ps, skew 65.2 ps;
                                                                                       23,376 um2, 65%
route-5   123c088   global route, then      -22.9     -2899.6   +10.0   0         \-   derated; 551 nets split (782 drivers); a
                    stopped                                                            register file read into dispatch, all data
                                                                                       cells SLVT, 69 ps of clock skew against it;
                                                                                       the machine was shut down during detailed
                                                                                       routing
synth-6   13299ce   make signoff in a       \-        \-        \-      \-        \-   synthesis, floorplan, power grid and scan as
                    clean clone (release                                               synth-4; 20,084 um2 synthesized
                    1.0)
place-13  13299ce   placement               +0.4      0.0       +9.9    \-        \-   22,252 um2, 62%; 26 min beside CI
repair-   13299ce   repair stage setup      +5.2      0.0       \-      \-        \-   the setup step of flow/repair.tcl on a copy
t1                  step on place-13                                                   of the placed database (placement estimates,
                                                                                       30 iterations): 70 cells resized (66 Vt), 2
                                                                                       pin swaps, 158 nets marked for routing; legal
ci-9      13299ce   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 41 min 32 s beside the
                                                                                       synthesis and placement of the release run
cts-9     13299ce   clock tree              -0.9      \-        -0.5    \-        \-   as cts-8: 265 leaf twins, 160 lane pads, 437
                                                                                       scan pads, 1,381 hold buffers; clock-pin slew
                                                                                       53.1 ps at SS (est.); core 274.8 to 340.8 ps,
                                                                                       skew 66.0 ps; 23,376 um2, 65%; 49 min
route-6   13299ce   routing and extraction  -15.8     \-        +10.0   0         0    global routing -22.9 ps (derated), TNS
                                                                                       -2899.6; extracted -15.8 ps before repair;
                                                                                       23,579 um2; 135 min
repair-3  13299ce   repair stage            \-        \-        \-      \-        0    2 signal nets split (333.1 and 303.3 ps), 4
                                                                                       buffers; no clock twin, no lane pad; setup
                                                                                       step: 6 clones, 32 cells resized, 12 pin
                                                                                       swaps, 122 nets routed again; 54 min
eco-6     13299ce   timing ECO and final    -15.5     -1049.8   +3.5    \-        \-   -26.5 ps before the ECO (the setup step made
                                                                                       it worse); 454 cells to SLVT, 117 endpoints
                                                                                       still under 5 ps, the worst into u_dispatch
                                                                                       g_bank[3].head; 23,581 um2, 66%
signoff   13299ce   whole sign-off          -15.5     \-        +3.46   \-        0    SIGNOFF FAIL: slack (setup func SS, 113
-L                  (release 1.0), lock                                                endpoints); 27 pass; recorded in
                    compared                                                           runs/signoff.csv; power 95.6 mW; 54 min
own-6     13299ce   own checks on eco-6     \-        \-        \-      \-        \-   51 items pass; core 325.9 ps, skew 73.0 ps at
                                                                                       SS; lane skew 11.9 to 21.3 ps; SLVT 16.0%
scan-6    13299ce   scan shift on eco-6     \-        \-        \-      \-        \-   13 chains pass, 8 min
xcheck-4  13299ce   four-state reset check  \-        \-        \-      \-        \-   no control output unknown
views-1   13299ce   views on eco-6          \-        \-        \-      \-        \-   every view; view check 22 pass, 505 arcs
                                                                                       within 3 ps; 36 min
clocks-L  2623e32   clock check on eco-6    \-        \-        \-      \-        \-   signoff run --only clocks -v on the release
                                                                                       layout: 40 of 40 pass; clock-pin slew 50.2 ps
                                                                                       at TT; port skew router 45.4 ps, lanes 6.0 to
                                                                                       20.9 ps at SS
ci-10     2623e32   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 49 min 29 s; placement
                                                                                       started 14 min in; clocks-L ran beside it for
                                                                                       its first 18 min
skew-1    a0b0626   what-if on route-6      -15.8     \-        +3.2    \-        \-   212 endpoints under 10 ps at SS, of which the
                    (extracted)                                                        key register file reads into dispatch head
                                                                                       have every data cell SLVT; the head
                                                                                       registers' launched paths keep 13.2 ps or
                                                                                       more, D hold 33.2 ps at FF; BUFx2 trial on
                                                                                       bank 3: 18.5 to 25.9 ps later at SS
repair-4  55815ba*  repair stage on a copy  \-        \-        \-      \-        0    useful skew: 111 head registers on 28 BUFx2
                    of route-6                                                         buffers, 16 scan delay cells; 2 signal nets
                                                                                       split; 94 nets routed again; 56 min
eco-7     55815ba*  timing ECO and final    +2.8      0.0       +2.0    \-        \-   -21.2 ps before the ECO; 476 cells to SLVT, 1
                    on repair-4                                                        taken back for hold; final 9 min
signoff   55815ba   slack, clocks,          +2.79     \-        +1.96   \-        \-   slack fails only on the stale pending setup
-M                  electrical on eco-7                                                row (then taken out); clocks 40 of 40,
                                                                                       electrical 13 of 13; hold at FF on the scan
                                                                                       step into head[67]
repair-5  ca4c0ae   repair stage (release   \-        \-        \-      \-        0    as repair-4: 111 registers on 28 BUFx2, later
                    1.1)                                                               by 18.5 to 25.9 ps at SS and 10.2 to 14.5 at
                                                                                       FF, none taken back, 16 scan delay cells; 2
                                                                                       signal nets split; 94 nets routed again; 59
                                                                                       min, CI beside it
eco-8     ca4c0ae   timing ECO and final    +2.8      0.0       +2.0    \-        \-   -21.2 ps before the ECO; 476 cells to SLVT, 1
                    (release 1.1)                                                      taken back for hold; 22 min with the final
                                                                                       stage
signoff   ca4c0ae   whole sign-off          +2.79     \-        +1.96   \-        0    SIGNOFF PASS: 28 pass, 6 N/A; recorded in
-N                  (release 1.1), lock                                                runs/signoff.csv; hold at FF on the scan step
                    compared                                                           into head[67]; 58 min
own-7     ca4c0ae   own checks on eco-8     \-        \-        \-      \-        \-   51 items pass, every figure as own-6; 37 min
scan-7    ca4c0ae   scan shift on eco-8     \-        \-        \-      \-        \-   13 chains pass, 407 s
xcheck-5  ca4c0ae   four-state reset check  \-        \-        \-      \-        \-   no control output unknown in 2,000 ns after
                                                                                       reset
views-2   ca4c0ae   views on eco-8          \-        \-        \-      \-        \-   every view; view check 22 pass, 505 arcs
                                                                                       within 3 ps of flat timing; 39 min
ci-11     ca4c0ae   CI on a clean clone     +0.4      0.0       +9.9    \-        \-   all steps pass, 44 min 35 s, beside the
                                                                                       release run's repair stage and ECO
place-g1  3df852a   place-global trial      \-        \-        \-      \-        \-   from release 1.0 scan database:
                                                                                       3_1_global.odb in 21 min 32 s, its checks and
                                                                                       signoff --early pass in 4 min 48 s more
ci-12     3df852a   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 36 min 11 s with placement
                                                                                       through legalization only, beside the release
                                                                                       run's placement and clock tree
                                                                                       (runs/ci_time.rst)
ci-13     e708bd9   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 34 min 58 s beside the
                                                                                       release run's routing; global placement 1,003
                                                                                       s of the 1,183 s place-global step
bands-2   ca97b26*  placement with band     \-        \-        \-      \-        \-   stopped at the first legalization (DPL-0017),
                    regions tiling the                                                 regions 60 to 67% full; cause traced in the
                    core                                                               legalizer (runs/bands.rst)
bands-3   ca97b26*  placement with band     -0.4      -0.4      +9.9    0         \-   23,030 um2; HPWL 711,302 um (+2.8%), global
                    regions                                                            route 1,085,580 um (+1.2%), regions hold 99.6
                                                                                       to 100%; 56.5 min at 4 threads;
                                                                                       runs/bands/bands-3.patch
column-2  ca97b26*  placement, dispatch     -2.0      -10.6     +9.3    4,055     \-   23,011 um2; HPWL 766,877 um (+10.8%), global
                    and register file                                                  route 1,158,757 um; overflow beside the
                    column                                                             column; runs/bands/column-2.patch
synth-7   ca97b26   make signoff in a       \-        \-        \-      \-        \-   release 1.2; 128,567 cells; netlist as
                    clean clone, empty                                                 synth-6 but for the clone's path in source
                    build folder                                                       attributes; 7 min
place-14  ca97b26   floorplan to placement  +0.4      0.0       +9.9    \-        \-   every database byte for byte as release 1.0's
                                                                                       (place-13); 30 min
cts-10    ca97b26   clock tree              -0.9      \-        -0.5    \-        \-   reports as cts-9; the database differs from
                                                                                       it in the orientation of two cells; 50 min
route-7   ca97b26   routing and extraction  -15.8     \-        \-      0         0    global route as route-6; detailed route
                                                                                       differs (45,039 against 45,055 after the
                                                                                       first pass), 0 violations; 134 min
repair-6  ca97b26   repair stage            \-        \-        \-      \-        0    as repair-5: 2 nets split, 111 registers on
                                                                                       28 buffers, 16 scan delay cells; 55 min
eco-9     ca97b26   timing ECO and final    +2.7      0.0       +2.0    \-        \-   -21.8 ps before, 477 SLVT swaps, 1 taken back
                                                                                       for hold; 11 min
signoff-  ca97b26   whole sign-off          +2.74     \-        +1.96   \-        0    SIGNOFF PASS, 28 pass, 6 N/A, lock compared;
O                   (--record)                                                         release 1.2 (runs/release_1.2.rst); 44 min
own-8     ca97b26   own checks on eco-9     \-        \-        \-      \-        \-   51 items pass, as own-7 but lane 2 skew 16.7
                                                                                       ps at SS; 27 min
scan-8    ca97b26   scan shift on eco-9     \-        \-        \-      \-        \-   13 chains pass, 348 s
xcheck-6  ca97b26   four-state reset check  \-        \-        \-      \-        \-   no control output unknown in 2,000 ns after
                                                                                       reset
views-3   ca97b26   views on eco-9          \-        \-        \-      \-        \-   every view; view check 22 pass, 505 arcs
                                                                                       within 3 ps of flat timing; 34 min
ci-14     4d30beb   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 33 min 20 s alone on the
                                                                                       machine; global placement 953 s of the 1,151
                                                                                       s place-global step
place-15  0481595*  place-global without    \-        \-        \-      \-        \-   from release 1.2's scan database; global
                    timing-driven rounds                                               placement 123 s, legalized after 287 s
                                                                                       (ci-14: 953 and 1,151 s); placed-design,
                                                                                       floorplan and early checks give ci-14's
                                                                                       verdicts (runs/ci_time.rst)
ci-15     0481595   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 21 min 27 s beside another
                                                                                       run's detailed routing; place-global 6 min 12
                                                                                       s
bands-4   b44656d*  clock tree, routing;    -46.6     \-        \-      0         0    bands-3's placement, the flow's stages; tree
                    repair stage stopped                                               262.2 to 355.8 ps, skew 93.6 ps; global route
                                                                                       -18.8 ps, 1,148,568 um (route-7: -22.9,
                                                                                       1,115,670); routed 898,426 um (+3.8%), 0
                                                                                       violations; extracted -46.6 ps (route-7:
                                                                                       -15.8); repair split 31 nets (vic_data up to
                                                                                       379 ps), then stopped at DRT-1231
                                                                                       (runs/bands.rst)
bands-5   b44656d*  clock tree              -0.1      \-        +5.7    \-        \-   bands-4 with each large gate corrected from
                                                                                       its registers' arrival; skew 76.3 ps, south
                                                                                       half later
bands-6   b44656d*  clock tree              -0.6      \-        +7.7    \-        \-   bands-5 with a BUFx12 hoist beside the tree
                                                                                       buffer; skew 63.3 ps, clock pin slew 71.8 ps
                                                                                       at a gate twin
bands-7   b44656d*  clock tree and global   -29.0     -2669.8   +10.0   0         \-   bands-5 with a BUFx12 tap at the tree buffer
                    route                                                              and a BUFx4 at the gate (runs/bands/cts-
                                                                                       taps.patch); tree 270.7 to 332.7 ps, skew
                                                                                       62.0 ps, clock pin slew 53.0 ps; global route
                                                                                       1,151,376 um
ci-16     08c2e90   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 16 min 2 s alone on the
                                                                                       machine; place-global 4 min 43 s
                                                                                       (runs/ci_time.rst)
stages-1  ec71126*  lane stage cases        \-        \-        \-      \-        \-   early and late clock arrival at SS behind
                                                                                       each lane delay stage and a BUFx12 branch;
                                                                                       HB2xp67 adds 43.6 ps midway, 26 in the
                                                                                       table (runs/lane_clock.rst)
lanetest  9e4f103   flow tests of ec71126   \-        \-        \-      \-        \-   long case lane 1 passes at 91.2 ps (early),
-1                  with the released lane                                             so 1 of 8 items fails (runs/lane_clock.rst)
                    report
flowtest  65ca077   make flow-tests in a    \-        \-        \-      \-        \-   9 of 9 pass: long case lane 1 fails at
-1                  clean clone                                                        107.0 ps late (91.2 early), sta units 19 of
                                                                                       19; 38 s (runs/flow_units.rst)
mend-0    9e4f103   the four new tests on   \-        \-        \-      \-        \-   4 of 4 fail: 6 of 6 alignments, 21 and 19
                    the RTL of release 1.2                                             drops, 9 entries left, 9 and 6 entries late
                                                                                       (runs/interface_mends.rst)
pace-0    9e4f103*  scratch workload        \-        \-        \-      \-        \-   four flushes in 16,000 updates, seeds 1 to
                                                                                       4: 45 to 55 drops a run, 1,050 to 1,550
                                                                                       cycles a flush
pace-5    b7662ff*  scratch workload        \-        \-        \-      \-        \-   as pace-0 on the mend: 0 drops, 1,150 to
                                                                                       1,550 cycles; pace-1 to pace-4 in the record
cd-1      b7662ff   lock, design, bench,    \-        \-        \-      \-        \-   12 of 12 runs on the old tests; mutants pass,
                    coverage, mutants                                                  survivors 11, 19, 98, 100, 110
mend-1    6df96c2   twelve runs with the    \-        \-        \-      \-        \-   12 of 12 pass; workload flushes 1,250 to
                    four tests                                                         1,450 cycles, 0 dropped
cd-2      63c585d   lock, design, bench,    \-        \-        \-      \-        \-   20 of 20 bench items with the four tests;
                    coverage, mutants                                                  mutants pass, survivors as cd-1
trial-1   b7662ff   tree stage (stopped)    +0.2      \-        +9.3    \-        \-   placement 23,409 um2, 66%; tree repair held
                                                                                       at -16.0 ps on the old-mark flops; lane
                                                                                       stages HB1xp67 and BUFx2
cts-old   ca97b26   floorplan to clock      -0.9      \-        -0.5    \-        \-   core 273.5 to 338.7 ps, skew 65.2 ps, 23,376
                    tree on this machine                                               um2: release 1.2's cts-10 exactly
trial-2   63c585d   global route (detailed  -35.4     -190.0    +10.0   0         \-   tree: core 279.1 to 372.7 ps, skew 93.6 ps,
                    route under way)                                                   pin slew 86.9 ps, -21.6 ps; 24,507 um2,
                                                                                       69%; 1,187,372 um of global wire
cts-11    63c585d*  clock tree on           -6.9      \-        +7.8    \-        \-   runs/bands/cts-taps.patch: core 268.8 to
                    trial-2's placement                                                347.7 ps, skew 78.9 ps, pin slew 66.2 ps
mut-1     9a9f844*  mutants                 \-        \-        \-      \-        \-   29 of 30, 18 of 20; 100 and 19 caught by the
                                                                                       held-eviction and old-mark tests; survivors
                                                                                       11, 98, 110
model-3   489b25a   Murphi models, flush    \-        \-        \-      \-        \-   messages 3,677,365 states in 105 s, bank
                    coverage                                                           2,483,402 in 245 s, no error. Both fail with
                                                                                       the pass at the write (model/README.rst)
trial-3   3519dd6*  global route            +3.8      0.0       +10.0   0         \-   with runs/bands/cts-taps.patch (in the flow
                                                                                       from ca79c0e): placement +1.0 ps, 23,391 um2;
                                                                                       tree core 277.3 to 352.6 ps, skew 75.3 ps, pin
                                                                                       slew 70.8 ps, -2.2 ps; 1,212,734 um of global
                                                                                       wire
mutants   4f3a2d7   mutants                 \-        \-        \-      \-        \-   98 caught by the evict run (seed 312);
-3                                                                                     29 of 30 and 19 of 20, survivors 11 and 110
ci-17     3b72bc7   CI on a clean clone     \-        \-        \-      \-        \-   fails: floorplan check, 4 items (starting
                                                                                       utilization 56.7% against 54%, packer band
                                                                                       67.9%, one gated chain of 4,512 flops)
ci-18     acd4644   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 13 min 35 s beside two
                                                                                       OpenROAD runs; chains 6 and 7 of 2,256 flops
ci-19     9c93016   CI on a clean clone     \-        \-        \-      \-        \-   all steps pass, 12 min 42 s beside an
                                                                                       OpenROAD run; mutants survivors 11 and 110
trim-1    fd1506f   clock tree (probe)      \-        \-        \-      \-        \-   an edit, not committed, that trims every gate
                                                                                       to the free-running mean ahead of the lane
                                                                                       pads, on trial-4's placement: 37 delay
                                                                                       buffers, 28 taps retaken; core 275.7 to 336.7
                                                                                       ps, skew 61.0, against 278.7 to 336.1 ps,
                                                                                       57.4 without it (clock report, SS,
                                                                                       estimates); not kept
trial-4   6325cb2   clock tree              +2.2      0.0       +8.6    \-        \-   bands at 57%, chains 6 and 7; placed +1.8 /
                                                                                       +9.8, 23,367 um2, 65%; core 277.6 to 324.3
                                                                                       ps, skew 46.7, clock-pin slew 54.2 ps (SS,
                                                                                       est.); 24,663 um2, 69%; 19 min
trial-4   6325cb2   global route            +4.1      0.0       +10.0   0         \-   1,217,326 um; 27 min
========  ========  ======================  ========  ========  ======  ========  ===  =============================================

A commit marked * ran with the front-end unit RTL still uncommitted in the
working tree; those files were committed in d334143, possibly with later edits.
From so-cts2 on, a * marks a run made with flow or configuration edits that
were committed in the commit named. The band runs bands-2 to bands-7 and
column-2 ran with edits that are not in the flow. Those of bands-3 and
bands-4 are kept as ``runs/bands/bands-3.patch``, column-2's as
``column-2.patch``, and bands-7's as ``regions.patch`` and
``cts-taps.patch``; bands-5 and bands-6 differ from bands-7 as
``runs/bands.rst`` describes.

Records
-------

Short report excerpts of the runs are in ``runs/excerpts/``.
``runs/signoff.csv`` is written by ``signoff run signoff/rua.toml --record``
(signoff-O, release 1.2), and later runs compare their main figures with it.

- `Release 1.2 <release_1.2.rst>`_
- `Release 1.1 <release_1.1.rst>`_
- `Release 1.0 <release_1.0.rst>`_
- `CI time <ci_time.rst>`_
- `Queue depth and size <queue_depth.rst>`_
- `Drops during a flush <flush_drops.rst>`_
- `Mutants <mutants.rst>`_
- `Unconnected supplies after placement <place_supplies.rst>`_
- `Floorplan check on a bad input <floorplan_check.rst>`_
- `Registered directory write <directory_write.rst>`_
- `RTL freeze <rtl_freeze.rst>`_
- `Project sign-off checks <own_checks.rst>`_
- `First layout <first_layout.rst>`_
- `Closure pass <closure.rst>`_
- `Flush time bound <flush_bound.rst>`_
- `Lane clock to capture flop <lane_clock.rst>`_
- `Time units in the flow scripts <flow_units.rst>`_
- `Interface mends after release 1.2 <interface_mends.rst>`_
