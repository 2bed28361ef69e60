The top rebuilt from scan stitching with a split leaf and port hold buffers
===========================================================================

The top of ``runs/top_route_9.rst`` was built again from scan stitching
with the flow of commit cca9846 (RTL of commit 13bde17, the bank of
``runs/bank_signoff_4.rst``), at 8 threads::

    make NUM_CORES=8 route-top build/prf/final.png

Against that run:

- Stitching writes the chain description last, with each lockup latch's
  cell as its repairs left them (commit 7a85213). A first try with the
  latches ``dont_touch`` stopped stitching at once (ODB-0369 on connecting
  their pins; commit 8db9c71, taken back).
- The ECO's first round gives registers over 85 ps of clock slew at SS a
  leaf buffer of their own, fed from the net above their leaf buffer
  (``eco_clock_slew_limit`` in ``flow/prf/settings.tcl``): two clusters of
  ``clknet_leaf_13_clk_top``, three and two registers.
- Each ECO round but the last gives functional inputs under 20 ps of hold
  slack a BUFx2 at the port (``eco_port_hold_margin``).

The tree and global routing are those of ``runs/top_route_9.rst``: the same
databases came out of stitching, global routing (-18.2 ps SS, -22.3 ps FF
hold after repair) and detailed routing (-25.5 ps SS, -47.8 ps FF hold).
The settings changes above are read only by ``eco.tcl``, so the stamps of
the top's stages before the ECO, and of the bank's ECO, whose settings have
none of them, were renewed by hand.

.. image:: ../doc/images/prf_final.png

The picture is this run's final layout (``layout_boxes.tcl`` and
``layout_picture.py`` on ``build/prf/final.odb``).

ECO
---

From the stage's log (SS and FF loaded together):

=================  =========  =========  =========  =========  ====================================
after              setup, SS  hold, SS   setup, FF  hold, FF   cells added or resized, port buffers
=================  =========  =========  =========  =========  ====================================
detailed routing   -25.5      +20.8      +212.8     -47.8
round 1            +2.9       +32.1      +214.5     -7.0       579, 157 inputs
round 2            -12.8      +32.5      +214.4     +8.6       171, 47 inputs
round 3            -11.4      +32.5      +214.4     +8.6       12, 3 inputs
=================  =========  =========  =========  =========  ====================================

Round 4 repairs slew and capacitance only, and found none, so the stage
ended after round 3 with its setup miss. Every round routed to 0 markers. The stage took 4,180 s, fill 143 s and
the final stage 50 s.

The port hold buffers cost the write address inputs their setup: each BUFx2
adds about 30 ps at SS. ``wr2_addr[4]`` into
``u_datapath/u_write_path/g_port[2].waiting`` read +2.9 ps after the first
round, ``wr2_addr[2]`` -12.8 ps after the second, and the stage ended at
-11.4 ps, with ``wr2_addr[4]`` behind two port buffers and a hold buffer
ahead of its input buffer. The setup repair of round 3 did not recover it,
and round 4 repairs only slew and capacitance. Commit 4f9802e gives an input
a port buffer only where its setup slack at SS has 50 ps of room; tried on
this run's ECO database, no input qualifies there. That change has not run
as a stage, so the top's ECO stage is stale against these databases.

Project checks
--------------

On this run's final databases and the bank of ``runs/bank_signoff_4.rst``
(``flow/checks/*.sh``, as ``make signoff`` runs them):

=============  ====================================================================  ======
check          result                                                                status
=============  ====================================================================  ======
hold_buffers   bank 4.32%; top 5.03% counting repair_timing's hold buffers (3,267),  PASS
               5.60% with the flow's own delay cells for hold (3,590: 116 scan
               input delay cells and 207 port hold buffers, counted since commit
               b847e02)
slvt_share     bank 0.5%, top 1.8%                                                   PASS
chains         16 chains, 1,377 or 1,378 cells (0.07%), lockup latch at every        PASS
               crossing, descriptions agree with the netlists
shift_skew     69.5 ps worst (group 4 at SS, u_cmd_unit/hold_young_reads at 778.0    PASS
               ps to u_datapath/u_write_path/g_port[1].data[2] at 847.5 ps); 48.2
               ps at FF; the banks' groups 35.6 ps
shift_ir       top 0.582% at 1.25 times the shift power                              PASS
flat_timing    setup -25.0 ps at SS in func and bist from wr2_addr[4] into           FAIL
               u_datapath/u_write_path/g_port[2].waiting; hold +4.3 ps at FF (shift
               and capture), +8.6 ps in func and bist; 0 slew misses
scan_shift     4,142 frames, 44,210 scan_out bits, 110,230 cells checked             PASS
reset_xsim     23 control outputs known in every sample                              PASS
=============  ====================================================================  ======

Flat timing by mode and corner (worst slack, ps)::

    mode     corner      setup       hold
    func     SS          -25.0       33.1
    func     FF          205.1        8.6
    bist     SS          -25.0       33.1
    bist     FF          205.1        8.6
    shift    SS           33.5       24.9
    shift    FF          285.8        4.3
    capture  SS          461.8       24.9
    capture  FF          548.7        4.3

Sign-off
--------

``signoff run signoff/prf.toml -j 8 --record --out build/signoff/prf``,
with the rows ``prf:electrical`` and ``prf:clocks`` of
``runs/top_route_8.rst`` taken out of the pending list beforehand, since
their causes were fixed::

    PASS  lvs          7 of 7 items passed, 1040 s
    FAIL  electrical   13 of 25 items passed, 1072 s
            fail capacitance/func/SS: 1 pins over; worst u_bank0/mnt_swap_data[61] 40.02 fF (at most 40)
            fail capacitance/func/TT: 1 pins over; worst u_bank0/mnt_swap_data[61] 40.07 fF (at most 40)
            fail capacitance/func/FF: 1 pins over; worst u_bank2/rdp0_data[28] 40.43 fF (at most 40)
            (the same in bist, shift and capture)
    FAIL  slack        70 of 72 items passed, 1073 s
            fail setup/func/SS: -0.010849 ns (at least 0), wr2_addr[4] to u_datapath/u_write_path/g_port[2].waiting$_SDFF_PN0_/D; 2 of 4957 endpoints miss, by 0.01634 ns in all
            fail setup/bist/SS: -0.010849 ns (at least 0), wr2_addr[4] to u_datapath/u_write_path/g_port[2].waiting$_SDFF_PN0_/D; 2 of 4952 endpoints miss, by 0.01634 ns in all
    PASS  clocks       32 of 32 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 1640 s
    SIGNOFF FAIL prf (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clock slew misses of ``runs/top_route_8.rst`` are gone: clocks passes,
with 50.5 ps of clock slew at TT at worst. Of the capacitance misses, one
pin is left in each corner, by 0.02 to 0.43 fF: the ECO buffered the twenty
drivers that its own extraction read over 40 fF (``u_bank2/rdp0_data[28]``
among them, which then drives its buffer a quarter of the way to its
loads), and it read these two under the limit. It needs a margin against
sign-off's extraction. The setup miss is the one the port hold buffers
made (above). Both went into the pending list.

Worst slack by mode and corner, from the run's report:

=============  ============  ============  ============  ============
mode           setup, SS     setup, FF     hold, SS      hold, FF
=============  ============  ============  ============  ============
func, bist     -10.8 ps      +214.1 ps     +46.4 ps      +8.6 ps
shift          +39.1 ps      +290.9 ps     +32.5 ps      +8.6 ps
capture        +461.8 ps     +548.7 ps     +32.5 ps      +8.6 ps
=============  ============  ============  ============  ============

Other figures from the run's report: 33,179 cells at synthesis, 39,486
placed, cell area 4,734.6 um2, 73.9 mW, wire length 629,564 um, clock skew
116.8 ps, IR drop 1.335%. The run is recorded in ``runs/signoff.csv``.

Open
----

- Setup -10.8 ps at SS from ``wr2_addr[4]`` (sign-off) and -25.0 ps in flat
  timing, from the port hold buffers; commit 4f9802e, not yet run.
- One bank output 0.02 to 0.43 fF over the views' 40 fF; the ECO's
  capacitance test needs a margin.
- Flat hold now passes (+4.3 ps at FF); its input reference still lies
  before the top's own mean at FF, bank 2 being balanced on the mean of its
  SS and FF errors.
