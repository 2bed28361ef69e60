The top with repeaters at the bank outputs and port hold delay on its branch
===========================================================================

The top of ``runs/top_route_10.rst`` missed sign-off on two items. Setup at
SS read -10.8 ps from ``wr2_addr[4]`` into
``u_datapath/u_write_path/g_port[2].waiting``, and one bank output read 0.02
to 0.43 fF over the views' 40 fF. Flat timing read -25.0 ps on the same
input. The top was built again from placement with the flow of commit
fb69b17 (RTL of commit 13bde17, the bank of ``runs/bank_signoff_4.rst``), at
8 threads::

    make NUM_CORES=8 route-top build/prf/final.png

The settings that only the resize, global-route and ECO stages read, and the
ECO's changes that the bank's settings leave idle, did not alter the stages
before them, so those stamps were renewed by hand (the top's stages before
``resize``, the bank's ``resize``, ``global_route`` and ``eco``). A clean
build reruns them.

Input hold against input setup
------------------------------

Each write address feeds two branches. The input register
``g_port[w].addr`` is a short path and the hold check at FF binds it. The
compare against the pending read addresses into ``g_port[w].waiting`` and
``wait_read`` is a long path behind the 680 ps budget, which setup at SS
binds. The ECO's port hold pass put its BUFx2 on the port's stem, ahead of
both branches, so the register's hold was paid for by the compare's setup.

Why so many inputs need hold delay shows in the input paths at FF on the
final extraction of ``runs/top_route_10.rst``. The SDC launches every input
from the reference pin that ``at_mean_arrival clk`` picks, at its early
arrival, and the register captures at its late arrival. Of 3,177 input
paths, the capture clock came 15.3 to 67.0 ps after the reference (median
41.8 ps)::

    302.2 ^ u_datapath/u_read_path/g_port[4].u_rsp_buffer/queue[167]$_DFFE_PP_/CLK   (reference, early)
    354.7 ^ u_datapath/u_write_path/g_port[1].data[15]$_DFFE_PP_/CLK                 (capture, late)

Some 32 ps of that is the 5% derate on both sides of about 320 ps of
insertion, which no common path credit takes back between the reference pin
and the register. The rest, median about 10 ps, is the registers' own lateness
against the reference. The tree cannot remove the first part. The second
is within the tree's balance, so the inputs are left to the hold repair.

The ECO (commit fb69b17, then 56aa6fc) now puts the delay on the branch that
needs it. For each input under the port hold margin it walks the short path
back from the register and takes the first input pin whose own setup slack
has room, so a data register whose D pin also carries a long enable path gets
its delay ahead of the input multiplexer (``_4337_/A1`` for
``g_port[1].data[44]``). Commit 56aa6fc also gives each pin as many buffers as
its deficit needs.

Both branches of ``wr2_addr[4]``, each corner timed alone on the final
extraction:

====================================  ===========  ===========  ===========  ===========
endpoint                              setup SS     hold FF      setup SS     hold FF
                                      route 13     route 13     route 14     route 14
====================================  ===========  ===========  ===========  ===========
``g_port[2].addr[4]`` (register)      +215.2       +30.2        +226.7       +26.8
``g_port[2].waiting`` (compare)       -10.8        +87.1        +27.8        +73.8
``g_port[2].wait_read[0]`` (compare)  -5.5         +95.1        +39.7        +82.4
====================================  ===========  ===========  ===========  ===========

Capacitance at the bank outputs
-------------------------------

The bank outputs drive the band's long wires against the views' 40 fF. The
flow's placement estimate read these nets far lower than the routes. On the
top of ``runs/top_route_10.rst`` the 808 bank outputs read, at detailed
routing, up to 2.64 times their placement estimate (bank 2's read data, nine
loads, 64.0 fF against 24.2 fF), and 23 of them over 40 fF. The ECO buffered
those it saw, but it saw none in its later rounds: with the SS and FF scenes
loaded together, ``report_check_types -max_capacitance`` listed no pin and
``sta::max_capacitance_violation_count`` gave 0, while one scene alone read
``u_bank0/mnt_swap_data[61]`` at 40.02 fF. Sign-off's FF extraction read
1.9% more than the flow's on ``u_bank2/rdp0_data[28]`` (40.43 against 39.68
fF).

The repair is now planned (``flow/scripts/resize.tcl``, settings in
``flow/prf/settings.tcl``). After global placement every bank output whose
estimate, times the routed factor of 2.64, passes 40 fF less a 5% margin
(14.4 fF on the estimate) gets a BUFx4 beside its pin, which then drives the
long wire. Its own limit is 184 fF. Global routing's repair keeps the ECO's
20% slew margin and the 5% capacitance margin, and the ECO sums each bank
output's load itself against 38 fF in every scene::

    resize: 454 bank outputs over 14.4 fF on the estimate get a repeater

============================================  ==============  ==============
final extraction, flow's own, SS              route 13        route 14
============================================  ==============  ==============
largest bank output load                      40.02 fF        28.02 fF
bank outputs over 38 fF                       8               0
sign-off electrical                           fail, 40.43 fF  pass
============================================  ==============  ==============

The largest loads left are the four ``u_bank3/scan_out`` nets (25.5 to 28.0
fF), whose estimates stayed under 14.4 fF.

Stages
------

From the stages' logs (SS and FF loaded together), against
``runs/top_route_10.rst``:

==================================  ================  ================
after                               route 13          route 14
==================================  ================  ================
tree, setup SS / hold FF            +10.1 / +11.3     +10.1 / +11.3
global route, unrepaired            -98.1 / -78.4     -143.5 / -60.5
global route, repaired              -18.2 / -22.3     -8.2 / -6.4
detailed route                      -25.5 / -47.8     -60.3 / -43.3
ECO                                 -11.4 / +8.6      +15.9 / +1.0
ECO rounds, time                    4, 4,180 s        1, 1,255 s
==================================  ================  ================

Detailed routing's worst setup path was ``u_cmd_unit/write_block`` into
``u_bank0`` (-60.3 ps), as in earlier builds, and the ECO's first round
closed it. The round buffered 21 nets for slew, split one clock leaf, gave
147 register inputs a port hold buffer and routed to 0 markers, and no miss
was left for a second round.

Sign-off and checks
-------------------

The whole run ``signoff run signoff/prf.toml -j 8 --record`` ended in SIGNOFF
FAIL, 27 passed, with slack and electrical failing only on their pending
rows, under which nothing failed any more::

    FAIL  electrical   25 of 26 items passed, 1075 s
            fail pending/*: nothing fails under the pending row prf:electrical: remove the row
    FAIL  slack        72 of 73 items passed, 1076 s
            fail pending/*: nothing fails under the pending row prf:slack: remove the row

Setup was +15.9 ps at SS (func and bist), hold +0.96 ps at FF (shift and
capture), power 80.96 mW on the functional peak with the bank's new sign-off
(13.58 mW a bank), IR drop 1.420%, 39,336 placed cells. The project's checks
on the same databases passed except flat timing:

================  ==========================================================
check             result
================  ==========================================================
hold_buffers      PASS, top 4.60% (2,951 cells), bank 4.32%
slvt_share        PASS, top 1.9%, bank 0.5%
chains            PASS
shift_skew        PASS, 70.9 ps (group 4, SS)
shift_ir          PASS, top 0.505%, bank 0.057%
scan_shift        PASS, 4,142 frames, planned and with random ``scan_en``
bist_netlist      PASS, six runs, exactly the two planted macros fail
reset_xsim        PASS
flat_timing       FAIL, setup +1.6 ps at SS, hold -2.8 ps at FF
================  ==========================================================

Flat timing failed on five write data inputs of port 1 at FF::

    Startpoint: wr1_data[32] (input port clocked by clk)
    Endpoint: u_datapath/u_write_path/g_port[1].data[32]$_DFFE_PP_
     287.2  287.2   clock network delay (propagated)
      11.4  383.1 v port_hold16793/Y (BUFx2_ASAP7_75t_R)
     370.1  370.1   clock network delay (propagated)
             -2.8   slack (VIOLATED)

The flat reference arrived at 287.2 ps, 15.7 ps before the top's own
(302.9 ps with the bank views, FF timed alone), and these registers had one
port hold buffer each, which left them at +12.9 to +15.2 ps at the top
against the margin of 20. Commit 56aa6fc sizes the delay to the
deficit, about 11 ps a buffer at FF.

The ECO again
-------------

The ECO stage ran again from the same detailed routing with commits 56aa6fc
and 5bd7dc9 (RTL of commit 13bde17, top-route-15 in ``runs/runs.csv``). The
first version of the sizing changed little by itself: after the first
round's routing the five inputs of ``g_port[1]`` were again between +12.9 and
+15.2 ps, and with no other miss the stage had ended. A round's routing
moves the slack of the inputs it delayed, so commit 5bd7dc9 runs another
round while inputs stay under the port hold margin::

    eco: round 1, setup misses 1, hold misses 1, 117 slew and 0 capacitance misses at the limits
    eco: 147 register inputs under the port hold margin, 150 delay buffers at 147 pins
    eco: round 2, setup misses 0, hold misses 0, 0 slew and 0 capacitance misses at the limits, 25 inputs under the port hold margin
    eco: 25 register inputs under the port hold margin, 25 delay buffers at 25 pins
    eco: round 3, setup misses 0, hold misses 0, 0 slew and 0 capacitance misses at the limits, 2 inputs under the port hold margin
    eco: 2 register inputs under the port hold margin, 2 delay buffers at 2 pins
    eco ss: setup 16.0 ps, hold 31.0 ps
    eco ff: setup 226.2 ps, hold 0.9 ps

Every round routed to 0 markers. The stage took 3,668 s, of which each
round's routing of a few nets took 8 to 14 minutes of the router's passes
over the whole top, fill 128 s. The first round's 147 pins took their
buffer ahead of the data register's multiplexer where the D pin had no
setup room (``_4337_/A1`` for ``g_port[1].data[44]``).

The whole sign-off ``signoff run signoff/prf.toml -j 8 --record``, with the
rows of ``prf:slack`` and ``prf:electrical`` taken out of
``signoff/pending``, ended::

    PASS  electrical   25 of 25 items passed, 991 s
    PASS  slack        72 of 72 items passed, 992 s
    SIGNOFF PASS prf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ==============  ==============  ==============
figure                           route 13        route 14        route 15
===============================  ==============  ==============  ==============
setup, SS (sign-off)             -10.8 ps        +15.9 ps        +16.0 ps
hold, FF (sign-off)              +8.6 ps         +0.96 ps        +1.0 ps
electrical (sign-off)            fail, 40.43 fF  pass            pass
flat setup, SS                   -25.0 ps        +1.6 ps         +1.5 ps
flat hold, FF                    +4.3 ps         -2.8 ps         +1.0 ps
power, functional peak           73.9 mW (all)   80.96 mW        80.97 mW
IR drop, functional peak         1.335%          1.420%          1.420%
hold buffers, top                5.60%           4.60%           4.64%
placed cells, top                39,486          39,336          39,373
sign-off verdict                 FAIL, 27        FAIL, 27        PASS, 29
===============================  ==============  ==============  ==============

Route 13's power and IR averaged the whole workload run (``runs/power_peak.rst``).
The project's checks all passed on route 15 with the bank of
``runs/bank_signoff_4.rst``: hold buffers 4.64% (2,981 cells) and 4.32%,
SLVT 1.9% and 0.5%, chains, shift skew 70.9 ps (group 4, SS), shift IR
0.505% and 0.057%, the shift simulation planned (4,142 frames) and with
random ``scan_en`` (4,180 frames, 8,362 changes), the netlist BIST (six runs,
exactly ``u_bank0.u_ckpt_ram0`` and ``u_ctx_ram1`` failing with their
faults), the four-state reset simulation, and flat timing (setup +1.5 ps,
hold +1.0 ps). The flat worst hold is now inside the top
(``g_port[2].reading_bank[0]`` into ``return_bank[0]``, +1.2 ps in func),
and the worst input +3.7 ps (``wr1_data[62]``).

Both branches of ``wr2_addr[4]`` on route 15: the register +226.6 ps of setup
at SS and +27.5 ps of hold at FF, ``g_port[2].waiting`` +27.7 ps and +74.6 ps.

.. image:: ../doc/images/prf_final.png

The picture is route 15's final layout.

Not done here
-------------

These builds renewed stamps by hand, as said above, so they are not the
clean ``make signoff`` that signs the block off. The hold margin at FF is
thin at both levels of timing (+1.0 ps at sign-off, +1.0 ps flat), because
the ECO repairs hold, to its margin of 8 ps, only in a round that starts
with a miss, and its first round's repair ended at +1.0 ps at FF on the
flow's extraction; only the port inputs are held to their 20 ps. The
planned repeaters use a routed factor measured on one build. The ECO's
rounds each cost a full pass of the router over the top, 8 to 14 minutes,
however few nets changed.
