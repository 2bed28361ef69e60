Placement of both levels
========================

Both levels were built from an empty build folder with ``make all
band-tracks ci-flow`` at ``NUM_CORES=4``, in 13 min 33 s. A second build
from empty gave the same figures. The top was placed on the
bank's abstract and Liberty views, written from the placed bank with ideal
clocks, so its figures are estimates until the views come from a routed bank.
Timing is at SS with the SDC's 5% derates and 40 ps of setup uncertainty,
with placement parasitics and ideal clocks.

============================== ==================== ====================
figure                         prf_bank             prf
============================== ==================== ====================
cells after synthesis          22,484               32,753
scan flops                     4,520                3,966 (15 left)
die                            103.95 x 70.74 um    499.72 x 129.60 um
core                           99.63 x 66.42 um     495.40 x 125.28 um
cell area after scan swap      3,227 um2
utilization, floorplan         53.9%
placed cells                   23,023               38,476
placed cell area               3,242 um2            4,348 um2
utilization, placed            54.2%                15.7%
SLVT share                     0.0%                 0.5%
WNS (setup)                    +140.0 ps            +0.6 ps
TNS                            0                    0
worst hold slack               +28.7 ps             +38.7 ps
runtime, synthesis             35 s                 58 s
runtime, floorplan to placed   146 s                498 s
============================== ==================== ====================

Utilization is the standard cells' area over the core less each macro and
its 2.16 um halo. The top's 15 unswapped flops are the shift-clock
generator's, which its own clocks cannot shift. The target of -62 ps (5% of
the period) is met at both levels.

Worst paths
-----------

The bank's worst path runs from ``rst_n`` (850 ps input budget) to
``u_restore/issue_index[0]``, then come the ``mnt_swap_data`` outputs from
``u_maint/read_data``. Both have over 140 ps to spare.

At the top, global placement ended at -250.8 ps (TNS -1,886 ps) and
``repair_timing`` closed it, but the margin is thin. The worst paths start in
the RTL and cross the band unregistered:

============================================ ============================================== ======== ========
start point                                  end point                                      levels   slack
============================================ ============================================== ======== ========
``u_cmd_unit/hold_young_reads`` (flop)       ``rd0_req_ready`` (output, 560 ps budget)      11       +0.6 ps
``wr0_addr[6]`` (input, 680 ps budget)       ``u_write_path/g_port[0].waiting`` (flop)      6        +0.8 ps
``u_cmd_unit/hold_young_reads`` (flop)       ``rd7_req_ready``                              11       +1.1 ps
``wr3_addr[0]``                              ``u_write_path/g_port[3].waiting``             6        +1.5 ps
============================================ ============================================== ======== ========

``rdN_req_ready`` is combinational from the command unit's hold flag through
the read arbiter of a bank (``g_bank[3].u_arbiter`` for port 0) to the pin:
11 gates and 3 buffers, 497 ps, then 152 ps in the output buffer for the wire
from the middle of the band to the port's pin. The write ports' ``waiting``
flag compares the unregistered address pin (an XOR of ``wr0_addr[6]``, 265 ps
behind its input buffer because the compare sits far from the pin) through 6
gates. Registering ``rdN_req_ready`` from the arbiters' state, and comparing
the write address after the input register, would each give the top about
half a cycle back. The RTL was not changed.

Not checked yet
---------------

No clock tree, global route, hold repair or IR analysis has been run, so
overflow and DRC are open, and the hold figures are with ideal clocks. The
bank's views carry an unbuffered clock net (428 fF on ``clk``, 202 ps of
estimated clock-tree delay). ``signoff run --early`` has not been run on the
placed databases. Scan chains are not stitched, and every SI is tied to its
own flop's QN.
