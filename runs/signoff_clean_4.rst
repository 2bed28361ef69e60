The fourth clean ``make signoff``, of commit de93bbf: the gated design
=====================================================================

``make signoff`` ran on a fresh clone of commit de93bbf, with an empty
``build/`` (a plain folder in the clone), at 8 threads for the layout and 4
for the steps beside it::

    make signoff NUM_CORES=8 SIDE_CORES=4

This is the first run of both levels of the gated design (runs/clock_gating_1.rst) with the 50 um bump array. The bank went through to GDS and sign-off and passed. The top went through detailed routing without a violation and then stopped in its ECO on one setup path from an input port, so the top was not signed off and the project's checks, which need both final netlists, did not run.

Bank
----

The bank's layout stages took 2,700 s in all (detailed routing 1,261 s, the ECO 1,062 s), against 6,509 s for the bank of release 1.1 (runs/signoff_clean_3.rst). Global routing ended without overflow at +21.2 ps of setup at SS and -1.9 ps of hold at FF after repair, detailed routing with no violation at +16.7 and +0.9 ps, and the ECO in two rounds at +15.9 and +10.8 ps, inside the 10 ps guard bands (doc/guard_bands.rst)::

    eco_round2 ss: setup 15.9 ps, hold 35.5 ps
    eco_round2 ff: setup 174.2 ps, hold 10.8 ps
    clock guard: eco_round2 ss: 354 port registers, mean 267.0 ps, worst 22.0 ps (u_restore/word_data[39]$_DFF_P_/CLK at 245.0 ps), 0 over 50.0 ps

Sign-off of the bank, with ``--record`` (``build/signoff_prf_bank.log`` of the run)::

    slack setup/func/SS 0.016545 ns (at least 0), mnt_restore to u_restore/_511_/ENA
    slack hold/func/FF 0.010825 ns (at least 0), u_restore/restore_slot[2]$_DFF_P_/QN to u_ckpt_ram1/u_regfile/raddr_in[5]
    clocks port_skew/func/SS/clk 0.023947 ns (at most 0.0625), u_restore/word_data[39]$_DFF_P_/CLK at 0.245, mean 0.2689
    electrical slew/func/SS 0 pins over; worst _15941_/A2 0.3047 ns (at most 0.32)
    ir drop/VDD 0.39586 % (at most 0.6), 2.77 mV at clkbuf_2_0_0__08001_ (27.378, 66.15)
    SIGNOFF PASS prf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==========================  ==========================  ==========================
figure                      release 1.1                 this run
==========================  ==========================  ==========================
setup, SS                   +77.0 ps                    +16.5 ps
hold, FF                    +8.0 ps                     +10.8 ps
port register skew, SS      not recorded                23.9 ps of 62.5 ps
cells at synthesis          22,482                      21,433
placed cells                25,584                      25,962
cell area                   3,615.8 um2                 3,607.9 um2
outline                     103.95 x 70.74 um           101.95 x 69.39 um
wire length                 not recorded                250,712 um
power, checkpoint window    13.58 mW                    5.21 mW
==========================  ==========================  ==========================

The bank's setup margin is now set by the gate enables: the worst path runs from ``mnt_restore`` into the enable of a gate in ``u_restore``, as at the tree stage (runs/clock_gating_1.rst).

The bank's sign-off draw of mutants left three survivors: 7 (the read gate of ``u_ckpt_ram0`` always open), 91 (the maintenance read index reset to 1) and 97 (entry 10's select bit without its reset). Commit 406bf41 extends the mid-traffic reset case of ``+test=reset`` so that each thread 0 register reads its shadow over a newer active value when ``rst_n`` falls, which catches 97, and lists 7 and 91 in tb/plan.rst as not observable at the pins. With that bench the function checks of both levels passed (``signoff run signoff/prf_bank.toml --only lock,design,bench,coverage,mutants`` and the same for ``signoff/prf.toml``): the bank's draw 29 of 30 and 19 of 20, the top's 28 of 30 and 20 of 20, survivors 7 and 91 in the bank and 4 and 16 at the top. The bank's sign-off of this run was made with the earlier bench.

Top
---

The top's stages up to detailed routing took 3,670 s. The tree stage passed its clock guard, and detailed routing ended without a violation::

    cts ss: setup 16.5 ps, hold 16.8 ps
    cts ff: setup 175.8 ps, hold 11.9 ps
    clock guard: cts ss: 1160 port registers, mean 524.2 ps, worst 26.8 ps (u_datapath/u_read_path/g_port[1].bank_select[1]$_SDFF_PP0_/CLK at 551.0 ps), 0 over 50.0 ps, shift skew 58.8 ps in group 4
    global_route ss: setup -27.3 ps, hold 0.3 ps
    global_route ff: setup 166.6 ps, hold -44.8 ps
    detailed route: 0 violations
    detailed_route ss: setup -1.9 ps, hold -35.3 ps
    detailed_route ff: setup 227.0 ps, hold -62.8 ps

The ECO's first round mended hold but left setup worse than it found it, and the next two rounds did not bring it back::

    eco: round 1, 1463 cells added or resized, 3811 nets routed again
    eco_round1 ss: setup -18.9 ps, hold 22.4 ps
    eco_round1 ff: setup 228.4 ps, hold -0.3 ps
    eco: round 2, 125 cells added or resized, 1271 nets routed again
    eco_round2 ss: setup -16.2 ps, hold 22.4 ps
    eco_round2 ff: setup 219.5 ps, hold 10.5 ps
    eco: round 3, setup misses 1, hold misses 0, 0 slew and 0 capacitance misses at the limits, 0 inputs under the port hold margin
    eco: round 3, 5 cells added or resized, 1023 nets routed again
    eco_round3 ss: setup -21.2 ps, hold 22.4 ps
    eco_round3 ff: setup 213.6 ps, hold 14.0 ps

The failing paths run from a write port's address into the compare that sets ``g_port[N].waiting`` in ``u_write_path``, on the free clock tree. In round 2 (``build/prf/reports/eco_round2.max.rpt``)::

    u_datapath/u_read_path/g_port[2].u_rsp_buffer/queue[245]$_DFFE_PP_/CLK   588.5   reference pin of the input delay
    wr0_addr[2] (in)                                                         1278.1  after 680 ps of budget
    hold17223/Y (BUFx2_ASAP7_75t_R)                                          1317.8
    _410_/Y (AND2x4_ASAP7_75t_SL)                                            1478.9  test-mode gate of the input, 92.4 ps
    u_datapath/u_write_path/g_port[0].waiting$_SDFF_PN0_/D                   1704.8
    u_datapath/u_write_path/g_port[0].waiting$_SDFF_PN0_/CLK                 1758.0  508.0 ps after the edge
                                                                             -16.2   slack

Three things meet on this path:

- The port budgets stand against the register nearest the mean clock arrival of all the top's registers (``at_mean_arrival``), about 550 ps at SS on the routed top, midway between early and late. The input delay starts from that register's late arrival, 588.5 ps, and ``waiting`` captures at its early arrival, 508.0 ps. Both clock paths run through the top's multiplexer and its first buffers, but the report gives no common-path credit between a reference pin and a capturing clock (clock reconvergence pessimism 0.0), so the 5% derates on the whole insertion delay come off the input's budget. The insertion delay has grown with the gates: the mean was 444.0 ps at SS on the top of release 1.1 (runs/signoff_clean_3.rst) and is about 550 ps here.
- Hold repair in round 2 put a hold buffer (``hold17223``, 39.7 ps) on the port's own net, ahead of every branch, where the port hold step of the ECO would have delayed only the branch that needs it. The same derates, early at the reference and late at the capture, set the inputs' hold needs.
- The test-mode gate ``_410_`` drives five loads over a long wire.

The free and gated registers of the top came out level. Their mean late arrivals on ``clk`` at SS, with ``test_mode`` at 0, read in a session of their own on each stage's database of the run (``arrival_max_rise`` at every register clock pin outside the shift-clock generator):

================  ========================  ==========================  ========================
stage             free tree (304 regs)      gated (3,662 regs)          ``mean_clock_arrival``
================  ========================  ==========================  ========================
tree stage        561.7 ps (533.6 to 596.0) 563.9 ps (545.0 to 596.0)   522.3 ps
global routing    553.5 ps (525.3 to 587.9) 555.7 ps (536.8 to 587.9)   518.3 ps
detailed routing  586.3 ps (560.0 to 630.0) 589.9 ps (564.5 to 640.5)   550.4 ps
================  ========================  ==========================  ========================

``g_port[0].waiting`` of the write path arrives at 592.5 ps late on the routed top, close to the mean.

Round 3's setup repair found 5 cells to change and ended at -21.2 ps, and round 4 repairs slew and capacitance only, so the stage could not end inside its guard band. The first attempt was stopped during round 3. The ECO stage then ran again in the same build with a clock delay step (below), which did not act: its first two rounds gave the same cells and figures as the first attempt's, and its third round the -21.2 ps above, after which it was stopped.

A step that gives such a register a later clock (a delay buffer at its clock pin, as far as the paths it launches have room) was tried twice. In the rerun of the ECO stage above (the step of commit b2a063a) it ran after setup repair and before hold repair, and found no input path under its threshold in any round, since the hold buffers came after it. On a copy of the routed top it ran after hold repair and the port hold step, and found one register in round 1 (``g_port[0].waiting`` at +18.4 ps before routing, with 63.6 ps of room at its outputs, enough for one buffer); that session then stopped, because the loop read a path of ``find_timing_paths`` after the buffer's timing update had freed it (SIGABRT in ``sta::Properties::getProperty``). Neither version is in the flow. With room for one buffer at the one register that it found, the step alone would not have closed round 1's -18.9 ps, and a later clock costs the register's own launch paths as much as it gives. The shortfall comes from the derates on the top's insertion delay and from the hold buffers at the ports, so the fix belongs at the tree (a shorter insertion delay) and in the hold repair of the inputs.

Power of each workload
----------------------

Only the bank's power could be measured, since the top has no final database. The bank's three windows ran as in runs/power_peak.rst, on the run's final bank files, each with its own output folder outside the build::

    signoff run signoff/prf_bank.toml --only power,ir -j 1 -D peak=WINDOW --out POWER/bank_pw_WINDOW

Power at TT and static IR drop at 1.0 times the power. "Before" is runs/power_peak.rst, on the ungated design.

===================================  ============  ============  ============  ============  ============  ============
figure                               background                  foreground                  checkpoint
-----------------------------------  --------------------------  --------------------------  --------------------------
\                                    before        after         before        after         before        after
===================================  ============  ============  ============  ============  ============  ============
bank power                           13.12 mW      3.75 mW       13.21 mW      4.90 mW       13.58 mW      5.21 mW
each ``fakeregfile_64x64``           4.43 mW       0.24 mW       4.44 mW       0.83 / 0.62   4.43 mW       0.63 / 0.70
bank IR drop, VDD                    0.236%        0.427%        0.238%        0.394%        0.239%        0.396%
bank IR drop, VSS                    0.221%        0.406%        0.223%        0.371%        0.224%        0.383%
===================================  ============  ============  ============  ============  ============  ============

Where two figures are given they are ``u_ckpt_ram0`` and ``u_ckpt_ram1``. In the background window the macros are idle and each takes 0.24 mW, 0.13 mW of it Liberty's leakage, against 0.1 mW for an idle macro in the specification; the power analysis counts Liberty's figure as it is. The full-shift workload's power was not measured, since ``flow/checks/shift_ir.sh`` needs the final netlists of both levels; no earlier record gives it either.

The bank's IR drop rose while its power fell to less than a third. The worst node is now a clock buffer of a gated tree at the bank's north edge (``clkbuf_2_0_0__08001_`` at 27.4, 66.2 um), where the worst node of the ungated bank in runs/power_peak.rst was a macro clock buffer beside ``u_ckpt_ram0`` (14.9, 34.3 um). The bank's LEF gives each net 12 M6 straps, on the 5.4 um pitch of ``flow/scripts/pdn_bank.tcl``, against 13 for the taller bank of release 1.1 (runs/signoff_clean_3.rst); the highest VDD strap now ends at y = 62.6 um in a die 69.39 um tall, so the rows along the north edge hang on M1 to M5 for up to 5 um, and the gated trees' clock buffers stand there. This was read from the LEF and the script, and no run has tried another strap offset. The drop stays within the bank's 0.6% at 1.0 times the power and its 0.75% share at 1.25 times.

The bank's ECO stage ran a second time in the same build from the same detailed routing at 8 threads, since the ECO script is an input of both levels' ECO stages (the new step does not act where setup has no miss). It wrote the same database byte for byte: the fill stage, whose stamp covers the content of ``eco.odb``, and every later bank stage kept their stamps.

Not run
-------

- The top's ECO, final stages and sign-off, and so the top's power and IR drop on the 50 um array, the ready outputs' budgets and the flat timing across the hierarchy.
- The project's checks on the final files of both levels: the chains, both shift simulations, BIST on the netlists, hold-buffer share, SLVT share, flat timing, shift skew and shift IR. The four-state reset simulation and the clock gating count run in CI and passed there.
- The hand-off views and ``signoff run --release``.
