Sign-off of the gated design: commits 787af2f and 4a83b2d on the build of the fourth clean run
==============================================================================================

This run completes the layout of both levels of the gated design with the 50 um bump array, whose first run (runs/signoff_clean_4.rst, commit de93bbf) signed off the bank and stopped in the top's ECO at -21.2 ps of setup. It is not a clean run: ``make signoff`` ran in that run's clone and build folder, and every stage whose inputs had the same content kept its database (``flow/scripts/stage.py``). From the layout stages of both levels only the ECO stages and what follows them ran anew.

Commands, in the clone at ``/var/cache`` (build folder inside the clone, 8 threads for the layout, 4 beside it)::

    git checkout 787af2f
    make signoff NUM_CORES=8 SIDE_CORES=4
    git checkout 4a83b2d            # cadbef8 and the shift IR fix after it
    make route-top NUM_CORES=8
    signoff run signoff/prf.toml -j 8 --record --out build/signoff/prf
    signoff run signoff/prf_bank.toml -j 4 --record --out build/signoff/prf_bank
    JOBS=3 flow/checks/flat_timing.sh build/prf/final.v build/prf_bank/final.v build/prf/final.spef build/prf_bank/final.spef
    flow/checks/shift_skew.sh build/prf/final.v build/prf_bank/final.v build/prf/final.spef build/prf_bank/final.spef
    flow/checks/shift_ir.sh build/prf_bank/final.odb build/prf_bank/final.spef build/prf/final.odb build/prf/final.spef
    signoff run signoff/prf.toml --only power,ir -j 1 -D peak=WINDOW --out POWER/prf_pw_WINDOW

What changed between the runs
-----------------------------

- Commit 787af2f: in the ECO, the port hold step runs ahead of hold repair, and at the top hold repair keeps setup at the stage's 15 ps margin. In the first run hold repair, run first, put ``hold16318`` behind the test-mode gate of ``wr1_addr[6]``, on a net that also feeds the address compare into ``g_port[1].waiting`` (-18.9 ps after round 1), and ``hold17223`` on the net of ``wr0_addr[2]`` itself (-16.2 ps after round 2). A rerun of the top's ECO stage on the first run's routed top with the 15 ps setup margin alone, in the old order (7 threads), inserted the same 1,264 hold buffers in round 1 as the first run, put ``hold16318`` there again and ended round 1 at -18.9 ps; it was stopped in round 2. Hold repair judges setup on nets that have lost their extraction and on unrouted buffers, and ``hold16318`` took 37.4 ps once routed.
- Commit 219ebb4: each context macro counts at the specification's 3.5 mW again. With its clock gated, Liberty gives an idle ``fakeram7_64x256`` 0.13 mW, its leakage, so the 1.22 mW that ``signoff/prf.toml`` added counted it at 1.35 mW in the make run's sign-off; it now adds 3.37 mW. The empty ``signoff/pending`` follows from the slack below.
- Commit cadbef8: the scan modes leave undecided the ENA pins of the clock gates whose enable test mode holds at 0 (``constraints/prf_scan_gates.sdc``, read by sign-off in shift and capture and by the flat checks). See Scan modes below.
- Commit 4a83b2d: ``flow/checks/shift_ir.sh`` reads the same file at the top.

The pdn stage, whose inputs include ``signoff/prf.toml``, ran again at commit 4a83b2d (107 s) and wrote the same database byte for byte, so no later stage ran; the same stage run at 2 threads in a scratch copy, from the same ``tap.odb`` with ``signoff/prf.toml`` changed, had written the same database too. Every figure below is of one layout: that of ``make signoff`` at 787af2f.

Layout
------

The bank's ECO ran again because its script changed. The bank has no port hold step and its hold repair is unchanged, and in two rounds (1,375 s) it wrote the same database byte for byte as in the first run: its fill, final and view stages kept their stamps, and the top's stages up to detailed routing kept theirs. The bank's figures are those of runs/signoff_clean_4.rst.

The top's ECO took 4,106 s at 8 threads, in three rounds, from the first run's detailed routing (-1.9 ps of setup at SS, -62.8 ps of hold at FF, 0 violations)::

    eco: round 1, setup misses 1, hold misses 1, 36 slew and 0 capacitance misses at the limits, 78 inputs under the port hold margin
    eco: 94 register inputs under the port hold margin, 113 delay buffers at 94 pins
    [INFO RSZ-0032] Inserted 1221 hold buffers.
    eco: round 1, 1464 cells added or resized, 3803 nets routed again
    eco_round1 ss: setup -0.6 ps, hold 22.1 ps
    eco_round1 ff: setup 229.2 ps, hold 0.4 ps
    eco: round 2, setup misses 1, hold misses 1, 0 slew and 0 capacitance misses at the limits, 11 inputs under the port hold margin
    eco: round 2, 142 cells added or resized, 1290 nets routed again
    eco_round2 ss: setup 13.4 ps, hold 22.3 ps
    eco_round2 ff: setup 229.0 ps, hold 12.6 ps
    eco: round 3, setup misses 0, hold misses 0, 0 slew and 0 capacitance misses at the limits, 7 inputs under the port hold margin
    eco: round 3, 7 cells added or resized, 1027 nets routed again
    eco ss: setup 13.4 ps, hold 22.3 ps
    eco ff: setup 229.0 ps, hold 12.6 ps
    clock guard: eco_round3 ss: 1160 port registers, mean 544.3 ps, worst 44.7 ps (u_datapath/u_read_path/g_port[1].bank_select[1]$_SDFF_PP0_/CLK at 589.1 ps), 0 over 50.0 ps, shift skew 72.7 ps in group 4

Round 1's worst path ran from ``u_cmd_unit/write_block`` into ``u_bank0/wr_data[42]``; the input paths that had failed stood at +11.5 ps (``wr1_addr[6]``) and +13.0 ps (``wr0_addr[2]``). Every round's router ended at 0 violations. Fill took 204 s and the final stage 51 s. ``doc/images/signoff_5_prf_final.png`` is the routed top (``make build/prf/final.png``).

Sign-off
--------

Both levels were signed off at commit 4a83b2d with ``--record`` (``build/signoff_prf_bank.log`` and ``build/signoff_prf.log``; the figures are in runs/signoff.csv, commit 9ffe99d). The bank's run ended before the top's began its power check, as in ``make signoff``; a top sign-off started beside the bank's, which read the banks at 0 mW while the bank's output folder was empty, was stopped. From the reports (``build/signoff/*/report.json``)::

    SIGNOFF PASS prf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.016545 ns (at least 0), mnt_restore to u_restore/_511_/ENA
    slack hold/func/FF 0.010825 ns (at least 0), u_restore/restore_slot[2]$_DFF_P_/QN to u_ckpt_ram1/u_regfile/raddr_in[5]

    SIGNOFF PASS prf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.014914 ns (at least 0), wr1_addr[6] to u_datapath/u_write_path/g_port[1].waiting$_SDFF_PN0_/D
    slack output_setup/func/SS 0.041707 ns (at least 0), u_cmd_unit/hold_young_reads$_SDFF_PN0_/QN to rd0_req_ready
    slack hold/func/FF 0.013542 ns (at least 0), u_swap_engine/data_word[1]$_DFF_P_/QN to u_swap_engine/swapin_entry[1]$_SDFF_PN0_/D
    slack setup/shift/SS 0.12855 ns (at least 0), scan_lockup_3/Q to u_bank0/scan_in[3]
    slack setup/capture/SS 0.30267 ns (at least 0), u_datapath/u_read_path/g_port[4].return_bank[1]$_DFF_P_/QN to scan_lockup_6/D
    clocks port_skew/func/SS/clk 0.043014 ns (at most 0.0625), u_datapath/u_read_path/g_port[1].bank_select[1]$_SDFF_PP0_/CLK at 0.5895, mean 0.5465; 0 of 1160 port registers over
    electrical slew/func/SS 0 pins over; worst u_datapath/u_read_path/_09818_/A1 0.2956 ns (at most 0.32)
    electrical capacitance/func/SS 0 pins over; worst u_datapath/u_write_path/_2546_/Y 19.38 fF (at most 23.04)
    ir drop/VDD 0.95286 % (at most 1.8), 6.67 mV at u_swap_engine/u_ctx_ram0/u_macro (473.749, 25.632)
    ir drop/VSS 0.79029 % (at most 1.8), 5.53 mV at u_datapath/u_read_path/bank_repeater11630 (242.649, 73.98)
    figures: power_mw=43.18 timed_endpoints=33684 exceptions=18 all_levels_cells=107127

The ready outputs, whose registers are clocked early (``hold_young_reads``, ``hold_young_writes``), meet their budgets: the worst output path has +41.7 ps at SS. Sign-off's mean clock arrival at the top's port registers, with the SDC's ``BUFx4`` at ``clk`` (its delay into the port was 67.2 ps at SS in the ECO stage's path reports), is 546.5 ps at SS, 400.5 ps at TT and 318.5 ps at FF. The top has 30,083 cells at synthesis (sign-off's count) and 39,083 placed, 4,733.4 um2 of cells in a 492.53 x 129.60 um die, and 609,481 um of wire. The mutant draws left 4 and 16 at the top and 7 and 91 in the bank, the survivors that tb/plan.rst lists. The make run's own sign-off at 787af2f, on the same layout, gave the bank SIGNOFF PASS with the same figures and failed the top on ``slack`` (the stale pending row) and ``constrained`` (Scan modes below); its timing figures equal those above, with 32,408 timed endpoints and 17 exceptions.

Scan modes
----------

The make run's sign-off of the top failed ``constrained``: in shift and in capture 38 scan inputs of flops were unconstrained, such as ``u_bist_ctrl/drain_count[2]$_SDFF_PP0_/SI``, and ``scan_in[9]`` to ``scan_in[12]`` were cut in every mode. Its ``slack`` check failed only on the pending row of the first run, under which nothing failed any more. The project's ``flat_timing`` found 388 registers of the top without a rising clock edge in shift and capture (``u_datapath/u_read_path/g_port[0].addr[0]$_DFF_P_/CLK`` the first), and ``shift_skew`` stopped on the same register.

The top holds its functional inputs at 0 in test mode, so the enables of 12 clock gates are constant 0 in shift and capture: ``u_datapath/u_read_path/_16838_`` to ``_16845_`` and ``u_datapath/u_write_path/_4126_`` to ``_4129_`` of this netlist, the gates of the ports' request registers. In shift their SE, on the internal scan enable, opens them; the shift simulations on the final netlists pass through these registers (below). OpenSTA takes a gate whose ENA is a constant 0 as shut whatever SE holds: in a session of ``flow/checks/flat_design.tcl`` in capture at FF, ``_16838_`` read ``ENA=0 SE=X GCLK=0``. With those 12 ENA pins set to don't-care (``set_logic_dc``) the same session found 0 registers without a clock edge, and the worst hold stayed +10.3 ps. ``constraints/prf_scan_gates.sdc`` does this in shift and capture. In capture, where SE is 0 and the hardware keeps these gates shut, it times paths that the hardware does not use. ``flow/checks/shift_ir.tcl`` had also counted these gates' clocks as constant in shift; it reads the file too.

Project checks
--------------

``make signoff`` at 787af2f ran every project check on the final files (``build/project_checks.log``). ``flat_timing`` and ``shift_skew`` failed there (Scan modes above) and ran again at commit 4a83b2d on the same files, with ``shift_ir``:

==================  ======================================================  =======  ==========
check               figure                                                  verdict  commit
==================  ======================================================  =======  ==========
reset_xsim          23 control outputs known in every sample                PASS     787af2f
hold_buffers        bank 6.78% (3,357 cells), top 7.63% (4,911 cells) of    PASS     787af2f
                    cell area
slvt_share          bank 0.3% (90 of 25,962), top 1.3% (526 of 39,083)      PASS     787af2f
chains              16 chains of 1,377 to 1,378 cells (0.07%), 16 lockups   PASS     787af2f
scan_shift          4,142 frames, 44,210 scan_out bits, 110,230 cells       PASS     787af2f
scan_shift_random   4,180 frames, 8,362 changes of ``scan_en``              PASS     787af2f
bist_netlist        6 runs; with faults exactly ``u_bank0.u_ckpt_ram0``     PASS     787af2f
                    and ``u_ctx_ram1`` fail
flat_timing         388 registers without a clock edge in shift and         FAIL     787af2f
                    capture
shift_skew          stopped: ``g_port[0].addr[0]`` has no arrival of        FAIL     787af2f
                    ``shift_clk4``
shift_ir            bank 0.101%, top 0.510% at 1.25 times the shift power   PASS     787af2f
flat_timing         setup +12.9 ps (func and bist, SS), hold +10.3 ps       PASS     4a83b2d
                    (FF, every mode), 0 registers unclocked
shift_skew          72.7 ps worst (group 4, SS)                             PASS     4a83b2d
shift_ir            bank 0.101%, top 0.517% at 1.25 times the shift power   PASS     4a83b2d
==================  ======================================================  =======  ==========

The flat timing at commit 4a83b2d::

    flat_timing: func     SS           12.9       29.2          0          0
    flat_timing: func     FF          229.2       10.3          0          0
    flat_timing: bist     SS           12.9       29.2          0          0
    flat_timing: bist     FF          229.2       10.3          0          0
    flat_timing: shift    SS          128.8       22.3          0          0
    flat_timing: shift    FF          346.4       10.3          0          0
    flat_timing: capture  SS          302.7       22.3          0          0
    flat_timing: capture  FF          449.2       10.3          0          0
    flat_timing: PASS worst setup 12.9 ps, hold 10.3 ps, slew misses 0 at most, over 8 runs, clocks propagated

Flat setup at SS reads 2.0 ps below sign-off's (+12.9 against +14.9 ps) and flat hold at FF 3.2 ps below (+10.3 against +13.5 ps); the differences were not looked into. Hold buffers take 7.63% of the top's cell area against 4.24% in release 1.1: 4,798 ``BUFx2_ASAP7_75t_R`` and 113 ``HB4xp67_ASAP7_75t_R`` as the check counts them.

Power of each workload
----------------------

The top's three windows ran at commit 4a83b2d on the run's final files, one thread each, after the bank's sign-off of that commit, each with its own output folder outside the build::

    signoff run signoff/prf.toml --only power,ir -j 1 -D peak=WINDOW --out POWER/prf_pw_WINDOW

Each bank counts at the top with the 5.206 mW of its own sign-off run (checkpoint window). A first set of these runs, started while the bank's sign-off was emptying its output folder, counted the banks at 0 mW (22.99, 22.35 and 21.03 mW) and is not used; a top sign-off started at the same time read the banks the same way and was stopped and run again. The bank's windows are those of runs/signoff_clean_4.rst, on the same bank database. "Before" is runs/power_peak.rst: the ungated design on the previous feed of 20 VDD and 30 VSS bumps, its banks at 12.81 mW in the top's runs. The block's power with the banks at their own window is the top's figure less four times 5.206 mW plus four times the bank's window. Power at TT, IR drop at 1.0 times the power.

===================================  ============  ============  ============  ============  ============  ============
figure                               background                  foreground                  checkpoint
-----------------------------------  --------------------------  --------------------------  --------------------------
\                                    before        after         before        after         before        after
===================================  ============  ============  ============  ============  ============  ============
top power, banks at sign-off figure  78.03 mW      43.82 mW      76.32 mW      41.85 mW      77.53 mW      43.18 mW
block, banks at their own window     79.28 mW      37.99 mW      77.92 mW      40.62 mW      80.59 mW      43.18 mW
top IR drop, VDD                     1.273%        0.954%        1.268%        0.948%        1.271%        0.953%
top IR drop, VSS                     1.341%        0.753%        1.340%        0.724%        1.341%        0.790%
bank power                           13.12 mW      3.75 mW       13.21 mW      4.90 mW       13.58 mW      5.21 mW
bank IR drop, VDD                    0.236%        0.427%        0.238%        0.394%        0.239%        0.396%
bank IR drop, VSS                    0.221%        0.406%        0.223%        0.371%        0.224%        0.383%
each ``fakeram7_64x256``             3.50 mW       3.50 mW       3.50 mW       3.50 mW       3.50 mW       3.50 mW
each ``fakeregfile_64x64``           4.43 mW       0.24 mW       4.44 mW       0.83 / 0.62   4.43 mW       0.63 / 0.70
===================================  ============  ============  ============  ============  ============  ============

A context macro is 2.28 mW from Liberty plus 1.22 mW before and 0.13 mW plus 3.37 mW after. With the banks at their sign-off figure the top alone draws most in the background window (43.82 against 43.18 mW); the block as a whole, with each bank at its own window, draws most in the checkpoint window, which both levels are signed off on. The top's worst VDD node is now at ``u_swap_engine/u_ctx_ram0/u_macro`` (473.7, 25.6 um) in every window, and its worst VSS node at ``u_datapath/u_read_path/bank_repeater11630`` (242.6, 74.0 um). At 1.25 times the power the top's functional drop is 1.19% of its 2.25% share and the bank's 0.53% of its 0.75%, scaled from these figures (the grid is linear).

The full-shift workload, from ``flow/checks/shift_ir.sh`` at 1.25 times its power on the final files of this run (at commit 4a83b2d): the top 23.22 mW (its cells 7.47 mW, banks and macros 15.75 mW), 0.517% on VDD and 0.450% on VSS; the bank 3.61 mW, 0.093% and 0.101%. The same script at commit 787af2f, which counted the clocks behind the 12 gates of the Scan modes section as constant, gave the top's cells 7.20 mW and 0.510%. No run measured the shift power of the ungated design; release 1.1's check gave its drop alone, 0.516% at the top and 0.057% in the bank (runs/signoff_clean_3.rst).

Hand-off
--------

``make handoff NUM_CORES=8`` ran in the same clone at commit 9ffe99d (the record of the sign-off above) with a clean tree, in about 15 minutes::

    handoff_manifest: 51 views from 23 final files, commit 9ffe99df775b, tree clean
    view_check: ss      clock_to_output   1160     +24.4 (+3.8%)   rd5_rsp_data[33] rise         0
    view_check: tt      clock_to_output   1160     +17.3 (+3.7%)   rd5_rsp_data[37] rise         0
    view_check: ff      clock_to_output   1160     +13.5 (+3.6%)   rd5_rsp_data[37] rise         0
    view_check: PASS
    lef_check: prf 492.534 x 129.6 um, 999 signal pins for 999 ports, VDD 75 shapes on M9, VSS 76 shapes on M9, obstructions on 15 layers
    lef_check: prf_bank 101.952 x 69.39 um, 316 signal pins for 316 ports, VDD 12 shapes on M6, VSS 12 shapes on M6, obstructions on 12 layers
    handoff_chains: PASS, description in build/handoff/prf/prf_block_chains.txt
    handoff_ir: prf      func  VDD    8.34 mV   1.191%  within the share of 2.25%  worst at u_swap_engine/u_ctx_ram0/u_macro/VDD (473.75, 25.63) um, 823474 nodes
    handoff_ir: prf      func  VSS    6.91 mV   0.988%  within the share of 2.25%  worst at FILLER_266_4454/VSS (242.70, 73.98) um, 823474 nodes
    handoff_ir: prf_bank func  VDD    3.46 mV   0.495%  within the share of 0.75%  worst at clkbuf_2_0_0__08001_/VDD (27.38, 66.15) um, 101951 nodes
    handoff_ir: PASS

The views' setup and hold equal the routed block's at each corner. The latency files give the mean clock arrival at the top's registers from the clock pin without a driver: 479.5 ps at SS, 360.5 ps at TT and 291.9 ps at FF (444.0, 340.5 and 279.9 ps in release 1.1). The hand-off SDC of shift and capture carries the 12 ``set_logic_dc`` lines of the scan modes' second SDC. ``make handoff-pictures`` copied the IR pictures of this hand-off into ``doc/images/``.

At commit a521a9d the flat checks, the shift IR check and the hand-off's SDC step take a mode's SDC files from the level's sign-off configuration (``flow/scripts/mode_sdc.py``) instead of naming the scan modes' second SDC again. ``make handoff NUM_CORES=8`` ran again in the clone at that commit with a clean tree: its eight SDC steps and its shift IR step ran (their inputs had changed) and wrote the same files byte for byte, and the manifest reads ``51 views from 23 final files, commit a521a9dd1305, tree clean``. ``flow/checks/flat_timing.sh`` at that commit (FF; shift, capture and func) gave the figures above, reading the second SDC in shift and capture only.

Not run
-------

- A clean rebuild from an empty build folder of the final commit.
- ``signoff run --release`` at either level; no release has been made of this design.
- The shift workload's power before clock gating: no run measured it (the shift IR check needs final netlists of both levels, and the ungated design's are gone).
