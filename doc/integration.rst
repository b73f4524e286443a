Skalica-RUA integration notes
=============================

One ``rua`` block serves each compute-die link, four per chiplet. You receive
it as a hard block of 158.760 x 238.140 um and connect it to the link PHY on
its west edge, to the router on its east edge, and to the management block and
the chiplet PLL on its south edge. Ports, formats and registers are specified
in :doc:`interface`, and the implementation in :doc:`plan`. The timing
exceptions and their reasons are in :doc:`exceptions`.

Figures on this page come from the final layout of the RTL of 36bc93f on
the 54% outline (trial-6), measured by sign-off (signoff-R), the project's
own checks (own-11), the scan shift simulation's trace of the chains
(scan-11) and the hand-off views and their check (views-6), all in one
``make signoff``; ``runs/port_rate_ageing.rst`` records that run. That
layout is not signed off: DRC found two via spacing errors, and core clock
skew at SS is 0.2 ps over its 80 ps (see the README).

Hand-off views
--------------

``make views`` builds every view from the final database into
``$(BUILD_DIR)/views/`` and then checks them against the layout. It runs nine
OpenROAD sessions of four threads one after another, most of which read the
extracted parasitics, so expect about half an hour.

=============================  ===========================================================================
File                           Contents
=============================  ===========================================================================
``rua.gds``                    the final layout, a copy of the flow's stream
``rua.v``                      final netlist without the physical-only cells (fill, decap, well taps), for
                               timing, simulation and equivalence; tie cells are kept
``rua_physical.v``             every instance with its ``VDD`` and ``VSS`` pins, for LVS
``rua.lef``                    abstract: outline, signal pins on their edges and layers, the ``VDD`` and
                               ``VSS`` straps on M7 as supply pins, and obstructions over the whole
                               outline on M1 to M7 less the pins and their spacing
``rua.spef``                   extracted parasitics; the kit has one set of extraction rules, so this one
                               file serves SS, TT and FF, as it does at sign-off
``rua_func.sdc``,              the constraints of each mode as written from the final layout, with the
``rua_shift.sdc``              port budgets resolved to reference pins; no comments
``constraints/``               the source constraints, with the reason for every exception; they need
                               the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``
``rua_func_model.sdc``         ``rua_func.sdc`` without the driving cell on the clock ports, from which
                               the Liberty models are written
``rua_func_ss.lib``,           timing models of the functional mode, each written in a session with
``rua_func_ff.lib``            only its corner loaded
``rua_lane_report.txt``        setup and hold slack of every lane capture flop by lane and edge at SS and
                               FF, and each lane's skew against 40 ps
``check_views.txt``            the check of the views against the RTL ports and the layout
=============================  ===========================================================================

The Liberty models hold setup and hold at the clocked inputs and
clock-to-output at the outputs, measured from each clock pin with the
block's own tree included. They leave out the 5% derates and the clock
uncertainty, which your chip-level constraints apply, and they leave out the
driving cell of the clock ports, whose delay belongs to your clock tree. The
data inputs keep the specification's ``BUFx4_ASAP7_75t_L`` driver, so an
input arc counts that driver's delay into the pin even where your own netlist
drives the pin. On eco-5 that makes setup 3 to 6 ps larger and hold 3 to 6 ps
smaller at SS than at a bare pin, so leave that much hold margin at the chip's
lane, credit and register inputs. Arcs that pass through a register file
macro rest on its typical-only view.

The register file macros have no layout, so ``rua.gds`` holds them as empty
cells. Merge their layout at chip level, or treat them as black boxes there as
sign-off does.

``make views`` ends with ``scripts/check_views.py``. It holds the LEF,
Liberty and both netlists to the ports of ``rtl/rua.sv`` (names, directions
and widths), every LEF pin to the placed pin in the database (layer and
shape) and to its planned edge, the supply pins to M7, and the obstructions to
M1 to M7. It compares each Liberty setup, hold and clock-to-output arc at the
lane, router and register pins with flat timing of the layout at the same
corner, within 3 ps. ``make views-selftest`` runs it on the faulty views of
``tests/cases/views``, each of which must fail.

Pins
----

Signal pins lie on the west, south and east edges, none on the north edge.
The supply pins are the block's M7 straps, where the chiplet grid lands.

.. include:: integration_pins.inc

Clocks
------

==============  ==========================  ============  ====================================================
Clock           Source                      Frequency     What the block needs
==============  ==========================  ============  ====================================================
``core_clk``    chiplet PLL                 1.0 GHz       the link rate over the update width (128 Gb/s over
                                                          128 bits)
``rx_clk0..3``  link PHY, forwarded         1.0 GHz       the same reference as ``core_clk``, so exactly its
                                                          frequency, at any fixed phase
``cfg_clk``     management block            100 MHz       any phase
==============  ==========================  ============  ====================================================

The four lane clocks and ``core_clk`` must come from one reference. The lane
FIFOs have no skip words, so any frequency offset makes a FIFO overflow or
underflow, which drops lock. Each clock is otherwise asynchronous to every
other, and the block synchronizes every crossing itself.

Insertion delay, from the clock pin to the clock pins of the block's
registers and, for ``core_clk``, of the macros, in ps:

=====================  ===================================  ======  ======  ======  =========
Clock                  Figure                               SS      TT      FF      Run
=====================  ===================================  ======  ======  ======  =========
``core_clk``           latest sink                          333.4   265.4   230.2   own-11
``core_clk``           skew over all sinks                  80.2    70.0    66.8    own-11
``core_clk``           mean arrival, all sinks              292.0   228.3   194.3   own-11
``rx_clk0``            latest capture flop, late arrival    80.3                    own-11
``rx_clk1``            latest capture flop, late arrival    74.0                    own-11
``rx_clk2``            latest capture flop, late arrival    66.7                    own-11
``rx_clk3``            latest capture flop, late arrival    73.8                    own-11
``rx_clk0``            mean arrival, all lane registers     106.3   80.3    66.2    own-11
``rx_clk1``            mean arrival, all lane registers     102.1   77.8    64.7    own-11
``rx_clk2``            mean arrival, all lane registers     91.0    69.4    57.4    own-11
``rx_clk3``            mean arrival, all lane registers     85.6    65.3    54.1    own-11
``cfg_clk``            mean arrival                         59.3    45.7    38.1    own-11
=====================  ===================================  ======  ======  ======  =========

The four capture flop rows give the late arrival at the latest capture
flop, which the specification's 100 ps limit holds, from the lane check of
own-11, at SS only.

The router and register port budgets count from the mean arrival of their
clock, so any difference between that arrival and the arrival at the far
side's flops comes out of the far side's share.

Lane pins
---------

Each lane's data is captured at the pins on both edges of its own
``rx_clk``, and the specification gives the PHY a window of 150 ps before and
after every edge at the pins. The block needs less. The table gives the part of
that window in which each bit must be stable at the pins, taken from the
worst capture flop of each lane in the lane report of own-11, with the 20 ps
setup and 8 ps hold uncertainty and the 5% derates included. A negative
figure before the edge means that the bit may still change after the edge.

======  ==========================  ==========================
Lane    SS: before / after (ps)     FF: before / after (ps)
======  ==========================  ==========================
0       1.9 / 87.8                  9.7 / 52.9
1       7.8 / 81.5                  12.6 / 50.5
2       14.7 / 74.4                 15.9 / 45.5
3       34.4 / 64.3                 26.1 / 40.3
======  ==========================  ==========================

The PHY must therefore hold every bit from 34.4 ps before to 87.8 ps after
each edge at the pins. Without uncertainty and derates, flat timing of the
final layout, which the view check holds the Liberty models to, asks a
setup time of -5.0 to 18.1 ps and a hold time of 15.6 to 55.3 ps at SS
from the lane data pins. The margins against the specification's window are
the lane report's worst slacks, 115.6 ps of setup and 62.2 ps of hold. Lane
skew, the spread of data arrival minus clock arrival over a lane's 32 capture
flops, is at most 10.5 ps (lane 3 at SS) against the specification's 40 ps.

Router port
-----------

The router port is timed from the mean arrival of ``core_clk`` inside the
block, and leaves 650 ps of each cycle to the router's side in both
directions: ``rtr_valid``, ``rtr_head`` and ``rtr_data`` have a 650 ps output
delay, and ``rtr_credit`` a 650 ps input delay, each with a minimum of 0. The
outputs leave the flit register at the east pins, and ``rtr_credit`` enters a
flop at its pin. The router's input stage must run on ``core_clk`` from the
same PLL, with its own clock arrival close to the block's mean arrival.

Flat timing of the final layout, which the view check holds the Liberty
models to within 3 ps, gives the port's timing from the ``core_clk`` pin, with
the block's clock tree included, into the specification's 5 fF load and
without derates or uncertainty, in ps:

==============================  ==============  ==============
Arc                             SS              FF
==============================  ==============  ==============
``rtr_data`` clock to output    335.8 to 353.8  209.1 to 216.7
``rtr_valid``, ``rtr_head``     387.9 to 394.2  248.0 to 249.8
``rtr_credit`` setup            -97.9           -100.1
``rtr_credit`` hold             142.9           122.2
==============================  ==============  ==============

Note that ``rtr_credit`` must stay stable for 142.9 ps after the ``core_clk``
edge at the block's pin at SS. The router meets that by launching the credit
from a flop on its own tree, whose arrival is near the block's mean arrival
(292.0 ps at SS).

Each flit uses one credit, and each cycle with ``rtr_credit`` high returns
one. The credit loop is about nine cycles when the router returns a credit
four cycles after a flit reaches it, and the port sends in every cycle only
while there are at least as many credits as cycles in the loop. Load
``CREDIT`` with the router's buffer depth. The throughput workload uses 12
(see the plan's *Throughput budget*).

The router's input port for this link must be reset with ``core_rst_n``:
asserted no later and released no earlier. A core reset cuts a packet in
flight and sets the block's credit count to zero, and only a router port that
was reset with it is empty and agrees with that count. Credits returned while
the core is in reset are ignored. After reset the block holds no credits and
sends nothing until you load ``CREDIT``.

Register port
-------------

The register port is the four-phase handshake of the interface's *Register
port* section, on ``cfg_clk``. Inputs have a 4.5 ns input delay and outputs a
4.5 ns output delay from the mean arrival of ``cfg_clk``, each with a minimum
of 0. ``cfg_ack`` and ``cfg_rdata`` leave ``cfg_clk`` flops, 165.9 to
206.7 ps after the ``cfg_clk`` edge at the pin at SS and 93.2 to 112.6 ps at
FF in flat timing. The inputs need at most 107.9 ps of setup at SS and
9.7 ps of hold at FF. The request fields must stay stable until ``cfg_ack``
rises, because the block samples them in the core domain after the request has
crossed.

Resets
------

All three resets are active low and may be asserted at any time. Each one is
synchronized inside the block, in assertion as well as release, so you need
not time them against any clock. Every clock that a reset reaches must run
while it is asserted.

==============  ======================================
Reset           Minimum assertion
==============  ======================================
``core_rst_n``  16 ``core_clk`` cycles
``rx_rst_n``    16 cycles of every ``rx_clk``
``cfg_rst_n``   8 ``cfg_clk`` cycles
==============  ======================================

Their effects are given in the interface's *Resets* section. Note that
``core_rst_n`` also reaches the lane FIFO write halves, which run on the lane
clocks. If the PHY's forwarded clocks do not run yet, a core reset alone
leaves those halves untouched. Keep ``rx_rst_n`` asserted until the lane
clocks have run for at least its minimum length, and the lanes are reset
whatever the order.

A ``cfg_rst_n`` alone abandons a register access in progress (it is then
performed once or not at all) and keeps every register's value. An
``rx_rst_n`` alone drops lock and sets the lane reset bits of ``LANE_ERROR``,
so you must align again afterwards.

Bring-up
--------

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Step
     - Action
     - Wait
   * - 1
     - Assert ``core_rst_n``, ``rx_rst_n``, ``cfg_rst_n`` and the router
       port's reset, with ``core_clk`` and ``cfg_clk`` running.
     - the minimum of each reset
   * - 2
     - Release ``cfg_rst_n``, and ``core_rst_n`` with the router port's
       reset, in either order.
     - 
   * - 3
     - Once the PHY's forwarded clocks run, keep ``rx_rst_n`` asserted for
       its minimum, then release it.
     - 16 cycles of every ``rx_clk``
   * - 4
     - Write the router's buffer depth (1 to 63) into ``CREDIT``.
     - router input port empty
   * - 5
     - Write ``TABLE_TIMEOUT`` and ``PACKET_TIMEOUT``.
     - 
   * - 6
     - Clear ``LANE_ERROR`` by writing ones. Write ``CTRL`` with ALIGN set
       and the link's ``LINK_ID``, and have the sender send the training
       pattern. Poll ``STATUS.LOCKED``, then let the sender start updates.
     - lock within 200 cycles
   * - 7
     - Write ``CTRL`` with AGE_EN set and the same ``LINK_ID``.
     - 

Every write of ``CTRL`` writes ``LINK_ID`` and AGE_EN as well, so give them
their intended values each time.

A write of ``CREDIT`` sets the count, and a credit returned or a flit sent in
the cycle of that write is not counted. Load it only while no flit is in
flight, which after step 2 is always true until the first lock.

``PACKET_TIMEOUT`` must be at least 7 cycles per active destination node (112
for 16 nodes), because every packet is seven flits whatever its record count,
and a shorter timeout leaves the router port short of capacity. The block
keeps only 16 packets open, so the full rate holds for up to 16 active
destination nodes. The reset value of 256 cycles suits that.

Before you stop a link, write ``CTRL`` with FLUSH set and wait until
``STATUS.FLUSH_BUSY`` clears. The tables are then empty and every open packet
has entered the send queue. Up to 32 packets are then still queued. They leave
as the router returns credits, and a core reset cuts them. Before a core reset,
wait until ``ROWS[7:0]`` reads 0 and ``FLITS`` reads seven times ``PACKETS``
(both counters last cleared with the port idle). The interface's *Ageing and
flush* section gives the time that a flush takes.

Training pattern
----------------

The aligner expects the following from the sender. The lane word, marker and
search are specified in the interface's *Lane words* and *Alignment*
sections.

* The marker payload ``30'h3A5C_96E1`` on all four lanes in the same link
  cycle, followed by idle words of zero payload, repeated every 32 link cycles
  or more.
* A correct sequence bit (toggling every link cycle, equal on all lanes) and
  odd parity in every word, during the pattern and without a break into
  traffic.
* A lane-to-lane skew of at most 4 link cycles at the block's pins, counting
  the PHY and the package.
* The pattern until software has seen ``STATUS.LOCKED``. Valid updates that
  arrive after the ``CTRL.ALIGN`` write, before the pattern, are discarded and
  never cause a lock, and updates sent during the search are lost.

A lane error drops lock at once and is held in ``LANE_ERROR``. The sender must
then return to the training pattern while software aligns again.

Scan
----

The block has 13 scan chains, numbered as in the interface's *Ports* section.
Each chain has one clock, and its flops are ASAP7 scan flops whose ``QN``
drives the next flop's scan input, so every stage inverts the data. A chain of
odd length therefore shifts out the inverse of what was shifted in.

========  =======================  ======  ===================================================  ========
Chain     Clock                    Flops   Order                                                Output
========  =======================  ======  ===================================================  ========
0, 2, 4   ``core_clk``             3,402   free-running flops, along the clock tree             true
1, 3, 5   ``core_clk``             3,403   free-running flops, along the clock tree             inverted
6-7       ``core_clk``             2,256   flops behind clock gates of more than 20 registers   true
8-11      ``rx_clk0..3`` in turn   587     16 falling-edge capture flops first, then 571        inverted
                                           rising-edge flops
12        ``cfg_clk``              80      along the clock tree                                 true
========  =======================  ======  ===================================================  ========

The lengths are those that the scan shift simulation traced on the final
database (scan-11). After the clock tree is built,
each chain is re-ordered along its own part of the tree, leaf by leaf, with
its flops, clock and edge order kept. The 16 flops of the eight reset
synchronizers are on no chain.

To shift, hold ``scan_en`` high and the three resets high, and drive every
clock port from the tester at 5 ns. Every port is timed against its own chain's
clock with 2 ns (40% of the period) each way, so apply ``scan_in`` and sample
``scan_out`` within that budget of the clock edge. A lane chain takes
``scan_in`` on the falling edge of its ``rx_clk`` and changes ``scan_out`` on
the rising edge. Loading every chain takes 3,403 shift cycles, the length of
the longest. Every clock gate takes ``scan_en`` on its test enable, so in
shift it is open and its registers shift with the rest. ``scan_en`` must be
low in functional mode.

Power
-----

The block's supply pins are its M7 straps, fifteen ``VDD`` and fifteen ``VSS``
straps 0.544 um wide at a pitch of 10.8 um, and the chiplet grid lands on
them. Sign-off measured the following at the throughput workload (signoff-R,
at TT):

================================  ========================================
Figure                            Value
================================  ========================================
power                             101.8 mW (est.)
of which the ten macros           41.3 mW (est.), including 2.5 mW each
                                  that the specification adds
of which the clock network        27.0 mW (sign-off's clock figure)
leakage                           1.7 mW
static IR drop, worst rail        1.41% (9.9 mV), under half of the 3%
================================  ========================================

The specification's 3% per rail is the block's own share, from its M7 pins
down. The drop in the chiplet grid up to the pins adds to it and must be
budgeted at chip level.

What rests on estimates
-----------------------

The register file macros (``fakeregfile_128x64``) have a typical view only
and no layout. Every figure that involves them is an estimate:

* Timing through a macro carries a 10% derate each way on top of the 5% on
  every cell, at SS and FF alike. This covers the read paths into the bank
  pipeline and the packer's row read into the flit register. No port arc of
  the Liberty models passes through a macro, since every port meets a flop at
  its pin, so the chip's view of the block does not depend on the estimate.
* Macro power is the Liberty's figure plus the specification's 2.5 mW each,
  so the power and the IR drop above are estimates.
* The GDS holds the macros as empty cells, and LVS took them as their LEF
  pins.

The power figures also rest on an activity from a simulation without cell
delays, which leaves out glitch power.
