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

Regions that legalize
---------------------

Three more layouts were placed from release 1.0's synthesis, at four
threads, with the floorplan, power grid and scan stages rerun (the scan
database is byte-identical to release 1.0's). bands-2 gave each band a region
and each bank row its own, tiling the core with no gap, and stopped as the
earlier tries did. bands-3 and column-2 add the fix below. column-2 holds
dispatch and the register file in an 11.88 um column down the middle of the
bank band (x 59.40 to 71.28), sized from their synthesized area at 54%, with
each bank row in two boxes around it. The code of each run is kept as
``runs/bands/bands-3.patch`` and ``runs/bands/column-2.patch`` against the
flow of e7cfa8a; it is not in the flow.

Cause of DPL-0017
~~~~~~~~~~~~~~~~~

The regions were not full: after port buffering and design repair they
held 60 to 67% of their area. A trace of the legalizer (``set_debug_level
DPL place 1`` on a database saved before the first ``detailed_placement``)
showed the first real failures. The DPL-0017 lines come from the
legalizer's fallback for regions, which runs only after a member has failed
its normal search and searches 27 um around a corner of the region, so the
cell that they name is not the cause.

1. A member that straddles the edge of its own region is pushed to the far
   side of the edge before the search, and the search, held to the region,
   then finds no site. 960 members were not wholly inside their region:
   netlist cells that global placement left across an edge, repair buffers
   (the first, a BUFx24 at x 9.6 um across the lanes and front edge at
   10.368 um) and port buffers.
2. A repair buffer on a bank macro is sent to the macro's nearest edge,
   which for a key macro lies outside the bank row's region.

The legalizer treats every region as a fence, whatever its type, so an
INCLUSIVE region behaves as an EXCLUSIVE one, and a cell of no group may not
use a site of any region. The fix therefore puts every placeable cell in a
region: netlist cells by their unit, top-level and tie cells with a cell
they connect to, and, before each ``detailed_placement``, every cell that
repair added in the region it stands in. Every member is then moved wholly
inside its region and off the macro keep-outs (5,081 cells before the first
legalization of bands-3, 121 before the second, none before the third).
The macro keep-outs are lifted during global placement (GPL-0301 counts each
against every region) and the macros join their regions instead.
Timing-driven global placement keeps its design repair virtual
(``-keep_resize_below_overflow 0``), because the placer puts kept buffers in
no region; repair after placement inserts them. The regions are dropped
after the last legalization, so the later stages are free.

Comparison
~~~~~~~~~~

Timing is the place stage's report at the slow corner (setup) and fast
corner (hold). HPWL is the legalizer's figure after the last legalization.
The global routes use the routing stage's layers and 0.25 adjustment,
without pin access and with one extra congestion iteration, the same for all
three; the free layout's total (1,073,176 um) is within 9 um of a route with
pin access. Containment is each region's share of its units' cell area.

==========  ==================  ================  ==========  =============  ========  ============  ============
Run         Layout              WNS / TNS / hold  HPWL (um)   Global route   Overflow  Cell area     Containment,
                                (ps)                          wire (um)                (um2)         worst region
==========  ==================  ================  ==========  =============  ========  ============  ============
place-13    free (release 1.0)  +0.4 / 0.0 /      692,122     1,073,176      0         22,252        12.0% (front)
                                +9.9
bands-3     bands, regions      -0.4 / -0.4 /     711,302     1,085,580      0         23,030        99.6% (south)
                                +9.9
column-2    column, regions     -2.0 / -10.6 /    766,877     1,158,757      4,055     23,011        99.0% (bank
                                +9.3                                                                 rows 2, 3)
bands-2     bands, regions      DPL-0017 at the   \-          \-             \-        \-            \-
                                first
                                legalization
==========  ==================  ================  ==========  =============  ========  ============  ============

The bands cost 0.8 ps of worst slack (one endpoint inside bank row 1, a
directory window register), 2.8% of HPWL, 1.2% of global-route wire and
3.5% of cell area against the free placement, and hold every unit in its
band. Before setup repair the region runs started at -648 ps (bands, the
aligner's parity check on the lane FIFO read data) and -704 ps (column)
against -119 ps for the free placement. The column splits each bank row's
logic in two: global placement, which sees a region as its bounding box,
put 14,240 bank cells into the column that the legalizer then moved out,
and all 4,055 overflowed edges lie in strips either side of the column over
its whole height. Dispatch shares 123 nets with each bank row and 107 with
the aligner, but the bank rows' own loops set the clock, and cutting them
costs more than the shorter dispatch buses gain. The worst congestion of the
free and bands layouts is in the packer logic east of the packer macros
(x 125 to 130 um, y 105 to 125 um), from a wire-density estimate, since the
global router gives no congestion map without the GUI.

The bands are the better layout. They are not yet the flow's: the clock
tree, routing and sign-off have not been run on bands-3, the front band is
the fullest region (67% after repair), and the difference in timing-driven
placement (virtual repair) is untested after the clock tree.
``band_contents`` stays open until a release is built with the regions.

Region check
~~~~~~~~~~~~

The patches add an item to the floorplan check that fails a region holding
less than 98% of its units' cell area (repair buffers named inside a unit
came to at most 1.0% outside their region; the limit leaves twice that). On
release 1.0's free placement it fails as it should::

    regions
      FAIL  lanes  region holds 41.2% of its units' cell area, limit 98%
      FAIL  front  region holds 12.0% of its units' cell area, limit 98%
      FAIL  packer region holds 85.5% of its units' cell area, limit 98%
      FAIL  south  region holds 18.9% of its units' cell area, limit 98%
      FAIL  bank0  region holds 67.9% of its units' cell area, limit 98%
      FAIL  bank1  region holds 36.8% of its units' cell area, limit 98%
      FAIL  bank2  region holds 53.1% of its units' cell area, limit 98%
      FAIL  bank3  region holds 58.6% of its units' cell area, limit 98%
    floorplan check: 8 failed

On bands-3 every region passes (99.6 to 100.0%). On column-2 every region
passes, and the existing band item fails the south strip, which without the
register file starts at 48.3% against the block's 54%.

Run times at four threads: bands-3 56.5 min, column-2 64.5 min for the place
stage, beside the release run.

Clock tree on the regions
-------------------------

Run bands-4 took bands-3's placement (four threads) through the flow's clock
tree stage, routing and the later stages as they stand. The regions change
the core tree: the packer's 7,252 registers, which the free placement spread
over the east half, now fill the packer band, and the tree there lost its
third level. The clock tree stage clocks each large gate earlier by moving
its clock pin up the tree to a buffer, through a hoist buffer beside the gate
that it allows 20 ps. The hoist buffer and its long input wire took 56 to
60 ps at SS, and the nearest tree buffer above the gate lay 55 ps earlier, so
the packer's gated registers stayed 24 ps late on average. The latest,
``u_packer/w_record[78]`` behind ``u_record_gate``, arrived at 355.8 ps::

    clock        sinks  min_ps  max_ps mean_ps skew_ps
    core_clk     23705   262.2   355.8   302.1    93.6     (bands-4)
    core_clk     23705   273.5   338.7   294.7    65.2     (cts-10, release 1.2)

Three changes of ``flow/cts.tcl`` were run from the same placement and judged
at the end of the clock tree stage, where release 1.2 read 65.2 ps of skew
and a worst clock pin slew of 53.1 ps at SS, on placement parasitics:

========  ==============================================  ============  =========  ===========  ===============
Run       Large gates                                     Core clock    Skew (ps)  Clock pin    Setup / hold
                                                          (ps)                     slew (ps)    (ps)
========  ==============================================  ============  =========  ===========  ===============
cts-10    release 1.2, free placement                     273.5-338.7   65.2       53.1         -0.9 / -0.5
bands-4   the flow's hoist                                262.2-355.8   93.6       62.7         -1.2 / +8.4
bands-5   hoist, then each gate's registers measured      270.0-346.3   76.3       62.7         -0.1 / +5.7
          and its clock taken from the latest tree
          buffer early enough, with delay buffers
bands-6   as bands-5, with a BUFx12 hoist beside the      267.1-330.4   63.3       71.8         -0.6 / +7.7
          tree buffer
bands-7   as bands-5, with a BUFx12 beside the tree       270.7-332.7   62.0       53.0         +0.7 / +3.9
          buffer driving the wire to a BUFx4 beside
          the gate
========  ==============================================  ============  =========  ===========  ===============

In bands-5 the long hoist wires hung on the level-1 tree nets, which made
every other branch of those buffers late: the south half of the bank band
rose to 344 ps. In bands-6 the gate's clock pin took that wire instead, and
its twin read 71.8 ps of slew. bands-7 keeps the tree nets and the gate pins
on short wires and brings the skew below release 1.2's. Its correction step
reports the gated registers from 13.6 ps early to 39.0 ps late, before the
later steps of the stage. The code of bands-7 is kept as
``runs/bands/cts-taps.patch``, and the regions, with CI's placement without
the timing-driven rounds, as ``runs/bands/regions.patch``, both against
704f38a. The tap change is in the flow from ca79c0e, where the mended RTL
needed it on the free placement (runs/interface_mends.rst); the regions are
not.

The regions raised the scan hold delay cells at the clock tree stage from 437
to 636 (bands-7) and 876 (bands-4), and the design area after the tree from
23,376 to 24,107 um\ :sup:`2` (bands-7).

Routing on the regions
~~~~~~~~~~~~~~~~~~~~~~

bands-4 went on through routing. Global routing read -18.8 ps (TNS
-1,816 ps) against release 1.2's -22.9 ps (route-7), with no overflow and
2.9% more wire, and detailed routing ended with no violations on 898,426 um
of wire (3.8% more). Once extracted, setup read -46.6 ps against route-7's
-15.8 ps, and 311 endpoints lay under the repair stage's 5 ps mark against
213 (correction: that mark was read as 5e-12 ps, so both counts are of
endpoints at or under 0 ps, as ``runs/flow_units.rst`` explains). The repair
stage split 31 signal nets against 2 in release 1.2. Twelve
of them are victim data nets from the bank rows to the packer (``vic_data``),
which now run the width of the bank band, some with one load and 379 ps of
slew. Its incremental detailed routing then stopped::

    [ERROR DRT-1231] Pin g_bank\[0\].u_bank/u_dir/g_store\[0\].g_row\[20\].slot_fp\[2\]$_DFF_P_/SE does not have access point
    Error: repair.tcl, 558 DRT-1231

The pin is the scan enable of a directory register in bank 0. Whether the
stage had moved that register or a neighbour was not traced. No ECO, final
layout or sign-off followed. bands-7's tree was taken through global
routing only: -29.0 ps (TNS -2,670 ps), no overflow, 1,151,376 um, so its
earlier gates cost the gated enables some of what the regions gave.

The report lines of bands-4 and bands-7 are in
``runs/excerpts/bands-4_bands-7.txt``, and the cells of bands-4's routed
database, coloured by band as in ``make picture``, in
``runs/excerpts/bands-4_placed.png``: every unit stays in its band.

The regions therefore stay out of the flow. Before they can go in, the
victim data nets need their buffers placed by location before routing, the
repair stage needs the DRT-1231 recovery that an ECO route needs (the wires
of the nets around the pin destroyed and routed again), and the setup loss
between global routing and extraction must be found.
