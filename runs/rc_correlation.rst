RC correlation at routing
=========================

The routing stage repairs setup on global-route parasitics, and the timing ECO
then swaps cells to SLVT because extraction reads worse at SS. On route-4 the
two readings of one netlist were::

    global route (5_1_grt.odb, stored guides)   worst slack -20.31 ps, TNS -263.6 ps
    extracted (5_route.odb with 5_route.spef)   worst slack -31.01 ps, TNS -343.2 ps

This record, run rc-1, finds where the difference comes from and gives
settings that make the estimate follow the extraction.

What was run
------------

Every session read the slow libraries alone, the functional constraints and
the platform's ``setRC.tcl``, with ``set_wire_rc -clock -layer M5`` and
propagated clocks as in the routing stage. Four readings were compared.

- ``5_route.odb`` with ``5_route.spef``, the extraction that the repair
  stage reads. It gives the figures above exactly.
- ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``. The database
  holds the route guides of all 143,484 nets, so no global route was run
  again, and the reading equals the stage's own report
  (``5_global_route_slack.txt``).
- ``5_1_grt.odb`` with ``estimate_parasitics -placement``, as a second
  reference.
- Per net, the estimate (written with ``-spef_file``) against the
  extraction, and the routed length of each layer (``final.def``) against
  the extracted R and C of the same nets (``final.spef``), fitted by least
  squares.

For the 30 worst extracted endpoints, the same path was timed on the
estimate (``-through`` every pin of the extracted path), and the difference
was split into clock arrivals, net delays, cell delays and setup time.
Variants of the estimate were then scored against the 400 worst extracted
endpoints of core_clk, all within 50 ps of zero.

Slack by endpoint
-----------------

Slack is at SS in ps. The last four columns add up to the extracted slack
less the estimated one, so a negative figure is a loss on extraction. Clocks
take in both arrivals and the reconvergence credit. Cells take in setup
time. The last column gives the driver of the net whose delay grew most on
the path. Endpoints are D pins unless named, and ``b[N]`` stands for
``g_bank[N].u_bank``.

==  =====================================  =========  ============  =========  ======  =========  =====  ===========================
#   Endpoint                               Extracted  Global route  Placement  Clocks  Data nets  Cells  Largest net change
==  =====================================  =========  ============  =========  ======  =========  =====  ===========================
1   b[1].pending                           -31.0      -20.3         33.3       +0.4    -19.6      +8.5   _4622_ (31 loads) +15.9
2   b[2].window[53]                        -17.6      19.2          68.6       +1.5    -29.7      -8.7   place12901 (43 loads) +15.7
3   b[2].window[29]                        -16.6      21.9          70.8       -0.4    -31.6      -6.5   place12901 (43 loads) +15.7
4   b[2].hold[20]                          -15.9      4.4           69.4       +2.8    -31.9      +8.8   place10944 (90 loads) +32.3
5   b[2].hold[21]                          -15.8      4.2           68.5       +3.7    -32.0      +8.3   place10944 (90 loads) +32.3
6   b[2].hold[19]                          -15.5      5.3           70.3       +2.8    -32.3      +8.8   place10944 (90 loads) +32.7
7   b[2].window[19]                        -15.3      19.3          58.2       +2.9    -29.5      -8.0   place12901 (43 loads) +15.7
8   b[2].hold[34]                          -15.0      4.3           68.4       +3.7    -31.6      +8.6   place10944 (90 loads) +32.0
9   b[2].window[63]                        -12.3      19.4          57.2       +3.1    -31.0      -3.8   place12901 (43 loads) +15.7
10  b[2].hold[29]                          -11.3      5.7           60.9       +3.4    -29.3      +8.9   place10944 (90 loads) +29.7
11  b[2].window[20]                        -10.5      19.5          55.6       +2.0    -29.1      -2.9   place12901 (43 loads) +15.7
12  b[2].window[33]                        -10.4      33.3          82.1       -0.1    -38.9      -4.8   place13671 (78 loads) +30.6
13  b[2].window[2]                         -9.2       26.2          53.1       +1.6    -29.7      -7.4   place12901 (43 loads) +15.7
14  b[2].hold[33]                          -8.9       12.0          68.0       +2.8    -34.9      +11.3  place10944 (90 loads) +35.3
15  b[2].window[46]                        -8.7       25.6          54.2       +2.8    -31.0      -6.1   place12901 (43 loads) +15.7
16  b[2].hold[25]                          -8.4       10.9          66.3       +4.0    -34.9      +11.6  place10944 (90 loads) +35.3
17  b[2].window[3]                         -8.3       24.6          49.0       +1.8    -29.2      -5.6   place12901 (43 loads) +15.7
18  b[2].window[54]                        -8.1       21.7          58.0       +2.8    -29.2      -3.3   place12901 (43 loads) +15.7
19  b[2].hold[32]                          -7.9       8.5           63.1       +7.8    -34.5      +10.3  place10944 (90 loads) +34.8
20  b[2].hold[24]                          -7.6       10.4          66.6       +3.8    -33.0      +11.2  place10944 (90 loads) +33.4
21  b[2].hold[26]                          -7.0       8.4           63.3       +8.2    -34.4      +10.8  place10944 (90 loads) +34.7
22  b[2].window[30]                        -7.0       21.4          53.6       +2.3    -27.5      -3.1   place12901 (43 loads) +15.7
23  b[2].hold[23]                          -7.0       9.2           66.7       +3.6    -31.4      +11.6  place10944 (90 loads) +31.7
24  b[2].hold[22]                          -6.7       10.5          66.7       +3.9    -31.9      +10.8  place10944 (90 loads) +32.2
25  b[2].hold[30]                          -6.6       8.8           63.5       +7.8    -34.3      +11.1  place10944 (90 loads) +34.6
26  b[2].window[12]                        -6.5       27.3          53.3       +2.7    -31.0      -5.6   place12901 (43 loads) +15.7
27  b[1].u_value_sram/u_macro raddr_in[5]  -6.5       -14.2         0.1        -1.4    -1.3       +10.4  _7560_ +0.7
28  b[2].hold[35]                          -6.0       9.0           63.6       +7.8    -34.0      +11.3  place10944 (90 loads) +34.4
29  b[2].hold[27]                          -6.0       9.0           63.4       +7.8    -34.0      +11.3  place10944 (90 loads) +34.4
30  b[2].window[57]                        -5.1       23.2          48.6       +1.8    -23.3      -6.8   place12901 (43 loads) +10.6
==  =====================================  =========  ============  =========  ======  =========  =====  ===========================

Over the 30 endpoints the extraction reads 23.6 ps worse on average (43.8 ps
worse at most, 7.7 ps better at the register file pin). Data nets account
for -30.2 ps of it, while cells and setup give back 3.4 ps and clocks give
back 3.3 ps. At the worst endpoint the 10.7 ps splits into -19.6 ps of data
nets, +8.5 ps of cells and +0.4 ps of clocks. The placement estimate reads 7
to 93 ps better than extraction and is no guide at this stage.

Cause
-----

The difference comes from a few wide nets, not from the layer values. On
every path but one, a single net from a driver with 31 to 90 loads grew by 10
to 35 ps, while the load capacitance of that net stayed within 5% of the
estimate. The detailed router strings the loads into chains on M2 and M3, so
the far loads see much more resistance than the global router's Steiner tree
gives them. From the driver to the load on the critical path:

===========================  =====  =================  ==================
Driver to load               Loads  Estimate           Extracted
===========================  =====  =================  ==================
place10944 to _8660_/A2      90     1529 ohm, 16.9 fF  2637 ohm, 16.4 fF
place13671 to _17149_/A      78     1936 ohm, 21.1 fF  2922 ohm, 24.0 fF
place12901 to place12899/A   43     2449 ohm, 21.6 fF  3146 ohm, 23.5 fF
_4622_ to place14965/A       31     2183 ohm, 18.9 fF  2737 ohm, 22.0 fF
===========================  =====  =================  ==================

Over all nets, the largest driver-to-load resistance grows with the load
count on extraction: by 11% at 10 to 19 loads, 17% at 20 to 29, 19% at 30
to 49 and 22% at 50 or more. The critical nets above lie in the tail of that
spread (25 to 72%).

The layer values correlate. On the routed wires of 140,491 signal nets, the
extracted capacitance is 1.03 times what ``setRC.tcl`` gives for the same
lengths, and the resistance 0.92 times. The fit by layer:

=====  ===========  =============  =============  =====  ===========  ===========  =====
Layer  Length (%)   C setRC        C extracted    Ratio  R setRC      R extracted  Ratio
=====  ===========  =============  =============  =====  ===========  ===========  =====
M2     19.7         0.1845 fF/um   0.1859 fF/um   1.01   46.2 ohm/um  29.8 ohm/um  0.64
M3     41.3         0.1540         0.1686         1.10   36.3         31.3         0.86
M4     22.8         0.1894         0.1853         0.98   20.3         18.0         0.89
M5     12.4         0.1716         0.1682         0.98   19.3         19.0         0.98
M6     3.1          0.1761         0.1695         0.96   11.9         11.9         1.00
M7     0.8          0.1470         0.1422         0.97   12.5         12.5         1.00
=====  ===========  =============  =============  =====  ===========  ===========  =====

Vias fit at 17.6 to 17.8 ohm for V1 to V3 (17.2 in ``setRC.tcl``), 12.2 for
V4 and V5 (11.8) and 8.6 for V6 (8.2). The global route is longer than the
detailed one (1,139,656 um against 892,603 um), so the estimate overstates
the totals. Signal nets carry 163.1 pF in the estimate against 143.1 pF
extracted, and 1.22 times the extracted resistance. Most of the excess is on
short nets, which extract at 0.55 of their estimate below 0.5 fF.

The clock wires do not explain the miss either. At global routing the clock
nets take the layer values, and without ``set_wire_rc -clock -layer M5`` the
estimate's report of the 60 worst paths came out the same to the digit. Extracted clock nets carry 0.92 times the estimated
capacitance and 0.88 times the resistance, so both clock arrivals come
earlier on extraction (launch by 22 to 27 ps, capture by 18 to 24 ps, 11 ps
of it on the ``core_clk`` input net). Launch moves more than capture, and
the clocks gain 3.3 ps on average after the reconvergence credit.

Settings
--------

Each variant below was applied to the global-route estimate of
``5_1_grt.odb`` and compared with the extracted slack of the same endpoints.
"Optimistic" counts the 400 worst core_clk endpoints that the estimate puts
over 5 ps above extraction. Mean and deviation are of extracted less
estimated slack.

=======================================  =======  ========  ===============  ==============  ==========
Estimate                                 WNS      TNS       Worst 30, mean   Worst 30, dev.  Optimistic
=======================================  =======  ========  ===============  ==============  ==========
``setRC.tcl`` as it is                   -20.3    -264      -22.9            10.2            199
Layer values fitted to the extraction    -17.1    -114      -35.4            12.3            241
M2 and M3 resistance x1.2                -30.2    -1456     -7.7             6.0             70
M2 and M3 resistance x1.5                -58.9    -9008     +16.6            5.1             0
Net derate x1.2, nets of 20+ loads       -35.2    -809      -4.7             7.0             56
Net derate x1.25, nets of 20+ loads      -38.9    -1302     -0.1             6.4             40
Net derate x1.25, nets of 30+ loads      -38.0    -1220     -2.0             8.0             81
Net derate x1.3, nets of 20+ loads       -42.6    -2034     +4.6             5.9             19
=======================================  =======  ========  ===============  ==============  ==========

Layer values fitted to the extraction make the correlation worse, because
they lower the resistance that the wide nets already lack. Raising the M2
and M3 resistance matches the worst slack but charges every net, and leaves
the worst 30 endpoints 7.7 ps optimistic. A late net derate of 1.25 on the
signal nets of 20 or more loads removes the mean offset of the worst 30 and
leaves 40 endpoints optimistic, against 70 with the layer change.
For the routing stage, after the first ``estimate_parasitics -global_routing``
and ahead of ``repair_design``::

    set wide_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 20} {
            lappend wide_nets [sta::find_net [string map {\\ {}} [$net getName]]]
        }
    }
    set_timing_derate -late -net_delay [expr {1.05 * 1.25}] $wide_nets

The platform's ``set_layer_rc`` lines stay as they are.

Open points
-----------

- The routing stage was not run again with the derate, so the gain after
  repair is not measured. Repair then starts from -38.9 ps and -1302 ps of
  TNS instead of -20.3 and -264, and will add buffers and run longer.
- The derate factor was chosen on the same endpoints it is judged on.
  The largest misses left are ``window`` paths behind place12901 and
  place13671 (up to 18.3 ps optimistic), whose net delay grew by more than
  the factor.
- A net derate scales the wire delay only. The slew at the far loads
  (318 ps extracted against 225 ps estimated at hold[20]) is not raised, so
  repair does not see the slew limit that the repair stage later fixes.
- Nets that repair creates after the list is made are not derated.
- The data are one netlist (route-4). Routing stage changes that split
  nets of over 50 loads before global routing were not in that run. They
  would have taken place10944 and place13671 (16 of the 30 endpoints), but
  not place12901 or _4622_.
- The layer fit used ``final.def`` and ``final.spef`` (after repair-2 and
  eco-5), which differ from ``5_route`` in 103 rerouted nets. Net resistance
  was taken as the sum of the resistors of each net.
- Hold and the fast corner were not examined.
