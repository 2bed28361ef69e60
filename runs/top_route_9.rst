The top with its banks balanced again on the global routes
==========================================================

What the top of ``runs/top_route_8.rst`` left open, and what this run
changed (commits d0a974d and 323afe0, built from the top's placement, which
did not change, at 8 threads with ``make NUM_CORES=8 route-top
build/prf/final.png``):

- The banks' clock pins. The tree balanced them within 8 ps of the top's
  registers at SS on the placement estimate, but the routes made the top's
  tree about 5 ps a level later, 70 ps in all at SS, and the banks' pins
  only 10 to 48 ps later. Measured on that top's final extraction, one
  corner a session, the banks' registers came 27 to 58 ps before the top's
  mean at SS and 13 to 59 ps at FF (the bank's view with its latency file;
  flat timing of both netlists agreed within 3 ps). ``bank_clocks.tcl`` now
  takes each bank's error as the mean of its late error at SS and its early
  error at FF (the bank's insertion derated as the SDC derates cells), and
  global routing balances the pins again on its routes before repair.
- The lockup latches. Bank 0's came 129.5 ps after the earliest register of
  group 4, and the branch to bank 2's latch buffer slowed the tree net above
  ``clknet_leaf_13_clk_top``. A first stitching with the latch buffer beside
  the driver of a tree net read bank 0's latches 146 to 155 ps after the
  top's mean at every level of the tree: the wire to the die's west edge set
  their arrival. The latches now stand beside the buffer of the leaf nearest
  their bank's scan input, as sinks of that leaf; stitching read them 15.7,
  18.3 and -1.2 ps from the top's mean.
- Capacitance. The ECO reads the drivers over their limit from its
  extraction and gives each a buffer a quarter of the way to its loads'
  centre. Tried first on the previous build's ECO database: the six bank
  outputs over 40 fF were buffered and its closing test found none.
- A first global routing stopped in ``insert_buffer`` (a crash in the
  detailed placer's ``pointOffMacro``); the stage now runs
  ``detailed_placement`` before its clock buffers.

.. image:: ../doc/images/prf_final_route9.png

The picture is this run's final layout (``layout_boxes.tcl`` and
``layout_picture.py`` on ``build/prf/final.odb``, kept as
``doc/images/prf_final_route9.png``).

Stage results
-------------

In ps, from each stage's log (SS and FF loaded together, as the flow
repairs), against ``runs/top_route_8.rst``:

========================  =========  =========  =========  =========  ============================
after                     setup, SS  hold, SS   setup, FF  hold, FF   runs/top_route_8.rst, SS / FF
========================  =========  =========  =========  =========  ============================
tree and repair           +10.1      +34.0      +189.5     +11.3      +12.5 / +11.1
scan stitching            -26.6      +33.9      +204.8     +12.1      -49.8 / +12.1
global routing, before    -98.1      -19.4      +154.4     -78.4      -93.1 / -82.9
banks balanced again      -81.0      -19.4      +154.4     -67.5      (no such step)
global routing, repaired  -18.2      +34.9      +168.5     -22.3      -32.0 / -41.6
detailed routing          -25.5      +20.8      +212.8     -47.8      -17.1 / -26.3
ECO round 1               +24.9      +30.9      +214.0     -7.6       +14.4 / -7.9
ECO round 2               +27.4      +32.5      +213.8     +7.3       +17.4 / +3.3
========================  =========  =========  =========  =========  ============================

The tree's balance, from its log (``cts:`` lines), ended within 8.4 ps late
and 13.3 ps early for every bank in func, and 16.2 ps in scan. Global
routing read the banks 20 to 60 ps early again in func and 15 to 64 ps in
scan, and its balance added 1 to 3 buffers a bank::

    global_route: func round 0, ... banks off by 25.5 26.1 59.1 19.9 ps (late/early 41.7/9.2 39.2/13.0 68.9/49.2 28.4/11.5)
    global_route: func round 3, ... banks off by 6.4 6.1 -0.5 0.5 ps (late/early 20.2/-7.3 12.9/-0.7 -9.6/8.6 2.8/-1.7)
    global_route: scan round 0, ... banks off by 43.7 51.6 14.6 26.1 ps (late/early 55.0/32.5 64.4/38.9 17.0/12.1 31.0/21.2)
    global_route: scan round 2, ... banks off by 10.1 10.3 -6.3 7.1 ps (late/early 10.0/10.2 9.9/10.8 -9.2/-3.4 5.9/8.2)

Detailed routing's worst hold was the scan inputs into the top's first
chain cells in shift (``scan_in[0]`` -47.8 ps at FF), which the ECO's first
round mended. The ECO ended after two rounds (422 and 118 cells added or
resized; 0 markers after each); its first round buffered 34 nets for slew
and 20 drivers for capacitance. The stages took 760 (tree), 153, 1,009,
1,646, 2,673, 130 and 55 s.

Hold buffers, counted by name in each stage's database:

=================  ==========  =====================
after              this run    runs/top_route_8.rst
=================  ==========  =====================
tree and repair    1,923       1,511
scan stitching     1,979       1,666
global routing     2,977       4,324
final              3,267       4,660
=================  ==========  =====================

Project checks
--------------

On this run's final databases and the bank of ``runs/bank_signoff_4.rst``
(``flow/checks/*.sh``, as ``make signoff`` runs them):

=============  ====================================================================  ======
check          result                                                                status
=============  ====================================================================  ======
hold_buffers   top 5.05%                                                             PASS
slvt_share     bank 0.5%, top 1.8%                                                   PASS
chains         16 chains of 1,377 or 1,378 cells (0.07%), 16 latches at the 16       FAIL
               crossings; the description names bank 0's four latches DLLx1, and
               the netlist has DLLx2: stitching's repair_design resized them after
               the description was written
shift_skew     94.0 ps worst (group 4 at SS, from u_cmd_unit/hold_young_reads,       PASS
               clocked one buffer early by design, at 779.1 ps to
               u_datapath/u_read_path/g_port[6].return_second at 873.1 ps); 67.1
               ps at FF; the banks' groups 35.6 ps
shift_ir       top 0.581% at 1.25 times the shift power                              PASS
flat_timing    setup +14.1 ps at SS; hold -2.8 ps at FF in func and bist from        FAIL
               rd4_req_valid and wr1_data[19]; 0 slew misses
scan_shift     stopped on the chain description (as chains)                          FAIL
reset_xsim     23 control outputs known in every sample                              PASS
=============  ====================================================================  ======

Flat timing's input budgets count from the register nearest the mean clock
arrival over both levels' registers. Measured flat at FF (early), the top's
registers' mean was 302.4 ps and the banks' 307.8, 290.5, 274.4 and 293.5
ps, so the reference lay 8.9 ps before the top's own mean; at SS the banks
were within 15 ps of the top (565.7 against 550.8 to 566.2 ps). Bank 2,
balanced to -9.6 ps late and +8.6 ps early on the global routes, came 28 ps
early at FF after routing. The path::

    292.4   clock network delay (propagated), the input's reference
    367.8   data arrival at u_datapath/u_write_path/g_port[1].data[19]$_DFFE_PP_/D
    355.2   clock network delay at its CLK, a leaf 53 ps after the top's mean
     -2.8   slack (VIOLATED)

Clock slew at TT, read on this run's final extraction, one corner a session:
the five registers of ``clknet_leaf_13_clk_top`` read 87.4 to 95.7 ps at TT
(102.5 to 110.0 ps at SS). Their leaf buffer's input now reads 69.2 ps and
its output 48.1 ps; the net itself, to registers 18 and 28 um either side
of its buffer and to bank 2's four latches beside it, carries 29 fF of wire:
the router took it 31 um north on M5, across on M6 and back down on M7,
around the rows of bank pins south of y = 87 um. No other register read
more than 60 ps at TT, nor more than 72 ps at SS.

Sign-off
--------

The whole run ``signoff run signoff/prf.toml -j 8 --record --out
build/signoff/prf`` on this build was stopped after its ``lvs`` check,
when the process group it shared with the project checks was ended to
restart two of those checks on copies of the final files. Its passed checks
were lock, size, structure, design, bench, equiv, coverage, gatesim, rtl,
mutants, crossings and lvs; electrical, slack, drc and clocks did not end,
and nothing was recorded. The clock slew misses above were read with the
flow's own sta instead.

What followed
-------------

The top was built again from scan stitching (``runs/top_route_10.rst``)
with three changes: stitching writes the chain description last, with the
latches' cells as its repairs left them (a ``dont_touch`` on the latches
had stopped stitching with ODB-0369 when it connected their pins); the ECO
gives registers over 85 ps of clock slew at SS a leaf buffer of their own,
fed from the net above their leaf buffer (tried on this build's ECO
database: two clusters, three and two registers of
``clknet_leaf_13_clk_top``); and the ECO gives functional inputs under 20
ps of hold slack a delay buffer at the port (tried on the same database:
167 inputs, +31 ps on the two worst on the placement estimate).
