First routing of the top
========================

The top was routed on the routed bank's views (``runs/bank_signoff_3.rst``)
after the tree and stitching of ``runs/top_clock_tree.rst``, at 8 threads, one
stage at a time.

Global route
------------

Global routing on M2 to M7 had no overflow, before and after repair. The
stage took 35 minutes, most of it in hold repair, and ended short of timing
in the flow's mode::

    global_route_unrepaired ss: setup -57.0 ps, hold 23.2 ps
    global_route_unrepaired ff: setup 134.1 ps, hold -53.1 ps
    global_route ss: setup -22.5 ps, hold 21.6 ps
    global_route ff: setup 137.0 ps, hold -41.2 ps

The worst setup path is ``rd0_req_ready`` from ``hold_young_reads``, and the
worst hold path runs from ``scan_in[7]`` to the first cell of its chain, whose
HB4xp67 delay cells were sized on placement parasitics. Detailed routing
refused to start on hold below -15 ps::

    Error: detailed_route.tcl, 28 detailed route refused:
    hold slack at ff -41.2 ps, below -15 ps

Hold alone no longer holds the top's routing back, since the routed ECO stage
repairs it on extracted data (``route_hold_floor`` -45 ps at the top).

Detailed route
--------------

=========  ==========
iteration  violations
=========  ==========
0          11,422
1          1,147
2          700
3          57
4 to 21    38 or 39
=========  ==========

The markers were metal spacing on M5 (37) and one short. They held through
twenty iterations of 1.5 to 6 minutes each, and the run was stopped at the
21st. The top now bounds its router at 8 iterations, and its routing was
started again from the global route with that bound. That run ended in 38 minutes::

    detailed route: 38 violations
    detailed_route ss: setup 8.4 ps, hold 11.3 ps
    detailed_route ff: setup 193.1 ps, hold -69.8 ps

Every marker lies at y = 73.04 to 73.11 um on M5, just above the banks' north
edge, between a net into a bank pin and VDD::

    srcs: net:bank_swap_data\[78\] net:VDD
    bbox = (137.7120, 73.0430) - (137.7120, 73.1130) on Layer M5

So the top's M5 supply wiring meets the wires that reach the bank pins, which
sit on M5 along the bank's north edge. The top's grid must keep M5 clear of
that edge, or the bank pins move to another layer; neither is done yet.

Setup at SS rose from -22.5 ps after global routing to +8.4 ps on extracted
parasitics. Hold at FF is -69.8 ps from ``scan_in[7]`` to the first cell of its chain, and
-17.3 ps on the functional paths (``cmd_data[29]`` to the command unit's opcode
register). The ECO stage, which
repairs hold on the routed database, was running when the session's runs
ended. The top has no final database, GDS or sign-off run yet.
