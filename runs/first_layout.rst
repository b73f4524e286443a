First layout
============

The first full pass took the frozen RTL through the clock trees, routing and
GDS (route-2, commit dc27661, and route-3, commit 49cb09c) and ran the whole
sign-off on both (signoff-C, signoff-D, and signoff-final on route-3). This record gives the causes found on the way and what they
changed.

Hold after the tree
-------------------

On cts-2 the worst hold misses were shift steps from a free-running flop into
a flop behind a large clock gate, whose own tree adds three levels::

    u_packer/slot_order[56]$_SDFFE_PP0P_/CLK   179.5 ps (FF)
    u_packer/g_victim[1].g_entry[5].word[89]$_DFF_P_/CLK   276.1 ps (FF)
    slack -68.2 ps

Hold repair placed one BUFx2 (14 ps) for each of 13,082 endpoints in a pass
of about 15 minutes and left -80.9 ps. Three changes followed. Placement puts
the flops behind gates of more than 20 registers on chains 6 and 7 of their
own. The clock tree stage moves each large gate's clock pin up the core tree,
through a buffer beside the gate, by the lateness of its registers. Scan
steps short of the hold margin get HB1 delay cells in three sweeps, and
repair then handles the few hundred functional endpoints left.

============================  ==============  ==============
Figure (SS setup, FF hold)    cts-2           cts-4
============================  ==============  ==============
Setup after repair            -1.1 ps         -0.8 ps
Hold after repair             -80.9 ps        +0.7 ps
Core insertion, SS            272.9-386.2 ps  273.4-338.5 ps
Core skew, SS                 113.4 ps        65.1 ps
Hold cells                    13,605 BUFx2    10,882 HB1, 266 buffers
Stage time                    1254 s          711 s
============================  ==============  ==============

The macro read gates went from ICGx2 to ICGx5 in the same change. An ICGx2
drove a macro clock pin with a 158 ps slew and 91 ps of delay, which took the
dispatch head registers to -91 ps before repair.

Routing
-------

Global routing had no overflow (M2 53%, M3 54%), and detailed routing ended
with no violation after 67 minutes on eight threads (route-2; route-3 took
67 minutes as well). Setup read -15.2 ps on
global-route parasitics and -23.9 ps on the extracted ones::

    worst slack max -23.9
    tns max -1398.7
    worst slack min -0.2

Lane capture branch
-------------------

The lane trees put the capture flops of lanes 0 and 1 over 100 ps from the
clock pin. A run with each lane's 32 capture flops on a BUFx12 from the root
net (cts-5, route-3) took them to 37 to 45 ps, and every own check passed,
but sign-off's port skew check failed on all four lanes (52 to 66 ps from the
lane mean against 50 ps), setup read -39.9 ps and one M4 spacing marker was
left. The change was taken out (3507f94) and then restored (89eddbf): the
own checks on route-2 showed that without the branch hold repair had delayed
15 of lane 0's 16 falling-edge data paths by about 85 ps, which took lane 0's
spread of data minus clock to 92.5 ps against its 40 ps budget. The delivered
layout is route-3, which keeps every lane inside its budget and leaves the
port skew items listed.

=================================  =================  =================
Figure                             route-2            route-3
=================================  =================  =================
Setup SS, func                     -23.9 ps           -39.9 ps
Hold FF, func                      -0.2 ps            +1.5 ps (flow)
Sign-off port skew, lanes          pass               4 items fail
Lane clock to capture flop, SS     110.2 ps, lane 0   36 to 43 ps
Lane 0 skew, SS                    92.5 ps            4.4 ps
Router markers at sign-off         0                  2
=================================  =================  =================

Not done
--------

A timing ECO on the routed database was written and tried on route-2 as far
as detailed routing. ``repair_design`` stopped with EST-0104 inside
incremental global routing, and reading the shift constraints and then the
functional ones again in one session left setup at -1.4 ns, so the stage was
not kept and no ECO result exists. ``make signoff`` was not run as one
command from a clean checkout; its stages ran one by one with the committed
scripts.
