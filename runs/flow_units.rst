Time units in the flow scripts
==============================

Every OpenSTA session of the flow reads an ASAP7 library first, so its time
unit is 1 ps, and the constraints are written in ps. Commands that take a time
read it in that unit, while the path, slack and arrival methods of the Tcl
API return seconds. A value that crosses from one side to the other needs a
factor of 1e12.

The setup mark of the repair stage
----------------------------------

The useful-skew step of ``flow/repair.tcl`` keeps its marks in seconds, as
path slacks are, and passed ``setup_mark`` (5e-12) to ``find_timing_paths
-slack_max``. That option takes the session unit, so the bound was 5e-12 ps
and the step took only the endpoints at or under 0 ps. Its comment and its
log line state a 5 ps mark, and so does ``runs/release_1.1.rst``. The mark's
other uses (the room on launched paths and each register's need) are
arithmetic on path slacks in seconds and were right.

65ca077 passes ``-slack_max [sta::time_sta_ui $setup_mark]``. From the next
run of the repair stage on, endpoints with 0 to 5 ps of setup at SS are taken
as well. Those with LVT cells that the ECO can swap are counted and left to
the ECO, and registers at the others get useful skew. Releases 1.1 and 1.2
ran with the old bound. How many more registers the new one moves on route-7
was not measured, since no routed database is on this machine.

``tests/flow/sta_units.tcl`` shows it on the path from ``rx_data0[0]`` to the
falling-edge capture flop of lane 0 in the short lane case, with 151.25 ps
of setup slack at SS (flowtest-1)::

    pass  find_timing_paths -slack_max in ps: the path is found under 152.25 and not under 150.25
    pass  find_timing_paths -slack_max in s misses: -slack_max 1.522e-10 finds no path
    pass  find_timing_paths -slack_max from s: -slack_max [sta::time_sta_ui 1.522e-10] finds the path

A second session, from a scratch script that was not kept, read the case
as the repair stage reads its corners (slow, typical and fast, each with the
register file library last) and gave the same: 142.19 ps of slack, no path under ``-slack_max`` 1.432e-10 and one under
``[sta::time_sta_ui 1.432e-10]``.

The other uses
--------------

Every time value in ``flow/*.tcl``, ``flow/views/*.tcl`` and
``scripts/*.tcl`` was read against the unit of the command it meets, and
``sta_units.tcl`` checks that unit for each kind of command (19 of 19 pass
in flowtest-1). No other slip was found.

==================================  ==========================================================  ====
Use                                 Where                                                       Unit
==================================  ==========================================================  ====
``find_timing_paths -slack_max``    ``eco.tcl``: 5 for the setup margin, 0 for hold             ps
``repair_timing -setup_margin``     ``place.tcl``, ``cts.tcl``: ``SETUP_SLACK_MARGIN`` (0);     ps
                                    ``route.tcl``: 10
``repair_timing -hold_margin``      ``common.tcl`` (``repair_hold``) and ``place.tcl``:         ps
                                    ``HOLD_SLACK_MARGIN`` (10)
``set_input_delay``                 ``common.tcl`` (scan heads, lane shift): -min 0             any
``sta::worst_slack_cmd``            ``common.tcl`` against 1e-12 times ``HOLD_SLACK_MARGIN``;   s
                                    ``repair.tcl`` and ``eco.tcl`` times 1e12 for their logs
path slack, arrival, target clock   ``repair.tcl`` (room on launched paths),                    s
delay, margin                       ``lane_report.tcl`` and ``views_measure.tcl``, times 1e12
                                    where printed
clock edge time                     ``views_measure.tcl``, against path arrivals                s
``::clock_arrival`` latencies       ``cts.tcl`` against 10e-12, 20e-12, 22e-12, 50e-12,         s
                                    100e-12 / 1.05 and the stage table; ``repair.tcl``;
                                    ``final.tcl`` and ``clock_report.tcl`` times 1e12
``get_property`` ``slack_min``,     ``repair.tcl`` against the 5 ps lane hold mark, and times   ps
``slack_max``                       1e-12 for the skew step; ``cts.tcl`` against 12;
                                    ``scan_order.tcl`` against 100, 40 and
                                    ``HOLD_SLACK_MARGIN``; ``common.tcl`` against 1e12 times
                                    the margin
``get_property slew_max``           ``repair.tcl`` against 300; ``cts.tcl`` against 50 and 55   ps
``slew_scenes_string``              ``repair.tcl`` against the 58 ps clock pin mark             ps
==================================  ==========================================================  ====

``sta_units.tcl`` also checks ``report_checks -slack_max`` and
``find_timing_paths -slack_min`` (ps), which the flow does not use. The
remaining scripts (``floorplan.tcl``, ``pdn.tcl``, ``scan.tcl``,
``extract.tcl``, ``check_place.tcl``, ``views_sdc.tcl``, ``views_model.tcl``,
``check_floorplan.tcl``, ``slvt_share.tcl`` and ``dump_instances.tcl``) pass
no time to a timing command.

Not checked
-----------

The mended repair stage has not run on a routed database, so its new count
of endpoints and registers is not known. ``scripts/check_views.py`` and the
shell scripts were not read for unit slips, since they hand no time to
OpenSTA.
