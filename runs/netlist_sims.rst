Netlist simulations of the whole block
======================================

Sign-off's gate simulation of ``prf`` runs the banks' RTL in place of their
netlists. Two checks now simulate the top's final netlist with the bank's
final netlist under all four ``prf_bank`` instances and the macro models
under the ten macros: ``flow/checks/bist_netlist.sh`` (``make
bist-netlist``) runs the bench's BIST test, and ``flow/checks/scan_shift.sh``
with ``SCAN_EN=random`` (``make scan-shift-random``) runs the scan protocol
with ``scan_en`` changing within the frames. Both are described in
``doc/checks.rst``.

Both ran on the final netlists and chain descriptions of
``runs/top_route_10.rst``, the top of flow commit cca9846 with the bank of
``runs/bank_signoff_4.rst``. The netlists hold 39,486 cells in the top and
25,521 in each bank, the placed counts of those records, so 141,570 cells in
all. The scripts are those added with this record, and the bench that of commit
4b227b7, with one simulation thread and three build jobs for Verilator::

    make bist-netlist TOP=TOP BANK=BANK
    SCAN_EN=random flow/checks/scan_shift.sh TOP/final.v BANK/final.v TOP/scan_chains.txt BANK/scan_chains.txt

``TOP`` and ``BANK`` stand for the folders of the two levels' final data.

BIST
----

The bench ran ``+test=bist`` without faults and with
``+ram_fault=u_ctx_ram1:0:255:1,u_bank0.u_ckpt_ram0:37:42:0``, each from all
ones and from random starts 1 and 2. From the report::

    bist_netlist: netlists: 39486 cells in the top, 4 x 25521 in the banks, 10 macros, 861184 physical cells left out
    bist_netlist: built in 128 s with 3 jobs, Verilator 5.046 2026-02-28 rev conda-forge build 0
    bist_netlist: faults none, start ones: response 80000000 after 649 cycles, status 3ff400 (failed none), BENCH PASS, 0.4 s
    bist_netlist: faults u_ctx_ram1:0:255:1,u_bank0.u_ckpt_ram0:37:42:0, start ones: response 80000201 after 649 cycles, status 1fe601 (failed u_bank0.u_ckpt_ram0 u_ctx_ram1), BENCH PASS, 0.4 s
    bist_netlist: PASS 6 runs, all ten macros pass without faults and exactly u_bank0.u_ckpt_ram0 u_ctx_ram1 fail with u_ctx_ram1:0:255:1,u_bank0.u_ckpt_ram0:37:42:0

The three runs of each kind gave the same words. Earlier builds of the
bench on the same netlists took 155 to 174 s while other work ran on the
machine, and Debian's Verilator 5.032 built it in 235 s with the same
verdict. ``test_mode``, ``scan_en``
and ``scan_in`` were low in every ``clk`` cycle of every run (977 or 978
cycles).

Scan shift with random scan enable
----------------------------------

Seeds 1 and 2 ran with two captures. From the report of seed 1::

    scan_shift: frames 4180 (4134 shift, 2 capture, 44 blank), seed 1
    scan_shift: scan_en changed 8362 times in 2766 frames, 0.25 to 7.65 ns into the frame
    scan_shift: scan_en changes in test_clk cycles 0 to 4 of the frame: 1530 1798 1785 1832 1417
    scan_shift: shift runs paused 19 times by one low sample of scan_en
    scan_shift: capture checked 44092 cells (15612 clocked, 28480 held), wrong 0, unknown 0
    scan_shift: PASS 16 chains, 4180 frames, 44658 scan_out bits and 110230 cells checked, 8362 changes of scan_en

The planned mode ran once more on the same netlists, to show that the
default behaviour did not change. It gave the figures of
``runs/top_route_10.rst``, 4,142 frames, 44,210 ``scan_out`` bits and
110,230 cell checks, with the four changes of ``scan_en`` at 6.03, 3.60,
7.16 and 0.37 ns that seed 1 gave before.

Results
-------

==========================  ==================  =======  ================================================  ===========
check                       netlists            verdict  figures                                           run time
==========================  ==================  =======  ================================================  ===========
bist_netlist                final               PASS     6 runs, fail bits 000 and 201 as planted,         131 s (build
                                                         649 cycles each                                   128 s)
scan_shift, random, seed 1  final               PASS     4,180 frames, 8,362 ``scan_en`` changes, 19       434 s
                                                         pauses, 44,658 bits, 110,230 cells checked
scan_shift, random, seed 2  final               PASS     4,176 frames, 8,234 ``scan_en`` changes, 17       403 s
                                                         pauses, 44,530 bits, 110,230 cells checked
scan_shift, planned         final               PASS     4,142 frames, 44,210 bits, 110,230 cells checked  388 s
bist_netlist                ``wd_in[17]`` of    FAIL     ``u_ctx_ram0`` fails in every run, the bench      177 s (build
                            ``u_ctx_ram0`` low           fails with 19 errors                              174 s, 2 jobs)
scan_shift, random, seed 1  ``u_bank1`` on the  FAIL     12,927 wrong cells after load, 4,865 wrong        417 s
                            ``scan_en`` pin              captures, all in chains 4 to 7
scan_shift, planned         ``u_bank1`` on the  FAIL     4,470 wrong cells after load, 4,506 wrong         417 s
                            ``scan_en`` pin              captures, all in chains 4 to 7
==========================  ==================  =======  ================================================  ===========

The bad copies come from ``tests/cases/ram_data_stuck.py`` and
``tests/cases/scan_en_bypass.py``. Both scripts exited with status 1 on them
and 0 on the final netlists. The structure check passes on the bypassed
copy, since it follows the chains and not the enable.

Not covered
-----------

- Neither simulation has cell or wire delays, so neither says anything about
  timing. The BIST simulation is also two-state, so an unknown value that a
  reset misses does not show there.
- The BIST check runs only the bench's ``+test=bist``. The other runs of the
  bench were not simulated on the netlists of both levels.
- The Verilator build leaves out the 50 ps output delay of the project's
  sequential models, which the Icarus simulation of the scan shift needs.
  Verilator's own scheduling orders the flops instead, as in sign-off's gate
  simulation.
- No bad input was found that the random mode fails and the planned mode
  passes. The bypassed ``scan_en`` fails both, because the planned mode also
  leaves the pin low through the last shift frame before each capture.
- Later builds of the top were not simulated.
