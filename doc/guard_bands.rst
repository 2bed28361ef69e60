Guard bands
===========

The flow closes every figure that sign-off or a project check judges to a
margin inside the limit, not to the limit. Another layout of the same
commit, or sign-off's own extraction and modes, can then move the figure by
the margin without a failure. The margins are set once, in
``flow/guard_bands.tcl``, and the stages read them from there.

======================  =========================================  ==========  ==============================================
figure                  limit                                      guard band  measured by the flow
======================  =========================================  ==========  ==============================================
setup slack, SS and FF  0 ps (sign-off, ``flat_timing``)           10 ps       ECO, every round and at its end, both levels
hold slack, SS and FF   0 ps (sign-off, ``flat_timing``)           10 ps       ECO, every round and at its end, both levels
port register arrival   62.5 ps from the port mean (``clocks``)    50 ps       after the clock tree and every ECO round
shift group skew        100 ps (``shift_skew``)                    85 ps       top, after the clock tree and every ECO round
======================  =========================================  ==========  ==============================================

A stage that ends outside a guard band stops with the figure and the
register or path that sets it.

Setup and hold
--------------

Two effects set the margin. The first is the spread between layouts of one
commit. The rebuild of release 1.1 (runs/rebuild_release_1_1.rst) read
sign-off hold at FF of +1.5 ps in the bank against +8.0 ps in the release,
6.5 ps apart, and setup at SS of +5.4 ps at the top against +12.3 ps, 6.9
ps apart. Both runs closed to 0 ps in the ECO: the rebuild's bank began the
ECO at +1.3 ps of hold and was not repaired, so the spread came through to
sign-off.

The second is the difference between the flow's figures and sign-off's.
The ECO times the ``impl`` mode, with both sides of every clock
multiplexer, on its own extraction, and sign-off times each mode on a fresh
one. In the runs below the flow's setup was 0 to 1.5 ps below
sign-off's and its hold 0 to 5.7 ps below it:

=====================================  ==============  ===============
run                                    flow (ECO end)  sign-off
=====================================  ==============  ===============
signoff_clean_1, top setup SS          +7.7 ps         +7.8 ps
signoff_clean_1, top hold FF           +2.5 ps         +8.2 ps
signoff_clean_1, bank hold FF          +2.7 ps         +7.6 ps
signoff_clean_3, bank setup SS         +77.1 ps        +77.0 ps
signoff_clean_3, bank hold FF          +8.0 ps         +8.0 ps
signoff_clean_3, top setup SS          +12.3 ps        +12.3 ps
signoff_clean_3, top hold FF           +6.6 ps         +8.2 ps
signoff_clean_4, bank setup SS         +15.9 ps        +16.5 ps
signoff_clean_4, bank hold FF          +10.8 ps        +10.8 ps
signoff_5, top setup SS                +13.4 ps        +14.9 ps
signoff_5, top hold FF                 +12.6 ps        +13.5 ps
=====================================  ==============  ===============

Flat timing across both levels read up to 2.0 ps below sign-off's setup
(+10.3 against +12.3 ps in runs/signoff_clean_3.rst, +12.9 against +14.9
ps in runs/signoff_5.rst) and up to 3.2 ps below the top's hold (+10.3
against +13.5 ps in runs/signoff_5.rst), 2.3 ps below the flow's own
figure there. A guard band of 10 ps on the flow's own figures therefore
leaves sign-off at least 10 ps and flat timing at least 8 ps of setup,
sign-off at least 10 ps of hold and flat timing, in the runs so far, at
least 7 ps. The ECO repairs to 15 ps of setup
and 14 ps of hold, since the router's new wires take a few ps back, and
runs another round while either figure is under its band.

Clock arrivals
--------------

Sign-off holds every register on a port path within 5% of the period
(62.5 ps) of the mean arrival over those registers, and the scan
specification holds each shift group within 100 ps. In release 1.1 the
worst port register lay 34.8 ps from the mean at SS and the worst group
read 70.8 ps (runs/signoff_clean_3.rst). In its rebuild one register that
the ECO's clock-slew repair had moved to a buffer of its own read 73.6 ps
and its group 106.5 ps, so a single clock edit moved a register by about
40 ps.

The flow measures both figures with ``flow/scripts/clock_guard.tcl`` after
the clock tree (on the placement estimate) and after every ECO round (on
the round's extraction). It takes the port registers as the registers
reached from the data inputs and those reaching the outputs, and takes each
bank's registers in a shift group as the bank's clock pin plus the spread
of its timing view's latency file. On the final layout of release 1.1 it
read the same figures as sign-off and ``shift_skew`` within 2.2 ps:

==============================  =========  ==========  ==========================
figure, release 1.1 layout      flow, cts  flow, eco   sign-off / ``shift_skew``
==============================  =========  ==========  ==========================
top port register, SS           37.9 ps    35.0 ps     34.8 ps
top port register, FF           22.0 ps    25.9 ps     26.0 ps
shift groups 0 to 3, SS         34.0 ps    34.0 ps     31.8 ps
shift group 4, SS               54.1 ps    70.8 ps     70.8 ps
bank port register, SS          --         16.8 ps     13.0 ps
==============================  =========  ==========  ==========================

In the bank the flow takes the mean over the port registers and sign-off
over all 4,520 registers, so the flow reads 3.8 ps more. The ECO's last
extraction is the final layout's clock network, since the fill adds no
clock wire, so the bands need cover only the difference from sign-off and
its typical corner, which lies between SS and FF (66.7 ps at TT where SS
read 73.6 ps in the rebuild). Bands of 50 ps and 85 ps leave 12.5 ps and 15
ps for these.

The ECO's clock-slew repair places and sizes each new leaf buffer against
the port mean: four cells (BUFx4, BUFx6f, BUFx8 and BUFx12f) at four points
between the parent net's driver and the registers, on the estimate of the
changed nets, and keeps the choice nearest the mean. The stage stops with
the registers named when no choice holds the band.
