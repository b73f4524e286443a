Unit regions at placement
=========================

The floorplan now takes the frozen outline, 155.304 x 232.740 um, as fixed
figures. Run from the synth-4 netlist, it gives the same floorplan as the
derived outline did: a dump of the die, the core, the 1,997 rows, the band
records, every fixed cell, macro and tap, and every pin (6,086 lines) is
identical to that of the place-10 floorplan.

Two layouts with exclusive regions were placed from the same netlist. In
bands-1 the current bands each got a region (lanes, front, one per bank row,
packer, south strip). In column-1 the aligner, dispatch and register file
stood in a 15.6 um column down the middle of the bank band, with each bank
row split around it. Regions stopped 0.54 um short of their neighbours, and
macros with their keep-outs were cut out of them.

========  ===================  =============  ========  ========  ======  ==========
Run       Layout               Stage reached  WNS       TNS       Hold    HPWL (um)
========  ===================  =============  ========  ========  ======  ==========
place-10  bands, no regions    placement      +0.4      0.0       +9.9    541,112
bands-1   bands, regions       legalization   \-        \-        \-      593,065
column-1  column, regions      legalization   \-        \-        \-      693,281
========  ===================  =============  ========  ========  ======  ==========

HPWL is that of global placement at an overflow of 0.19 (place-10: its final
global placement value, 0.10). Neither region run got past the first
detailed placement, so there is no timing, global-route wire length or
overflow for them. A quick global route of place-10 with the routing stage's
layer adjustment of 0.25 gave 1,073,167 um and no overflow (M2 51%, M3 53%).
The region runs stopped at::

    [ERROR DPL-0017] cannot place instance g_bank\[0\].u_bank/u_dir/_13066_.
    [ERROR DPL-0017] cannot place instance g_bank\[3\].u_bank/u_dir/place11026.

Three faults were met on the way. The global placer counts every macro
keep-out of the block against each region (GPL-0301, a bank row at 244%),
which lifting the keep-outs during global placement cured. Port buffers at
the die edge lie outside every region and could not be legalized (DPL-0036)
until they joined the nearest region. With the macros' tie cells left out of
every group, global placement diverged (HPWL 1.5 million um and rising).

On wire length the column lost 17% to the bands, and the bands with regions
lost 10% to the free placement. No layout is chosen: the flow keeps the free
placement, and the floorplan check still holds band utilization only.

The floorplan check's outline item was run once on a bad input: a copy of
place-10's placed database with the die made one row (0.27 um) taller. It
failed as it should::

    FAIL  die is the frozen outline of 155.304 x 232.740 um (36187 um2)
    floorplan check: 1 failed
