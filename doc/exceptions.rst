Skalica-RUA timing exceptions
=============================

The block is timed in two modes. The functional mode (``constraints/rua_func.sdc``)
runs every clock at its own period with ``scan_en`` low, and the scan shift
mode (``constraints/rua_shift.sdc``) runs every clock port at 5 ns from the
tester with ``scan_en`` high. Both read ``constraints/rua_common.tcl``, which
holds the clocks, the derates and every exception that the modes share. This
page gives each exception, why it is safe, and the check that covers it. The
comment above each exception in the constraints states the same reason.

The six clocks are asynchronous to each other, but they are not put in clock
groups. Every path between two of them instead keeps a bound of one functional
core period (the specification's 1.0 ns maximum delay) with
``-ignore_clock_latency`` and loses only its hold check. A crossing that no
exception names would be timed as if its clocks were related, and sign-off's
crossing check would report it as a crossing without an entry (signoff-K
found none). There are no multicycle paths, disabled arcs, clock sense
settings or generated clocks.

The SDC files that ``make views`` writes from the final layout hold the same
constraints with the port budgets resolved to reference pins, but without
comments. Read the reasons here or in the source copies beside them.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 33 33

   * - Exception
     - Modes
     - Reason
     - Covered by
   * - ``set_case_analysis`` on ``scan_en``: 0 in func, 1 in shift
     - both
     - ``scan_en`` selects the scan input of every flop and opens every clock
       gate, so each mode holds it at its value on the tester.
     - Sign-off's equivalence and RTL checks compare the netlist with
       ``scan_en`` at 0 (``[[inserted]]`` in ``signoff/rua.toml``). The scan
       shift simulation shifts a pattern through all 13 chains of the final
       netlist (scan-5).
   * - ``set_timing_derate`` of 0.90 early and 1.10 late on the cells of
       ``fakeregfile_128x64``
     - both
     - The register file macros have a typical view only, so their delays get
       10% each way on top of the 5% that every cell and net gets.
     - Sign-off's sdc check requires the 10% on every instance that has only
       a typical view. Figures through the macros remain estimates.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rx_clk0`` ..
       ``rx_clk3`` to ``core_clk``, and ``set_false_path -hold`` on the same
       pairs
     - both
     - The lane FIFO write pointers cross in Gray code through two-flop
       synchronizers, and a FIFO word is read only after the pointer that
       covers it has crossed. The pointer bits must arrive within one core
       period of each other, and the words are stable long before they are
       read, so hold is not a constraint.
     - ``[[crossing]]`` entries ``synchroniser`` on
       ``g_lane[*].u_lane_rx.wr_ptr_gray`` and ``qualified`` on
       ``g_lane[*].u_lane_rx.fifo_data`` (signoff-K: 4,032 data crossings).
       Every bench run draws each lane's delay over 0 to 4 link cycles in
       eighths of a cycle, and ``lanes`` takes the extremes, stops a lane
       clock and slips a lane.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``cfg_clk`` to
       ``core_clk`` and from ``core_clk`` to ``cfg_clk``, and
       ``set_false_path -hold`` on both
     - both
     - The register port is a four-phase handshake. The request and the
       acknowledge cross through synchronizers, and the address, write data
       and read data are held stable from before the toggle that qualifies
       them until the handshake completes.
     - ``[[crossing]]`` entries ``synchroniser`` on ``u_cfg_cdc.request`` and
       ``u_cfg_cdc.ack_core``, and ``qualified`` on the request fields and
       ``u_cfg_cdc.read_hold`` (signoff-K: 22 synchronized bits with the lane
       pointers, 73 data crossings). The bench runs
       ``registers`` and ``reset_access`` (a core reset in each cycle of an
       access), with ``cfg_clk`` at a random phase.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``core_rst_n``,
       ``rx_rst_n`` and ``cfg_rst_n``, and ``set_false_path -hold`` from them
     - both
     - Each reset is asserted asynchronously and released through a two-flop
       synchronizer in every domain that it reaches, so the port has no clock
       to be timed against.
     - ``[[crossing]]`` entry ``reset`` (func mode, signoff-K: 24 crossings).
       The bench runs ``resets`` (each reset alone in traffic and all three
       together) and ``reset_access``, and the four-state reset check
       (xcheck-3).
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``scan_in[*]`` and to
       ``scan_out[*]``, and ``set_false_path -hold`` on both
     - func
     - The chains carry data only in shift mode, where the shift constraints
       time each scan port against its chain's clock at 40% of the period.
       In functional mode the ports are bounded like the asynchronous inputs.
     - The shift mode's port budgets at sign-off (signoff-K, setup and hold
       at SS and FF), and the scan shift simulation (scan-5).

Sign-off's exceptions check counts 13 exception commands in the constraints,
each command inside the lane loop once. In signoff-K every one had a
reason, every one matched paths in some mode, none was a blanket exception,
and together they excepted 1,008 endpoints.

Crossings
---------

The crossing check of sign-off confirms the structure only: that each source
named above reaches the other domain through a synchronizer or is qualified by
one, and that no other crossing exists (signoff-K found 4,151 crossings, all
listed). It does not check that a pointer changes one bit at a time, or that
held data stays stable for the whole handshake. Those rest on the design and
on the bench:

* The write pointer is registered as ``next ^ (next >> 1)`` of a binary count
  that steps by one, so each write changes one bit.
* The bench runs named above move the lane and register clocks through random
  phases, check that every accepted update arrives exactly once with its
  value, and check every register read.

No formal proof covers either point, and no bench assertion checks the Gray
property directly. The bench's lane phases never meet a core clock edge and
the simulation has no metastability, so a synchronizer that resolves a cycle
late is not simulated. By design such a pointer bit can only delay the
pointer by one core cycle, which the FIFO's margin entry absorbs (see
:doc:`frontend`).

Shift mode
----------

Shift mode keeps the functional exceptions of ``rua_common.tcl``, so the
crossings stay bounded at 1.0 ns although the clocks run at 5 ns. It adds no
exception of its own. Every port, the scan ports included, is timed against its
own clock at 2 ns each way, and each chain has one clock (see the chain table
in :doc:`integration`). Sign-off's crossing check does not search this mode,
because it only shifts the chains.
