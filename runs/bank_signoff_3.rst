Bank rebuilt from the stitch stage, and its third sign-off
==========================================================

The bank was rebuilt from the stitch stage with the fixes that
``runs/bank_signoff_2.rst`` ends with: a buffer at each scan output, a 20%
slew margin and 5 ps more hold margin on the chains, and the ECO stage. The
database is the one whose views and GDS the top uses::

    make route-bank views-bank build/prf_bank/final.png NUM_CORES=8
    signoff run signoff/prf_bank.toml -j 6 --out build/signoff/prf_bank

.. image:: ../doc/images/prf_bank_final.png

The picture shows the final bank: the two register files (red) in the south
corners and the flops (green) over the entry array.

Routing and the ECO stage
-------------------------

Global routing had no overflow and detailed routing ended at 0 violations
after eight iterations. The extracted database had no setup or hold miss, so
the ECO stage changed nothing::

    eco_before ss: setup 62.3 ps, hold 30.8 ps
    eco_before ff: setup 200.1 ps, hold 1.3 ps
    eco: no setup or hold miss on the extracted database, nothing to change

The stage had first stopped on ``invoked "return" outside of a proc``, since
OpenROAD runs a script at the top level, and then on a router error whose pin
it could not read from the Tcl error's text (``DRT-1231``). Both are mended.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``. Setup and hold now pass in every mode and at
every corner. What fails, apart from pending rows that had to be narrowed:

=============  ===================================================================================  ==================================
check          tool's line                                                                          cause
=============  ===================================================================================  ==================================
routing        ``Corner Spacing/M3: net5161 and write_data[15] at 23.499 47.316 um``                one marker the router did not report
parasitics     ``8 of 27718 loaded nets have no or partial parasitics ... scan_out[0]_buffered``    bracketed names from the stitcher
power, ir      ``the parasitics do not fit the layout (instance scan_out\[2\]_buffer:A not found)``  the same names
electrical     ``5 pins over; worst ... active[35]$_DFF_P_/SI 0.3659 ns (at most 0.32)``            long chain hops
=============  ===================================================================================  ==================================

The project's checks on the same database::

    slvt_share: PASS prf_bank 0.4% (limit 25% at each level)
    hold_buffers: FAIL prf_bank 8.77% of standard-cell area in hold buffers (limit 8%)

With the top's netlist after stitching (the top was not routed), the chain
check and the shift simulation ran on this bank's final netlist::

    chains: 16 chains, length 1377 to 1378 scan cells, 22046 in all, balance 0.07% (limit 5%)
    chains: 16 crossings between groups, 16 lockup latches
    chains: PASS
    scan_shift: PASS 16 chains, 4142 frames, 44210 scan_out bits and 110230 cells checked

``shift_ir`` could not solve this database, for the same bracketed names::

    shift_ir: FAIL prf_bank could not be solved ... 26 SPEF names are not in the database

The extra 5 ps of hold margin on the chains took the stitch stage from 381 to
2,872 hold buffers, for one path that had missed by 2 ps after routing. The
margin is back to the flow's, and the stitcher names its port buffers without
brackets. Neither is rebuilt yet.

===========================  ===================  ===================
figure                       bank_signoff_2       this run
===========================  ===================  ===================
setup, SS (func)             +75.4 ps             +61.8 ps
hold, FF                     -2.2 ps              +1.3 ps
placed cells                 25,504               27,906
cell area                    3,608 um2            3,783 um2
utilization                  62.0%                64.6%
hold buffers                 3.59% (route 1)      8.77%
clock skew                   35 ps                37.5 ps
clock latency, SS            232 ps               232 ps
router violations (judged)   0                    1
IR drop                      0.24%                not analysed
wire length                  213,070 um           214,835 um
===========================  ===================  ===================

The routed outline is 103.95 x 70.74 um (7,353 um2) with a core of
99.63 x 66.42 um (6,617 um2). Utilization is sign-off's: standard cells, taps
and the two register files over the core area. The floorplan was sized from
the netlist after the scan swap at 54%, and the tree, the stitching and repair
took it to 64.6%.
