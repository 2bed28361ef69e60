The ECO's routing on copies of the third clean run
===================================================

The ECO's detailed routing was measured on copies of the bank and top builds
of ``runs/signoff_clean_3.rst``. There the bank's first round changed 75
cells and routed 146 nets again, yet the router took 37 minutes at 8
threads, and the top's first round stopped once on DRT-1231. Every run here
used 4 threads on a machine shared with other routing jobs (load 15 to 40 on
15 cores during the bank's runs, under 5 during the top's), so elapsed times
carry that noise. CPU times are given beside
them.

Markers on the clock nets' pin stubs
------------------------------------

The bank's first three iterations ended at 833, 335 and 315 markers. Those
iterations run in the router's incremental mode, which never rips up a wire
that was in the database before. Of the 335 markers left after the second
iteration (a copy of the round's input, routed that far), 301 were on the
135 clock nets that carry the tree's rules (``CTS_NDR_0`` and on, 36 nm
spacing on M1 to M3 where the layers ask for 18 nm), and 283 of those lay
more than 1 um from any new cell::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_g_entry\[11\].g_present.u_entry\/shadow_clk
        bbox = (24.7270, 56.7090) - (24.7730, 56.7360) on Layer M2

==========================================  =======
sources of the 335 markers                  markers
==========================================  =======
clock net and a rail                        206
clock net and an old net or a pin           90
clock net and a new net                     5
new net and an old net or a pin             34
==========================================  =======

The clock wires are those of the original routing, which had no marker. The
router tapers a rule's wire to the default spacing where it reaches a pin,
but a wire that it reads back from the database carries no taper, so the
stubs are checked at the rule's spacing. With the rules set aside on a copy
of the same input, the iterations ended at 490, 26, 11 and 0 markers, and
none of the 26 was on a clock net. ``eco.tcl`` now sets the rules of the
nets that keep their wires aside while it routes and puts them back before
the database is saved. New wires may then pass an old clock wire at the
layer's own spacing.

The guess that new cells land under old M1 and M2 wiring does not account
for the cost. ``check_drc`` around each of the 75 new cells found no marker
before routing, and routing again the 152 old nets whose M1, M2, V1 or V2
shapes cross a new cell, with the rules set aside as well, made the first
iteration worse (1,552 markers) and took six iterations. That change was not
kept.

DRT-1231 on the top
-------------------

The top's first round stopped with::

    [ERROR DRT-1231] Pin u_swap_engine/swapin_data\[97\]$_DFFE_PP_/SE does not have access point

No cell of the ECO abuts this flop. The nearest,
``u_swap_engine/wire16210``, is two rows above it. The cause is a wire of
the pin's own net that the router had split at a gcell line. The SE pin of
``SDFHx1_ASAP7_75t_L`` is an M2 bar 1 um long (339.277 to 340.295 um), and
its access point lies at x 340.281 um, on its right M1 stub (340.272 to
340.290 um). Net ``net11503`` reaches it on M2 with a path from 340.281 to
340.290 um and a second one from 340.290 to 340.893 um. The gcell step is
570 nm, so 340.290 um is the line of gcell 597. The third iteration starts
its workers at gcell 2 and every seventh gcell after it, 597 included. The
worker east of that line takes the pin from the wire's end but none of its
access points, and stops. The old routing of the top has 29 such wire ends
(14 on M2 pins of SDFH flops, 15 on pins of the RAMs and banks) and the
bank's has 24.

A single router pass on the round's input, with its worker edges on the
lines of the third iteration, stopped within its first batch on another of
those pins. The first pass of a run cannot take that iteration's offset of
-5, so it started at gcell 2 (``drt::step_dr 7 2 3 8 8 8 0.95 3 1`` after
``detailed_route -single_step_dr``)::

    [ERROR DRT-1231] Pin u_datapath/u_read_path/g_port\[1\].u_rsp_buffer/queue\[83\]$_DFFE_PP_/SE does not have access point
    step status 1 after 221.8 s: DRT-1231

``eco.tcl`` now routes those nets again with the round's own nets. The same
pass on the input that the new script writes (831 nets instead of 802) ran
all its workers without DRT-1231 in 948 s. It then stopped in the router's
connectivity check on ``test_clk`` and nine ``scan_in`` ports, whose pins
lie in the two gcell columns that a pass starting at gcell 2 leaves out. The
retry in a new process stays as it was.

The search stops the round when the database has no gcell grid. On a copy of
the bank whose grid had been cleared (``resetGrid``), round 1 stopped with::

    Error: eco.tcl, 655 eco: the database has no gcell grid

Bank before and after
---------------------

Both runs started from the same copy of the bank's detailed routing. Before
is the script of commit 2d52207, after is this change. The after run routed
170 nets again, the 146 of the round and the 24 that end on a pin at a gcell
line.

=========  =======================  ====================
iteration  before                   after
=========  =======================  ====================
0          833, 25:02 (98 min)      636, 4:16 (16 min)
1          335, 24:59 (99 min)      56, 4:37 (17 min)
2          315, 15:27 (59 min)      25, 0:24 (1 min)
3          3, 15:55 (59 min)        4, 0:08
4          0, 2:59 (3 min)          4, 0:00
5          -                        0, 0:38 (2 min)
router     1:24:24 (318 min)        10:06 (37 min)
stage      5,361 s                  897 s
=========  =======================  ====================

Each cell gives the markers after the iteration and its elapsed time, with
the CPU time in parentheses. The before run repeated the markers of
``runs/signoff_clean_3.rst`` exactly. Timing after the round moved by less
than 1 ps::

    before  eco_round1 ss: setup 77.1 ps, hold 26.5 ps
            eco_round1 ff: setup 189.7 ps, hold 8.0 ps
    after   eco_round1 ss: setup 77.6 ps, hold 25.8 ps
            eco_round1 ff: setup 189.2 ps, hold 8.1 ps

The saved database of the after run holds the same 135 rules on the same
nets as its input.

Top with this change
--------------------

The top's whole stage ran from its copy at 4 threads in two rounds, 4,957 s
in all, without DRT-1231. Round 1 routed 831 nets (29 of them for a wire
end on a pin at a gcell line) and round 2 routed 115 (21 such nets, which
round 1's own routing had made)::

    eco: round 1, 407 cells added or resized, 831 nets routed again
    eco_round1 ss: setup 4.0 ps, hold 31.5 ps
    eco_round1 ff: setup 230.1 ps, hold -14.3 ps
    eco: round 2, 47 cells added or resized, 115 nets routed again
    eco ss: setup 11.3 ps, hold 31.5 ps
    eco ff: setup 231.2 ps, hold 6.2 ps

=========  =====================  ===================
iteration  round 1                round 2
=========  =====================  ===================
0          3,801, 13:44 (53 min)  325, 13:57 (54 min)
1          156, 13:48 (53 min)    20, 15:23 (59 min)
2          56, 1:24 (5 min)       3, 0:14
3          4, 1:11 (2 min)        0, 0:05
4          4, 0:00                -
5          0, 0:33 (2 min)        -
router     30:43 (116 min)        29:42 (113 min)
=========  =====================  ===================

On the top the first two iterations of each round took about 14 minutes
at 4 threads whatever their markers. The first starts a worker on every tile
of a die nearly nine times the bank's, and the second took as long in every
run here. What the rules set aside save on the top was not measured. The
4.0 ps of round 1 was on the path from ``u_cmd_unit/write_block`` into
``u_bank0``, whose capture clock net ``net13306`` kept 24.5 fF where the ECO
of ``runs/signoff_clean_3.rst`` had left 28.7 fF (23.6 fF before the ECO),
so the bank's clock came 10 ps earlier. Round 2 brought it back to 11.3 ps.
No top run of the old script at 4 threads was made to compare with, and the
third clean run's figures are at 8 threads.

Iteration limit
---------------

``-droute_end_iter 8`` bounds the iterations, not their size. In this
version the first three iterations are incremental whenever any net keeps
its wires, the first starts a worker on every tile of the die, and no option
of ``detailed_route`` limits the region. The bank's after run needed six
iterations, so a limit that stopped before the sixth would have left 4
markers and stopped the stage. The first two iterations hold nearly all of
the time, and the later ones, which start workers only where markers are,
take about a minute together. The limit stays at 8.

The runs above used the routing change on the script of commit 2d52207,
before the guard bands, which close to 0 ps: the top's +6.2 ps of hold
would now take another round. Not run: a top run of the old script at 4
threads, fill and final on either level, and sign-off.

With the guard bands, at 8 threads
----------------------------------

The ECO of commit dfd8467 (guard bands, clock guard and the routing changes
above) ran at 8 threads on the bank's detailed routing from the repeat runs
(runs/repeat_1.rst, ``detC``), which began at -7.3 ps of hold at FF. It
took 23 min for two rounds, beside the CI on a shared machine, with router
passes of 8:10 and 6:02, and no DRT-1231 (36 nets ending on a pin at a
gcell line were routed again)::

    eco: round 1, 894 cells added or resized, 1714 nets routed again
    eco_round1 ff: setup 189.9 ps, hold 9.1 ps
    eco: round 2, 28 cells added or resized, 64 nets routed again
    eco ss: setup 79.2 ps, hold 29.5 ps
    eco ff: setup 189.9 ps, hold 14.0 ps
    clock guard: eco_round2 ss: 358 port registers, mean 230.7 ps, worst 15.0 ps (u_maint/read_data[1]$_DFFE_PP_/CLK at 245.7 ps), 0 over 50.0 ps

Hold at the 10 ps band costs buffers: ``flow/checks/hold_buffers.sh`` read
6.13% of the bank's standard-cell area in hold buffers (3,094 cells)
against 4.43% (2,196) in release 1.1, under the 8% limit. Fill, final and
sign-off were not run on this database. Its picture is
doc/images/eco_guard_1_prf_bank_eco.png.
