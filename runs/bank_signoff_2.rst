Bank with scan chains, to GDS and sign-off
==========================================

The bank was rebuilt from synthesis with three changes from the runs in
``runs/bank_signoff_1.rst``: M5 straps every 1.08 um over the register files,
scan chains stitched after the clock tree, and the macro models' fault hook
made to find its macro in netlists. The build ran at 8 threads::

    make route-bank views-bank build/prf_bank/final.png NUM_CORES=8
    signoff run signoff/prf_bank.toml -j 6 --out build/signoff/prf_bank

Scan stitching
--------------

Four segments of 1,130 flops each run from ``scan_in[k]`` to ``scan_out[k]``.
Stitched by location on the placed database, ahead of the tree, the chain
joined neighbours on different branches of the tree. After the tree they
missed hold by up to 33 ps at FF, and hold repair stopped at its buffer limit::

    [INFO RSZ-0046] Found 5199 endpoints with hold violations.
    final |       0 |    4837 |            0 |    +8.9% | -11.068 | -52.285 | write_request_data[0]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Stitching now follows the tree: each segment takes the flops of one leaf clock
net after another, the latest clocked first, and snakes through each leaf's
flops by location. A shift path then never runs from an early leaf into a later
one, and repair put in 381 hold buffers.

==================================  ==================  ===================
figure                              stitched by place   stitched by leaf
==================================  ==================  ===================
hold endpoints missing after tree   5,199               356
worst hold before repair (FF)       -33.1 ps            -60.0 ps
hold buffers for the chains         over 4,837          381
==================================  ==================  ===================

The one path at -60 ps joined two leaf nets whose mean arrivals were close but
whose flops were not. Repair mended it.

Routing and timing
------------------

Global routing had no overflow. Detailed routing took 10,138, 1,795, 1,524,
60, 7, 7 and 0 violations in its iterations.

================================  =========  =========
step                              setup SS   hold FF
================================  =========  =========
after the tree and repair         +76.7 ps   +9.0 ps
stitched, after hold repair       +78.1 ps   +12.0 ps
global route, repaired            +74.9 ps   -3.6 ps
detailed route, extracted         +75.0 ps   -2.2 ps
================================  =========  =========

Sign-off
--------

The verdict was ``SIGNOFF FAIL``. Every check with its own failure passed
except these, and the other failures were only pending rows under which
nothing failed any longer:

=================  =========================================================================  ==============================
item               tool's line                                                                cause
=================  =========================================================================  ==============================
hold, every mode   ``-0.002181 ns ... active[12]$_DFF_P_/QN to ... active[10]$_DFF_P_/SI``     one shift path between leaves
slew, every mode   ``4 pins over; worst ... shadow[50]$_DFF_P_/SI 0.3773 ns (at most 0.32)``   long chain hops after routing
port_buffers       ``3 ports meet logic with no buffer ... scan_out[0], scan_out[1], ...``     stitched straight to the port
record             ``runs/signoff.csv has no row for prf_bank``                               no recorded run yet
=================  =========================================================================  ==============================

IR drop fell from 0.69% to 0.24% (1.65 mV, limit 0.6%) with the denser macro
straps, at 12.8 mW of which the register files take 8.9 mW. The BIST fault run
now passes on both netlists, so gatesim passes with 23 items. Equivalence,
crossings, structure, DRC (0 judged markers) and LVS pass.

===========================  ===============
figure                       value
===========================  ===============
die                          103.95 x 70.74 um, 7,353 um2
utilization                  62.0%
placed cells                 25,504
cell area                    3,608 um2
setup, SS (func)             +75.4 ps
hold, FF                     -2.2 ps
clock skew                   35 ps
clock latency, SS            232 ps
power, TT                    12.80 mW
IR drop                      0.24%
wire length                  213,070 um
===========================  ===============

Fixes that followed
-------------------

The stitcher now gives a scan output that was tied in the RTL a buffer of its
own, repairs the chains' slew with a 20% margin and their hold with 5 ps more
than the flow's margin. A scripted ECO stage (``flow/scripts/eco.tcl``) between
detailed routing and fill repairs what still misses on the extracted database.
Tried on a copy of this database, it placed 21 hold buffers and then stopped
in the router on a pin that had lost its access point::

    [ERROR DRT-1231] Pin g_entry\[25\].g_present.u_entry/shadow\[13\]$_DFF_P_/SE does not have access point

The stage now routes such a net again and retries. A second bank build with
these changes was started from the stitch stage.
