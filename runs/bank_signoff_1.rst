Bank to GDS and its first sign-off runs
=======================================

The bank was taken from ``placed.odb`` through the stages ``cts``,
``global_route``, ``detailed_route``, ``fill`` and ``final`` to
``build/prf_bank/final.gds``, and its hand-off views were written from the
final database. The whole sign-off then ran twice on it::

    make views-bank build/prf_bank/final.png NUM_CORES=8
    signoff run signoff/prf_bank.toml -j 8 --out build/bank_signoff

The first sign-off run stopped on a naming fault of the flow. The second ran
every check on a database rebuilt with that fault fixed and with a larger hold
margin. Timing in the flow is at SS and FF with the SDC's 5% derates and
propagated clocks. Paths through the checkpoint macros rest on their typical
view and are estimates.

Flow from placement to GDS
--------------------------

================ ================================================================== ==========
stage            work                                                               runtime
================ ================================================================== ==========
cts              tree on clk, macro clock buffers, SDC read again, setup and hold   84 s
                 repair at SS and FF together, legalization
global_route     route on M2 to M6, repair on global-route parasitics, route again  245 s
detailed_route   refused on overflow or far-off slack, then route and extraction    4,702 s
fill             fillers of all three flavours, supply check                        24 s
final            database, DEF, SPEF and GDS with the kit's cell layouts            19 s
views            abstract LEF and one Liberty view for each of SS, TT and FF        84 s
================ ================================================================== ==========

Runtimes are from the second build at 8 threads. The stages up to placement
took 216 s more, and the whole build 90 minutes.

The tree builder puts clock gates and macros on a tree of their own, so the
four macro clock pins leave the clock net during the build. Each macro then
hangs on a BUFx12f fed from the net two levels above the leaf buffer of the
nearest ungated flops. One level up with a BUFx6f it came 42 ps after the
flops at SS, and two levels up it lies within 5 ps of their mean. The 64 gated
branches balanced against the 424 free flops within 24 ps at SS, and sign-off
reads 31 ps of skew at the registers and 18 ps at the port registers. The
180 ps of "setup skew" in the tool's tree report is the clock gate check
between a flop and an ICG clock pin, which sits early in the tree, not skew
between registers.

Every SI is still tied to its own flop's QN. Hold repair leaves those 4,520
loops alone. At a 15 ps margin with the loops included, repair had found
6,373 endpoints, two thirds of them loops, and put in 4,766 buffers. Sign-off
times the loops in shift and capture and finds them met.

Timing
------

Worst slack in the flow, in ps. TNS is 0 at every step.

=========================== ========= ========= ========= =========
step                        setup SS  hold SS   setup FF  hold FF
=========================== ========= ========= ========= =========
placed (ideal clocks)       +140.0    +28.7     +239.2    +0.6
tree built, before repair   +106.4    -13.1     +227.4    -19.4
after the cts stage         +76.7     +29.9     +212.8    +9.0
global route, before repair +75.5     +10.6     +196.1    -9.5
after global route          +72.9     +31.9     +202.1    +6.8
after detailed route (RCX)  +82.0     +29.7     +192.2    +5.8
=========================== ========= ========= ========= =========

The last row equals sign-off's own figures (+81.5 ps setup at SS, +5.8 ps hold
at FF in every mode). The worst hold path in every mode is the flash copy from
an active flop to its shadow, and the worst setup path starts at ``rst_n``.
Repair put in 1,565 hold buffers after the tree and 193 after global routing,
which is 3.59% of the standard-cell area (limit 8%)::

    hold_buffers: PASS prf_bank 3.59% of standard-cell area in hold buffers (limit 8%)

Routing
-------

Global routing had no overflow before or after repair. Antenna checks found
nothing, since the ASAP7 technology LEF has no antenna rules. Detailed routing
ended with no violations.

The first detailed route ran at the stock layer adjustment of 0.25, where
global routing filled M2 to 52% and M3 to 44%, and most markers lay on M2
(eolKeepOut, shorts) and M3 (spacing). The adjustments now reserve more of the
lower layers (0.6 on M2, 0.45 on M3, 0.3 on M4, 0.2 above), which moved over
40% of the M2 demand to M4 to M6 for 1% more wire. That first route was
stopped by a signal (status -15) in its fifth iteration. It had been
converging, not stalled::

    [INFO DRT-0199]   Number of violations = 1994.
    [INFO DRT-0199]   Number of violations = 1798.
    [INFO DRT-0199]   Number of violations = 91.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    stage detailed_route: failed with status -15

======================= ============== ============== ==============
iteration               0.25 each      new, run 1     new, run 2
======================= ============== ============== ==============
0                       10,699         7,722          7,740
1                       1,994          1,283          1,446
2                       1,798          908            1,221
3                       91             12             45
last                    stopped        0              0
detailed route time     over 88 min    74 min         78 min
======================= ============== ============== ==============

The new adjustments saved about a fifth of the first three iterations' time,
and detailed routing is still most of the build.

First sign-off run
------------------

The verdict was ``SIGNOFF FAIL``. Timing, clocks, electrical, placement,
routing, grid, macros, DRC and LVS passed their own items, but every check that
needs the final netlist stopped in Yosys::

    ERROR: Cannot add cell `\u_ckpt_ram0/u_ckpt_ram0_u_regfile_clock3218' because
    a signal with the same name was already created

``insert_buffer`` had been given one name for the macro clock buffer and for
its net, so the written netlist declared both. OpenSTA read the same clash in
the SPEF, so the two nets had no parasitics (STA-1652, 480 warnings in the
flow), and sign-off found them unannotated::

    fail SS: 2 of 23823 loaded nets have no or partial parasitics (unrouted or open?):
    u_ckpt_ram0/u_ckpt_ram0_u_regfile_clock3218, u_ckpt_ram1/u_ckpt_ram1_u_regfile_clock3219

The buffer and its net now have separate names (``macro_clock_buffer``,
``macro_clock``). Hold repair in the same run had left +1.8 ps at FF, and flat
timing at the top is expected to read hold a few ps worse than the block
alone, so the hold margin went from 8 to 12 ps for the second build.

Second sign-off run
-------------------

The verdict was again ``SIGNOFF FAIL``. Equivalence with the synthesised
netlist and with the RTL, crossings and power now run and pass. The failures
are these:

============ ======================================================================= ================================
check        tool's line                                                             cause
============ ======================================================================= ================================
ir           ``drop/VDD 0.69043 % (at most 0.6), 4.83 mV at u_ckpt_ram1/u_regfile``   macro power 8.9 of 12.7 mW
             ``drop/VSS 0.65257 % (at most 0.6)``
structure    ``4 constant outputs ... scan_out[0] ...``, ``4 unread inputs ...       chains not stitched
             scan_in[0] ...``
gatesim      ``synth/test=bist,ram_fault=...: BENCH FAIL cycle 884 ... expected       on both netlists, not the RTL
             80000201, got 80000200``
record       ``runs/signoff.csv has no row for prf_bank``                            no recorded run yet
============ ======================================================================= ================================

The first three are on the pending list. The other 19 failed checks fail only
on a pending row under which nothing fails now (``nothing fails under the
pending row prf*:slack: remove the row``): the rows name both levels, and the
bank now passes them.

==================== ============ ============
figure               run 1        run 2
==================== ============ ============
setup, SS (ps)       +79.9        +81.5
hold, FF (ps)        +1.8         +5.8
hold buffers         703          1,758
cell area (um2)      3,496        3,573
placed cells         24,015       25,070
utilization          60.3%        61.5%
wire length (um)     162,869      163,631
router violations    0            0
DRC (judged)         0            0
power, TT (mW)       not run      12.72
IR drop, VDD         not run      0.69%
==================== ============ ============

The DRC deck ran on 36 of the die's 88 windows, and 14,811 markers in 13 rules
that stock blocks also break were not judged. The checkpoint macros have no
layout, so DRC and LVS take them as their LEF pins.

Not checked
-----------

The drop was not mended. It peaks on the east macro's pins, so more M5 straps
over the macros, or M6 supply pins nearer them, are the first thing to try.
The BIST fault-injection failure was not diagnosed. The views from the final
database were written but not yet read by the top's placement, and the top's
flat timing with the bank was not run. The FF library's XOR and XNOR timing
groups differ from the SS library's in RVT (STA-1111), so those few cells lose
arcs at FF when both corners are loaded in one session. Sign-off times one
corner a session and is not affected.
