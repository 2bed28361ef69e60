The top rebuilt from its grid: IR, clock slew, slew and setup closed
=====================================================================

The causes read on the recorded top of ``runs/top_route_4.rst`` were fixed
in the stages where they arise (commit b6bd749), and the top was built
again from its power grid at 8 threads::

    make NUM_CORES=8 route-top build/prf/final.png

The bank and the top's stages up to the taps were not run again. Their
stamps were renewed by hand, because the changed scripts and settings do
nothing there: the bank has no lockup latches, sets no M8 straps and no
ECO slew limit, and its signed-off ECO database was kept. The ECO's data
slew limit was added to the top's settings while detailed routing ran, and
only ``eco.tcl`` reads it, so the stamps of the stages before the ECO were
renewed too.

The first attempt stopped in scan stitching, at the new lockup latch
buffers::

    [ERROR EST-0104] inconsistent parasitics state

The stitching step had changed the netlist since its last parasitic
estimate. An ``estimate_parasitics -placement`` ahead of the buffers fixed
it (checked in a scratch session up to the end of that step), and the
build went on from the tree's database.

.. image:: ../doc/images/prf_final.png

Changes
-------

========================  =====================================================================================
stage                     change
========================  =====================================================================================
power grid                M7 straps at 5.4 um over the banks (10.8 um before); M8 and M9 straps of 1.6 um
                          alternating VDD and VSS every 5 um, every bump on a crossing of its own net; no
                          straps added at fill
clock tree                ``hold_young_writes`` clocked from the net above its leaf buffer, as
                          ``hold_young_reads``
scan stitching            each bank's four lockup latches take their leaf clock through a BUFx4 beside them
ECO                       every data pin held to 320 ps through the clocks; loads over the limit on the
                          extraction get a buffer halfway from their driver in every round; a fourth round
                          would repair slew only
========================  =====================================================================================

Stage results, in ps:

==================  ============  ============  ============  ============
after               setup, SS     hold, SS      setup, FF     hold, FF
==================  ============  ============  ============  ============
tree and repair     +4.1          +26.1         +189.8        +5.7
scan stitching      -12.6         +30.7         +200.2        +11.7
global routing      -27.0         +12.9         +150.7        -37.4
detailed routing    +13.4         -8.5          +190.8        -47.1
ECO round 1         -13.2         +23.5         +196.0        -17.7
ECO round 2         +18.4         +23.2         +196.3        -6.9
ECO round 3         +18.4         +23.2         +196.3        +7.9
==================  ============  ============  ============  ============

The same stages of ``runs/top_route_4.rst`` read -22.0, -64.9 and -34.7 ps
of setup at SS after the tree, global routing and detailed routing. The
stitching log shows the latch buffers::

    scan stitch: 4 lockup latches of bank 0 on scan_lockup_clock_0_net13039 from clknet_leaf_373_clk_top

The ECO's rounds::

    eco: round 1, setup misses 0, hold misses 1, 220 slew and 0 capacitance misses at the limits
    eco: 99 nets buffered for slew, hold -47.1 ps before routing
    eco: round 1, 1801 cells added or resized, 3258 nets routed again
    eco: round 2, setup misses 1, hold misses 1, 117 slew and 0 capacitance misses at the limits
    eco: 32 nets buffered for slew, hold -17.7 ps before routing
    eco: round 2, 143 cells added or resized, 261 nets routed again
    eco: round 3, setup misses 0, hold misses 1, 2 slew and 0 capacitance misses at the limits
    eco: 2 nets buffered for slew, hold -6.9 ps before routing
    eco: round 3, 31 cells added or resized, 54 nets routed again

Every round routed to 0 violations. After the third no miss was left, so
the slew-only round did not run. repair_design added 173, 25 and 5
buffers in the three rounds, and hold repair 1,487, 73 and 24 (2,639, 247
and 29 on the earlier top). After the first round's routing 117 slew
misses stood, among them read path inputs at up to 548 ps and inputs of
that round's own hold buffers.

Sign-off
--------

The first whole run (``signoff run signoff/prf.toml -j 8 --record``)
passed ir, clocks and electrical, and so failed on their pending rows,
which had nothing left to hold::

    pass drop/VDD: 1.2591 % (at most 1.8), 8.81 mV at u_bank1 (168.183, 37.617)
    pass drop/VSS: 1.3337 % (at most 1.8), 9.34 mV at u_bank2 (282.231, 37.233)
    pass slew/func/TT: 58.872 ps (at most 60), u_shift_clock_gen/gate_enable[2]$_SDFF_PN0_/CLK; 0 of 3997 pins over
    pass slew/func/SS: 0 pins over; worst u_datapath/u_write_path/_5085_/B2 0.2977 ns (at most 0.32)

The three rows were removed and the run repeated with ``--record``, which
wrote the top's figures into ``runs/signoff.csv``::

    SIGNOFF OPEN prf (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

============================  =========================================================
figure                        value
============================  =========================================================
setup, func and bist, SS      +18.4 ps
setup, shift / capture, SS    +149.8 ps / +366.8 ps
hold, func and bist           +9.1 ps at FF, +23.3 ps at SS
hold, shift and capture       -577.8 ps at SS, -362.9 ps at FF (functional inputs)
clock latency / skew          740.0 ps / 140.2 ps
port skew                     36.6 ps (limit 62.5)
clock slew                    58.9 ps at TT (limit 60)
slew                          0 pins over, worst 0.298 ns at SS
power                         73.40 mW
IR drop at the bump points    1.259% VDD (8.8 mV), 1.334% VSS (9.3 mV)
routing, drc, lvs             0 router violations, 0 deck markers, lvs passes
cells                         38,316 placed, cell area 4,627 um2
die                           499.716 x 129.6 um, 64,763 um2, utilization 60.1%
wire length                   626,751 um, 445,721 vias
============================  =========================================================

Not judged by sign-off and run by the project's own scripts on the same
databases:

=============  ====================================================================  ======
check          result                                                                status
=============  ====================================================================  ======
hold_buffers   bank 4.32%, top 4.42% of standard-cell area (limit 8%)                PASS
slvt_share     bank 0.5%, top 1.4% (limit 25%)                                      PASS
chains         16 chains, lockup latch at every crossing                             PASS
scan_shift     4,142 frames, 44,210 scan_out bits, 110,230 cell checks              PASS
shift_skew     91.7 ps worst (group 4, SS), limit 100 ps                             PASS
shift_ir       top 0.502% VDD, 0.445% VSS at 1.25 times the shift power              PASS
reset_xsim     23 control outputs known in every sample                              PASS
flat_timing    func setup -24.7 ps at SS, hold +0.2 ps at FF, 5 slew misses at SS;   FAIL
               shift and capture hold -577.8 ps at SS
=============  ====================================================================  ======

Flat timing improved from -41.1 to -24.7 ps of setup, from -5.5 to +0.2 ps
of hold at FF and from 109 to 5 slew misses. The worst setup path still
runs from ``u_cmd_unit/write_block`` into a ``write_request_data`` register
of ``u_bank0``, through top wires of 107 and 117 ps and the bank's first
hold buffer (116 ps), where the bank's view allows about 43 ps more. The 5
slew misses are swap engine inputs (worst 454 ps at
``u_swap_engine/place11964/A``), which the top's own timing through the
bank's view does not show over the limit. Shift skew rose
from 77.7 to 91.7 ps with the latch buffers.

Open
----

* Shift and capture hold from the functional inputs against the pin, as
  in ``runs/capture_inputs.rst``.
* Flat timing across the hierarchy, above. The bank's views carry no pin
  transition limit and are characterised at sharper input edges than the
  top's long wires deliver. Writing the limit into the views, or timing
  the top's bank inputs with a margin, needs a rebuild of the top from its
  placement.
