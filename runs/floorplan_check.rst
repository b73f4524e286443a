Floorplan check on a bad input
==============================

``make check-floorplan`` holds the placed design and the flow settings to the
floorplan and scan targets: starting and placed utilization of the block and
of each band, macro keep-outs, pin sides and lane pin order, macro
orientations, the position of the lane capture flops, scan chains and their
edge order, and the routing layers. On place-8 it passed all 141 checks.

To see it fail, a copy of the placed database had bank 0's key macro turned to
R0 and ``rx_data2[5]`` moved to the north edge. The check then exited 1::

    FAIL  bank 0 key macro MY, pins east (R0, west)
    FAIL  g_bank\[0\].u_bank/u_key_sram/u_macro has a keep-out of 1.0 um
    FAIL  no standard cell inside a macro keep-out (1298 found)
    FAIL  lanes west, router east, register port, core and scan south {rx_data2[5] (north)}
    FAIL  lane 2 pins contiguous
    FAIL  lane 2 clock in the middle of its data
    FAIL  lane capture flops within 10 um of their pins (worst 101.1 um)
    floorplan check: 7 failed

The band check holds utilization only: the placer is free to move a unit's
cells out of its band, and on place-9 the aligner, dispatch and register file
sit largely in the bank band (see the layout picture in the README).

From commit dc27661 on, the core chains come in two groups: chains 0 to 5
hold the free-running flops and chains 6 and 7 the flops behind clock gates of
more than 20 registers, each group balanced to within one flop. On place-11
the check passes with 3,197 to 3,198 and 2,256 flops. Run on the place-10
database, stitched before the change, it exited 1::

    FAIL  chain 2 holds no flop behind a large clock gate (69)
    FAIL  chain 3 holds no flop behind a large clock gate (211)
    FAIL  chain 4 holds no flop behind a large clock gate (146)
    FAIL  chain 5 holds no flop behind a large clock gate (973)
    FAIL  chain 6 holds only flops behind large clock gates (2248 of 2962)
    FAIL  chain 7 holds only flops behind large clock gates (865 of 2963)
    floorplan check: 6 failed
