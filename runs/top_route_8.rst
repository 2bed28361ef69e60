The top rebuilt from the tree with buffered shift clocks
========================================================

The causes found on the top of ``runs/top_route_7.rst`` were fixed in the
tree and stitching stages (commit e438feb), and the top was built again from
its placement, which did not change, at 8 threads::

    make NUM_CORES=8 route-top build/prf/final.png

- Each shift clock leaves its gate through a BUFx4 beside the gate, ahead
  of the clock-net repair and the balancing of the banks' pins.
- The test clock's registers more than 20 um from its five gates are moved
  beside them before the tree (``u_reset_sync/stage1``, ``u_reset_sync/q``
  and ``scan_frame``, 106.5 to 111.9 um each).
- The lockup latches' clock buffer hangs on the net above their leaf
  buffer.

The first try stopped in scan stitching with ``EST-0104 inconsistent
parasitics state``: the latches' clock pins had moved to another net
after the last estimate. The stage now estimates again after the move.
``scan_stitch.tcl`` also serves the bank, which has no lockup latches, so
the bank's stitching stamp was renewed by hand.

.. image:: ../doc/images/prf_final.png

The picture is this run's final layout (``layout_boxes.tcl`` and
``layout_picture.py`` on ``build/prf/final.odb``).

Stage results, in ps, from each stage's log (SS and FF loaded together, as
the flow repairs), against ``runs/top_route_7.rst``:

========================  =========  =========  =========  =========  ============================
after                     setup, SS  hold, SS   setup, FF  hold, FF   runs/top_route_7.rst, SS / FF
========================  =========  =========  =========  =========  ============================
tree and repair           +12.5      +36.7      +191.1     +11.1      +11.1 / +8.4
scan stitching            -49.8      +33.9      +195.5     +12.1      -38.1 / +12.1
global routing, before    -93.1      -0.8       +161.8     -82.9      -246.4 / -73.2
global routing, repaired  -32.0      +20.3      +149.1     -41.6      -34.7 / -37.0
detailed routing          -17.1      +14.9      +181.0     -26.3      -79.2 / -42.7
ECO round 1               +14.4      +32.9      +207.5     -7.9       +8.2 / -27.8
ECO round 2               +17.4      +32.9      +207.6     +3.3       +8.8 / -0.9
========================  =========  =========  =========  =========  ============================

The ECO stopped after its second round with nothing left to repair (480
and 171 cells added or resized, each round routed to 0 markers). The stages
took 632, 179, 1,467, 1,830, 3,302, 194 and 79 s.

Hold buffers, counted by name in each stage's database:

===========================  ==========  =====================
after                        this run    runs/top_route_7.rst
===========================  ==========  =====================
tree and repair              1,511       3,125
scan stitching               1,666       3,199
global routing               4,324       6,336
final                        4,660       6,803
===========================  ==========  =====================

Before repair, global routing still read -82.9 ps of hold at FF, now from
bank 1 and the scan inputs into the top's registers in the shift clocks::

    Startpoint: scan_in[2] (input port clocked by shift_clk4)   Endpoint: u_datapath/u_read_path/g_port[2].u_rsp_buffer/queue[247]$_DFFE_PP_   -82.9
    Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by shift_clk1)   Endpoint: u_datapath/u_read_path/g_port[2].u_rsp_buffer/rsp_data[10]$_DFFE_PP_   -70.6

The tree balances the banks' pins against the top's registers at SS only
(``cts_top.tcl``, the bank's SS latency file). At FF the banks' shift
groups start at 380.1 to 417.0 ps and the top's at 418.7 ps (shift_skew
below), so capture paths out of the banks still need hold buffers.

Project checks
--------------

On this run's final databases and the bank of ``runs/bank_signoff_4.rst``
(``flow/checks/*.sh``, as ``make signoff`` runs them):

=============  ====================================================================  ======
check          result                                                                status
=============  ====================================================================  ======
hold_buffers   bank 4.32%, top 7.09% (4,660 buffers, 342.4 of 4,828.0 um2)           PASS
slvt_share     bank 0.5%, top 1.5%                                                   PASS
chains         16 chains, lockup latch at every crossing                             PASS
scan_shift     4,142 frames, 44,210 scan_out bits, 110,230 cell checks              PASS
shift_ir       top 0.554% at 1.25 times the shift power (limit 2.25%)               PASS
reset_xsim     23 control outputs known in every sample                              PASS
shift_skew     129.5 ps (group 4, SS; scan_lockup_3 at 855.0 ps, earliest register  FAIL
               u_swap_engine/port_data[165] at 725.5 ps); 111.2 ps at FF; banks'
               groups 35.6 ps
flat_timing    setup +9.8 ps at SS; hold -5.0 ps at FF in func and bist from         FAIL
               wr1_data[52] into the write path; 1 pin over the slew limit at SS
               (u_swap_engine/place12500/A, 343.0 ps)
=============  ====================================================================  ======

Sign-off
--------

``signoff run signoff/prf.toml -j 8 --record --out build/signoff/prf``,
with the rows ``prf:electrical`` and ``prf:clocks`` of
``runs/top_route_7.rst`` taken out of the pending list beforehand, since
their causes were fixed. A first ``--only electrical,clocks`` run was
stopped before its timing ended to save the time::

    PASS  lvs          7 of 7 items passed, 957 s
    FAIL  electrical   13 of 25 items passed, 1429 s
            fail capacitance/func/SS: 4 pins over; worst u_bank2/rdp0_data[28] 45.17 fF (at most 40), u_bank0/mnt_swap_data[47] 44.07 fF (at most 40)
            fail capacitance/func/FF: 6 pins over; worst u_bank2/rdp0_data[28] 45.7 fF (at most 40), u_bank2/rdp0_data[39] 44.23 fF (at most 40)
    PASS  slack        72 of 72 items passed, 1429 s
    PASS  drc          3 of 3 items passed, 2015 s
    FAIL  clocks       28 of 32 items passed, 2067 s
            fail slew/func/TT: 113.65 ps (at most 60), u_datapath/u_read_path/g_port[6].return_second$_DFF_P_/CLK; 5 of 3997 pins over
    SIGNOFF FAIL prf (not signed off): 27 passed; failed: clocks, electrical

The slew misses of ``runs/top_route_7.rst`` are gone: no pin is over the
slew limit in any mode, and the test clock's registers are no longer among
the clock slew misses. Two new misses took their place:

- Capacitance: the bank views' 40 fF output limit. The ECO's second round
  began with 6 capacitance misses, and its closing test counted setup,
  hold and slew misses but not capacitance, so the stage ended after that
  round. ``eco.tcl`` now counts capacitance misses in both tests; that
  change has not been run, and it makes the top's ECO stage stale. Its
  bank stamp was renewed by hand: the bank's ECO began with 0 capacitance
  misses and its sign-off's electrical check passes, so the bank takes the
  same path.
- Clock slew at TT on the five registers of ``clknet_leaf_13_clk_top``
  (a BUFx8, five registers between x = 218 and 264 um, and a CTS dummy
  load), the leaf from which stitching moved bank 2's lockup latches to the
  net above. The cause was not analysed in this run.

Both went into the pending list for the next run. Worst slack by mode and
corner, from the run's ``setup.rpt`` and ``hold.rpt``:

=============  ============  ============  ============  ============
mode           setup, SS     setup, FF     hold, SS      hold, FF
=============  ============  ============  ============  ============
func, bist     +17.4 ps      +208.1 ps     +34.7 ps      +8.1 ps
shift          +59.5 ps      +273.0 ps     +32.9 ps      +8.4 ps
capture        +414.3 ps     +543.4 ps     +32.9 ps      +8.4 ps
=============  ============  ============  ============  ============

Other figures from the run's report: 33,179 cells at synthesis, 40,699
placed, cell area 4,828 um2, 74.5 mW, wire length 651,070 um.

Open
----

- Sign-off's electrical (capacitance) and clocks (one leaf's slew at TT)
  checks, above.
- Shift skew: bank 0's lockup latches still come 129.5 ps after the
  group's earliest register at SS (143.6 ps in runs/top_route_7.rst, with
  the buffer fed from the leaf).
- Flat timing's hold at FF from the write ports, and the balance of the
  banks' pins at FF: the tree balances at SS only.
- After this run, commit 90a504e made the shift clock buffers use the tree
  stage's existing ``delay_net`` procedure (the same cells and names) and
  commit 6b13d9a made the ECO count capacitance misses. Neither was run, so
  the top's tree and ECO stages are stale against the recorded databases.
