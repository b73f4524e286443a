Scan order by clock leaf
========================

The scan chains are stitched by location at placement, before any clock tree
exists. Once the tree is built, ``pad_scan_hops`` put HB1xp67 delay cells
ahead of every SI pin short of the 10 ps hold margin at FF: 10,287 hops and
12,362 cells in the last clean run, about 8% of all cells.

Cause
-----

The scratch database was the clean run's placement taken through a copy of
``flow/cts.tcl`` up to the first ``time_scan_heads`` (tree, lane and gate
clock edits, constraints read again, setup repair). Of its 26,114 hops, 3,236
joined two flops on one clock leaf net and 22,878 crossed leaves. No hop on
one leaf was short (worst 12.8 ps), and 6,722 of the hops across leaves were.

A hop has no logic, so its slack is small on any leaf. In a typical one at FF
the SDFHx1 clock-to-QN is 29.9 ps and the SI hold time 4.6 ps, and the hold
uncertainty takes 8 ps, which leaves about 17 ps against the 10 ps margin. On
one leaf the 5% early and late derates on the 96 ps and 113 ps clock paths
(17 ps) are all given back as reconvergence pessimism. Across leaves only the
shared part of the tree is given back: for the hop below the paths part after
the second buffer level, and 12 ps of derate stay::

    g_bank[2].u_bank/u_dir/g_store[3].g_row[1].slot_fp[4]  ->  g_row[0].slot_fp[4]/SI
       29.9   clock-to-QN (launch clock 94.5 ps)
        8.0   clock uncertainty
       -5.2   clock reconvergence pessimism (17.0 on one leaf)
        4.6   library hold time
        3.7   slack, 0.27 um apart, 1.1 ps of skew between the leaves

The mean skew between leaves is small (0.0 ps, standard deviation 2.7 ps at
FF), so the misses come from the derate on unshared clock wire far more than
from skew. The hops across leaves with 0 to 5 ps of skew averaged 13.7 ps of
slack, those on one leaf 20.5 ps.

Fix
---

``order_scan_chains`` (``flow/scan_order.tcl``) runs in the clock tree stage
after setup repair, right before ``time_scan_heads`` and ``pad_scan_hops``.
It traces each chain, keeps its flops, ports, clock and edge order (falling
edge first on the lane chains), and walks the chain's own part of the clock
tree depth first, taking the branch nearest the last flop at each buffer or
gate and a leaf's flops nearest first. A synchronizer's first stage is kept
off the end of each chain, and ``scan_chain_N_length`` is written again.

Where a hop of more than 10 um starts at a flop with less than 100 ps of
setup slack, a BUFx2 beside that flop drives the scan wire, so that the wire
doesn't load the flop's logic. An earlier order without these buffers put a
62 um hop on ``u_packer/victim_node[27]`` (13 fF and 169 ps of slew on QN),
and the worst setup slack after padding was -47.3 ps against -2.2 ps with
the placement order.

A hop still short by more than ``latch_deficit`` (40 ps by default) gets a
lockup latch on the launching flop's leaf: DLLx1 after a rising-edge flop and
DHLx1 after a falling-edge one. No hop came near that after ordering, so the
default inserts none. With ``latch_deficit`` set to 5, 120 latches went in,
their D pins kept 13.9 ps or more of hold slack, and the chains still shifted.

Results
-------

The first two columns are the clean run's clock tree stage (cts-7) and the
same stage with ``order_scan_chains`` (run order-1, which also split 209 wide clock
leaves, as the stage now does). The other two are fresh sessions on
the scratch tree database, with the flow's padding run after the order, and
the last one forces latches with ``latch_deficit`` at 5. All at FF with
placement parasitics.

=================================  ==========  ==========  ==========  ==========
Figure                             Clean run   Tree stage  Session,    Session,
                                               ordered     stitched    120 latches
=================================  ==========  ==========  ==========  ==========
Hops on one clock leaf             \-          23,072      3,236       23,291
Hops short before padding          10,287      471         6,722       212
Worst hop slack before padding     \-          \-          -11.3 ps    4.9 ps
Scan wire before (um)              \-          116,846     116,733     116,733
Scan wire after ordering (um)      \-          89,369      \-          90,550
Scan buffers                       0           57          0           40
Pad cells after three sweeps       12,362      523         12,727      235
Cell area after padding            \-          \-          23,789 um2  23,089 um2
Worst setup after padding          \-          \-          -2.2 ps     -6.6 ps
Hold buffers in the stage          411         667         \-          \-
Stage result: setup, hold (ps)     +0.7, +0.7  -5.6, -0.5  \-          \-
Stage result: cell area            23,894 um2  23,365 um2  \-          \-
=================================  ==========  ==========  ==========  ==========

Scan wire is the sum of Manhattan hop lengths from each scan input port to
its scan output port. Ordering left 20 hops over 50 um (8 before), the
longest 162 um. The stitched session found 6,731 hops short in its first
sweep against the 10,287 of the clean run's own session, and both end near
12,400 cells, since each sweep's legalization shortens hops again.

The scan shift simulation (``scripts/scan_shift.sh``) passed every chain on
the ordered tree stage's database, and, with latches traced as repeaters, on
the session database with 120 latches. On both, chains 0 to 5 hold 3,197 or
3,198 flops, 6 and 7 hold 2,256, the lane chains 587 (16 falling-edge first)
and chain 12 holds 80, and each recorded length equals the traced one::

    scan shift: chain 11, 587 flops, pattern out inverted after 587 cycles
    scan shift: chain 12, 80 flops, pattern out after 80 cycles
    scan shift: all 13 chains passed

What was not checked
--------------------

The ordered tree stage ended 5.6 ps short of setup (``g_bank[2].u_bank/pending``)
and 0.5 ps short of hold (a register file write data pin), and took 256 more
hold buffers than the clean run. None of these endpoints is a scan input,
and the run also split clock leaves, so these figures don't separate the two
changes. Routing and sign-off were not run on it.

Sign-off reads no latch unless ``[[allow]]`` lists it, and a name there that
matches nothing fails, so an entry for ``scanlock_*`` belongs in
``signoff/rua.toml`` only once a run inserts a latch. ``scripts/scan_shift.sh``
traces chains through buffers and inverters only, so it needs the latch
cells among its repeaters before it can follow a chain with a lockup latch.
