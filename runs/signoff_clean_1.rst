The clean ``make signoff`` of commit d1d2db8
=============================================

``make signoff`` ran on a fresh clone of commit d1d2db8, with an empty
``build/`` (a plain folder in the clone) and no stage stamp carried over or
renewed, at 8 threads for the layout and 4 for the steps beside it::

    make signoff NUM_CORES=8 SIDE_CORES=4

It took 4 h 10 min (00:10 to 04:20 on one machine with 15 cores). Both
levels end in SIGNOFF PASS and were recorded (``--record``); the recorded
``runs/signoff.csv`` is commit 194ca6a. Of the project's checks, every one
passed except ``flat_timing``, which read -12.3 ps of setup at SS on an
output port. Its cause is the check's own reference for the port budgets,
not the design (below). The corrected check, run afterwards on the same final
files, passes.

Summary of the run, as ``flow/scripts/signoff.sh`` printed it::

    pass  bank-layout  7185 s
    pass  bank-views  117 s
    pass  signoff-prf_bank  673 s
    pass  top-layout  6245 s
    pass  top-picture  17 s
    pass  reset_xsim  4 s
    pass  hold_buffers  5 s
    pass  slvt_share  8 s
    pass  chains  14 s
    pass  scan_shift  355 s
    pass  scan_shift_random  390 s
    pass  bist_netlist  134 s
    FAIL  flat_timing  156 s
    pass  shift_skew  72 s
    pass  shift_ir  276 s
    pass  signoff-prf  1473 s
    signoff: 15 passed, 1 failed

    SIGNOFF PASS prf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` does not apply outside the project's own folder, and ``record``
does not apply to a run that records.

Sign-off figures
----------------

===========================  =====================  =====================
figure                       ``prf_bank``           ``prf``
===========================  =====================  =====================
setup, SS, func and bist     +79.2 ps               +7.8 ps (output
                                                    ``rd2_req_ready``),
                                                    +16.2 ps (input
                                                    ``wr0_data[63]``)
setup, SS, shift / capture   +4,359 / +3,867 ps     +103.2 / +401.8 ps
hold, FF, every mode         +7.6 ps                +8.2 ps
hold, SS                     +25.1 ps               +33.2 ps
electrical                   passes                 passes; worst load
                                                    19.7 fF of 23.0 fF
power (checkpoint window)    13.58 mW               80.84 mW
static IR drop               0.240%                 1.418% (VSS), 1.341%
                                                    (VDD)
placed cells                 25,518                 38,958
cell area                    3,610.2 um2            4,724.1 um2
wire length                  213,453 um             621,854 um
die area                     7,353 um2              64,763 um2
===========================  =====================  =====================

Against the top of ``runs/top_route_11.rst`` (route 15, built step by step
with stamps renewed by hand), setup at SS is 8.2 ps less (+7.8 against
+16.0 ps) and hold at FF 7.2 ps more (+8.2 against +1.0 ps). The ECO's log
shows where: detailed routing left -14.9 ps of setup at SS and -19.4 ps of
hold at FF, the first round ended at +7.7 ps and -5.4 ps, and the second at
+7.7 ps and +2.5 ps in the flow's two-corner session::

    eco_before ss: setup -14.9 ps, hold 32.9 ps
    eco_before ff: setup 179.5 ps, hold -19.4 ps
    eco: round 1, setup misses 1, hold misses 1, 96 slew and 0 capacitance misses at the limits, 110 inputs under the port hold margin
    eco: round 1, 645 cells added or resized, 1271 nets routed again
    eco_round1 ss: setup 7.7 ps, hold 33.2 ps
    eco_round1 ff: setup 212.4 ps, hold -5.4 ps
    eco: round 2, setup misses 0, hold misses 1, 0 slew and 0 capacitance misses at the limits, 3 inputs under the port hold margin
    eco: round 2, 66 cells added or resized, 132 nets routed again
    eco ss: setup 7.7 ps, hold 33.2 ps
    eco ff: setup 212.4 ps, hold 2.5 ps

The bank's ECO took one round (43 cells) from -2.4 ps to +7.6 ps of hold
at FF.

Stage times
-----------

================  ===========  ===========
stage             bank         top
================  ===========  ===========
synthesis to pdn  about 1 min  about 2 min
global place      53 s         214 s
clock tree        41 s         686 s
global route      205 s        768 s
detailed route    4,264 s      1,499 s
ECO               2,441 s      2,575 s
fill and final    42 s         152 s
================  ===========  ===========

The bank's ECO spent most of its 41 minutes in the router's passes over the
whole bank after 43 changed cells; the top's two rounds took about 20
minutes each.

Project checks
--------------

==================  ======================================================  =======
check               figure                                                  verdict
==================  ======================================================  =======
reset_xsim          23 control outputs known in every sample                PASS
hold_buffers        bank 4.33%, top 3.96% of cell area                      PASS
slvt_share          bank 0.5% (120 of 25,518), top 1.9% (745 of 38,958)     PASS
chains              16 chains of 1,377 to 1,378 cells (0.07%), 16 lockups   PASS
scan_shift          4,142 frames, 44,210 scan_out bits, 110,230 cells       PASS
scan_shift_random   4,180 frames, 8,362 changes of ``scan_en``              PASS
bist_netlist        6 runs; with faults exactly ``u_bank0.u_ckpt_ram0``     PASS
                    and ``u_ctx_ram1`` fail
flat_timing         setup -12.3 ps (func, SS), hold +7.5 ps (shift, FF)     FAIL
shift_skew          62.6 ps worst (group 4, SS)                             PASS
shift_ir            bank 0.057%, top 0.520% at 1.25 times the shift power   PASS
==================  ======================================================  =======

The flat timing miss
--------------------

The run's flat timing, with the check of commit d1d2db8::

    flat_timing: func     SS          -12.3       30.2          0          0
    flat_timing: func     FF          209.8        8.2          0          0
    flat_timing: shift    SS           96.1       27.5          0          0
    flat_timing: shift    FF          338.5        7.5          0          0
    flat_timing: FAIL worst setup -12.3 ps, hold 7.5 ps, slew misses 0 at most, over 8 runs, clocks propagated

The path is the one that binds sign-off's setup at SS, from
``u_datapath/u_read_path/g_port[5].valid`` to the output ``rd2_req_ready``,
with the same arrival in both (1,182.7 ps). Only the required time differs.
The SDC counts the output budget from the register that ``at_mean_arrival
clk`` picks, nearest the mean arrival of the registers that the clock
reaches. In sign-off the banks and macros are views and are not counted, and
it picked ``g_port[5].reading_second``. In the flat session the banks'
18,080 registers joined the mean, and it picked
``u_write_path/g_port[3].data[44]``, whose clock arrives 20 ps earlier
(520.4 ps at SS). The specification counts the budgets from the mean arrival
at the port registers, which are the top's, so the check was measuring
against the wrong reference.

The check (``flow/checks/flat_design.tcl``, commit 365797e) now stops the
clock at the banks' first cells and at the context macros' clock pins while
the SDC is read, with the top's SPEF read before it, as sign-off and the flow
read theirs. It picks sign-off's reference at SS
(``g_port[5].reading_second``); at FF it picks
``u_write_path/g_port[0].data[52]``, where sign-off picked
``g_port[0].data[31]``. On the run's final files::

    flat_timing: func     SS            7.8       31.0          0          0
    flat_timing: func     FF          212.3        8.2          0          0
    flat_timing: shift    SS           96.1       27.5          0          0
    flat_timing: shift    FF          338.5        7.5          0          0
    flat_timing: PASS worst setup 7.8 ps, hold 7.5 ps, slew misses 0 at most, over 8 runs, clocks propagated

Setup now equals sign-off's +7.8 ps. ``shift_skew``, which loads the block
the same way, still reads 62.6 ps (group 4, SS) with the corrected loading.
The check fails on a top netlist whose
second context macro links as an empty box
(``tests/cases/netlist_macro_renamed.sh``)::

    flat_timing:   Error: flat_timing.tcl, 3 expected the clock pins of two context macros, found 1
    flat_timing: FAIL worst setup - ps, hold - ps, slew misses 0 at most, over 0 runs, clocks propagated

Four versions of the correction were run on the run's files at func SS
before that one, each in a session of its own; the record keeps them because
they decided how the SPEFs are read:

==========================================  ===================================  =================================
version                                     reference at SS                      result
==========================================  ===================================  =================================
both levels' SPEFs read before and after    ``g_port[5].reading_second``         -114.8 ps, 1,976 pins over the
the SDC                                                                          slew limit (up to 538 ps at the
                                                                                 banks' first cells)
both before, the top's again after          ``g_port[5].reading_second``         1,254 drivers without parasitics
                                                                                 (1,246 at the top)
no SPEF before the SDC                      ``g_port[5].addr[1]``                +9.0 ps (all eight sessions:
                                                                                 PASS, hold +7.5 ps)
the top's SPEF before, both after           ``g_port[5].reading_second``         +7.8 ps, sign-off's reference
                                                                                 and figure; committed
==========================================  ===================================  =================================

A later commit tightened the check without changing what it times: each
bank's clock net must reach a cell inside the bank, no chosen reference may
lie inside a bank, and both SPEF reads go through one procedure. With it the
eight sessions read the same figures again (below), ``shift_skew`` read 62.6
ps, and a bank netlist whose ``clk`` reaches no cell
(``tests/cases/bank_clock_cut.sh``) failed::

    flat_timing:   Error: flat_timing.tcl, 3 u_bank0/clk reaches no cell inside u_bank0

    flat_timing: func     SS            7.8       31.0          0          0
    flat_timing: func     FF          212.3        8.2          0          0
    flat_timing: PASS worst setup 7.8 ps, hold 7.5 ps, slew misses 0 at most, over 8 runs, clocks propagated

The test that no reference lies inside a bank guards the stops; no input was
found that makes it fail while they are in place, so it has not been seen to
fail.

This pass comes from the check as corrected, run by hand on the clean run's
files. It was not part of one ``make signoff``, so a clean ``make signoff``
that passes every project check is still to be run.

Hand-off and release runs
-------------------------

``make handoff NUM_CORES=4`` ran in the same clone at commit 194ca6a (the
run's record) in 1,058 s of stages::

    handoff_manifest: 51 views from 23 final files, commit 194ca6a8908f, tree clean
    view_check: ss      clock_to_output   1160     +26.9 (+4.4%)   rd4_rsp_data[51] rise         0
    view_check: ff      clock_to_output   1160     +14.9 (+4.0%)   rd4_rsp_data[51] rise         0
    view_check: PASS
    handoff_chains: PASS, description in build/handoff/prf/prf_block_chains.txt
    handoff_ir: PASS

The views' setup and hold of the inputs equal the routed block's within
0.05 ps at each corner, and clock-to-output reads early by at most 4.4%,
within the SDC's 5% derate. The IR maps at 1.25 times the power:

=====  ==========  ========  ========  ======
level  workload    VDD       VSS       share
=====  ==========  ========  ========  ======
top    functional  1.677%    1.772%    2.25%
top    shift       0.492%    0.520%    2.25%
bank   functional  0.299%    0.281%    0.75%
bank   shift       0.054%    0.057%    0.75%
=====  ==========  ========  ========  ======

The IR pictures in ``doc/images/`` (``make handoff-pictures``) came from
this run until those of ``runs/signoff_clean_3.rst`` replaced them; the
layout pictures ``doc/images/prf_final.png`` and ``prf_bank_final.png`` come
from this run.

``signoff run --release`` at both levels, on the run's final files with its
record in place (``--out build/signoff/release_prf_bank`` and
``release_prf``)::

    SIGNOFF PASS prf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and ``"verdict": "PASS"`` (signoff
1.6d), and their ``record`` check found every main figure within 2% of the
run's record (56 and 58 items). The bank's release ran on the clone before
the record was committed, with the same recorded file in place.

Before the clean run ended, ``signoff run --release -j 3`` was run once on
the working build of ``runs/top_route_11.rst`` (route 15) and the bank of
``bank-signoff-8``, to see the release bars early: SIGNOFF PASS at
``prf_bank`` (29 passed) and ``prf`` (30 passed, ``record`` within 2% of the
record of that time). That build is not the release.
