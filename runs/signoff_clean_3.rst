The third clean ``make signoff``, of commit 55702fa
===================================================

``make signoff`` ran on a fresh clone of commit 55702fa, with an empty
``build/`` (a plain folder in the clone), at 8 threads for the layout and 4
for the steps beside it::

    make signoff NUM_CORES=8 SIDE_CORES=4

It took 4 h 36 min (11:56 to 16:33 on one machine with 15 cores). Both
levels end in SIGNOFF PASS and were recorded (``--record``), and every one of
the project's checks passed. The recorded ``runs/signoff.csv`` is commit
c338080. This is the first clean ``make signoff`` in which every step
passed.

Summary of the run, as ``flow/scripts/signoff.sh`` printed it::

    pass  bank-layout  6509 s
    pass  bank-views  123 s
    pass  signoff-prf_bank  652 s
    pass  top-layout  8436 s
    pass  top-picture  19 s
    pass  reset_xsim  4 s
    pass  hold_buffers  6 s
    pass  slvt_share  9 s
    pass  chains  13 s
    pass  scan_shift  339 s
    pass  scan_shift_random  346 s
    pass  bist_netlist  135 s
    pass  flat_timing  179 s
    pass  shift_skew  82 s
    pass  shift_ir  259 s
    pass  signoff-prf  1503 s
    signoff: 16 passed, 0 failed

    SIGNOFF PASS prf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` does not apply outside the project's own folder, and ``record``
does not apply to a run that records.

Sign-off figures
----------------

The figures are those of the two sign-off reports
(``build/signoff/prf_bank/report.json`` and ``build/signoff/prf/report.json``
of the run).

==========================  =====================================  =========================================================================================
figure                      ``prf_bank``                           ``prf``
==========================  =====================================  =========================================================================================
setup, SS, func and bist    +77.0 ps (``rst_n`` to ``u_restore``)  +12.3 ps (``wr1_addr[0]`` to ``g_port[1].waiting``); outputs +21.5 ps (``rd7_req_ready``)
setup, SS, shift / capture  +4,357 / +3,873 ps                     +52.3 / +437.2 ps
hold, FF, every mode        +8.0 ps                                +8.4 ps func and bist, +8.2 ps shift and capture
hold, SS                    +26.5 ps                               +31.5 ps
electrical                  passes; worst load 4.6 fF of 23.0 fF   passes; worst load 19.4 fF of 23.0 fF, slew 0.305 of 0.32 ns
power (checkpoint window)   13.58 mW                               80.88 mW
static IR drop              0.239% (VDD)                           1.417% (VSS), 1.343% (VDD)
placed cells                25,584                                 39,063
cell area                   3,615.8 um2                            4,720.6 um2
wire length                 213,453 um                             617,846 um
die area                    7,353 um2                              64,763 um2
==========================  =====================================  =========================================================================================

Against the first clean run (``runs/signoff_clean_1.rst``), setup at SS is
+12.3 ps at the top (+7.8 ps there) and +77.0 ps in the bank (+79.2 ps), and
hold at FF +8.2 ps and +8.0 ps (+8.2 ps and +7.6 ps).

The same layout as the second clean run
---------------------------------------

The bank's detailed placement mirrored 7,765 cells, as in the second clean
run (``runs/signoff_clean_2.rst``), and every figure that both runs printed
is the same: the bank's sign-off (+77.0 ps, +8.0 ps, 13.58 mW, 25,584
cells), the top's stage reports up to detailed routing (-36.4 ps of setup at
SS and -31.1 ps of hold at FF after it), and the top's ECO, whose first round
again stopped on ``u_swap_engine/swapin_data[97]``'s scan-enable pin. The
bank's picture of this run (``build/prf_bank/final.png``) is byte for byte
``doc/images/signoff_clean_2_prf_bank_final.png``, and the top's is byte for
byte the picture of the corrected ECO's copy in that record. The layout still
depends on where the process allocates its nets (the second record's
account); here two runs happened to agree.

The ECO
-------

The bank's ECO took one round: 75 cells added or resized, 146 nets routed
again to 0 markers, hold at FF from -4.4 ps to +8.0 ps::

    eco_before ff: setup 189.6 ps, hold -4.4 ps
    eco: round 1, setup misses 0, hold misses 1, 13 slew and 0 capacitance misses at the limits, 0 inputs under the port hold margin
    eco: round 1, 75 cells added or resized, 146 nets routed again
    eco: 0 violations after routing, 0 before
    eco ss: setup 77.1 ps, hold 26.5 ps
    eco ff: setup 189.7 ps, hold 8.0 ps

The top's first round met DRT-1231 and ran again in a new process, as the
corrected ``flow/scripts/eco.tcl`` of commit aaa930a does; this is the first
time that path ran inside ``make signoff``::

    eco_before ss: setup -36.4 ps, hold 31.4 ps
    eco_before ff: setup 210.6 ps, hold -31.1 ps
    eco: round 1, 407 cells added or resized, 802 nets routed again
    [ERROR DRT-1231] Pin u_swap_engine/swapin_data\[97\]$_DFFE_PP_/SE does not have access point
    eco: u_swap_engine/swapin_data\[97\]$_DFFE_PP_/SE has no access point; round 1 runs again with net net11503 routed again too
    eco: round 1 runs again from its saved database (retry 1)
    eco: round 1, 407 cells added or resized, 803 nets routed again
    eco: 0 violations after routing, 0 before
    eco_round1 ss: setup 10.9 ps, hold 31.5 ps
    eco_round1 ff: setup 230.2 ps, hold -13.7 ps
    eco: round 2, 51 cells added or resized, 102 nets routed again
    eco: 0 violations after routing, 0 before
    eco_round2 ss: setup 12.3 ps, hold 31.5 ps
    eco_round2 ff: setup 231.5 ps, hold 6.5 ps
    eco: round 3, 2 cells added or resized, 4 nets routed again
    eco: 0 violations after routing, 0 before
    eco ss: setup 12.3 ps, hold 31.5 ps
    eco ff: setup 231.5 ps, hold 6.6 ps

These are the flow's two-corner session figures; sign-off read +12.3 ps and
+8.2 ps. The top's ECO stage took 4,668 s, against 2,575 s in the first
clean run. The attempt that stopped took about 20 minutes of it (the repair,
global route and two router iterations of 6.8 minutes each, read from the
stage's log); the first clean run had no retry and no third round. The
top's layout as a whole took 8,436 s, against 6,245 s.

Project checks
--------------

==================  ======================================================  =======
check               figure                                                  verdict
==================  ======================================================  =======
reset_xsim          23 control outputs known in every sample                PASS
hold_buffers        bank 4.43% (2,196 cells), top 4.24% (2,699 cells) of    PASS
                    cell area
slvt_share          bank 0.5% (120 of 25,584), top 1.7% (659 of 39,063)     PASS
chains              16 chains of 1,377 to 1,378 cells (0.07%), 16 lockups   PASS
scan_shift          4,142 frames, 44,210 scan_out bits, 110,230 cells       PASS
scan_shift_random   4,180 frames, 8,362 changes of ``scan_en``              PASS
bist_netlist        6 runs; with faults exactly ``u_bank0.u_ckpt_ram0``     PASS
                    and ``u_ctx_ram1`` fail
flat_timing         setup +10.3 ps (func and bist, SS), hold +7.3 ps        PASS
                    (shift and capture, FF)
shift_skew          70.8 ps worst (group 4, SS)                             PASS
shift_ir            bank 0.057%, top 0.516% at 1.25 times the shift power   PASS
==================  ======================================================  =======

The flat timing of the run::

    flat_timing: mode     corner      setup       hold  unclocked       slew
    flat_timing: func     SS           10.3       32.1          0          0
    flat_timing: func     FF          231.6        8.3          0          0
    flat_timing: bist     SS           10.3       32.1          0          0
    flat_timing: bist     FF          231.6        8.3          0          0
    flat_timing: shift    SS           49.2       28.3          0          0
    flat_timing: shift    FF          288.8        7.3          0          0
    flat_timing: capture  SS          437.2       28.3          0          0
    flat_timing: capture  FF          534.6        7.3          0          0
    flat_timing: PASS worst setup 10.3 ps, hold 7.3 ps, slew misses 0 at most, over 8 runs, clocks propagated

Flat setup at SS reads 2.0 ps below sign-off's (+10.3 against +12.3 ps) and
flat hold at FF 0.9 ps below (+7.3 against +8.2 ps). The reasons for the
difference were not looked into in this run.

Hand-off and release runs
-------------------------

``make handoff NUM_CORES=4`` ran in the same clone at commit c338080 (the
run's record) in 1,029 s of stages::

    handoff_manifest: 51 views from 23 final files, commit c338080703bd, tree clean
    view_check: ss      clock_to_output   1160     +27.4 (+4.4%)   rd4_rsp_data[57] rise         0
    view_check: tt      clock_to_output   1160     +19.4 (+4.1%)   rd4_rsp_data[57] rise         0
    view_check: ff      clock_to_output   1160     +15.1 (+4.0%)   rd4_rsp_data[57] rise         0
    view_check: PASS
    lef_check: prf 499.716 x 129.6 um, 999 signal pins for 999 ports, VDD 49 shapes on M9, VSS 50 shapes on M9, obstructions on 15 layers
    lef_check: prf_bank 103.95 x 70.74 um, 316 signal pins for 316 ports, VDD 13 shapes on M6, VSS 13 shapes on M6, obstructions on 12 layers
    handoff_chains: PASS, description in build/handoff/prf/prf_block_chains.txt
    handoff_ir: PASS

The views' setup and hold of the inputs equal the routed block's within
0.05 ps at each corner, and clock-to-output reads early by at most 4.4%,
within the SDC's 5% derate. The mean clock arrival at the top's registers is
444.0 ps at SS, 340.5 ps at TT and 279.9 ps at FF. The IR maps at 1.25
times the power:

=====  ==========  ========  ========  ======
level  workload    VDD       VSS       share
=====  ==========  ========  ========  ======
top    functional  1.679%    1.772%    2.25%
top    shift       0.516%    0.495%    2.25%
bank   functional  0.299%    0.280%    0.75%
bank   shift       0.054%    0.057%    0.75%
=====  ==========  ========  ========  ======

The committed IR pictures in ``doc/images/`` (``make handoff-pictures``)
come from this run.

``signoff run --release`` at both levels, on the run's final files with its
record in place (``--out build/signoff/release_prf_bank`` and
``release_prf``; the bank's at ``-j 4`` beside the top's layout, the top's at
``-j 8`` beside ``make handoff``)::

    SIGNOFF PASS prf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their ``record`` checks found every main figure within 2% of the run's
record (56 of 56 and 58 of 58 items). The bank's release ran before the
record was committed, with the same recorded file in place.

Pictures
--------

The top of this run (``build/prf/final.png``, drawn by the run's
``top-picture`` step):

.. image:: ../doc/images/signoff_clean_3_prf_final.png

The bank of this run is the same picture as the second clean run's,
``doc/images/signoff_clean_2_prf_bank_final.png``.

Open
----

- Hold at FF keeps +8.0 ps in the bank and +8.2 ps at the top in sign-off,
  +7.3 ps flat.
- The layout does not repeat by construction (``runs/signoff_clean_2.rst``);
  a later run may land on another layout and other figures.
- The limit of four attempts of an ECO round has not been reached in any run.
