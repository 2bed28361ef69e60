Clock gating throughout, and the top's gated clock tree
=======================================================

The requirement asks for clock gating throughout. Before this change ``prf_clock_gate`` stood only in the bank entries and in the shift-clock generator. All ten macros were clocked in every cycle, and every other register that holds under an enable did so through a multiplexer on the free clock. The power record (``runs/power_peak.rst``) gave each ``fakeregfile_64x64`` 4.43 mW in every window, 4.30 mW of it from its two clock pins, against 0.1 mW for an idle macro in the specification.

Fix
---

Each macro port now takes its clock from an ``ICGx3`` opened by the port's own enable (``prf_macro_clock_gate`` in ``prf_ckpt_ram`` and ``prf_ctx_ram``). Every other register group under an enable is gated in synthesis by ``flow/scripts/synth_clock_gates.tcl``, which turns synchronous resets into multiplexers and then puts one ``ICGx1`` on each enable with Yosys's ``clockgate``. Scan insertion joins the gates' SE pins to the internal scan enable, except in the generator. ``flow/checks/clock_gating.sh`` counts the result.

``flow/checks/clock_gating.sh`` on the RTL of commit 94eb1f7 without the synthesis hook (``GATES=rtl``), and on the RTL of commit b6696a3 as the flow builds it:

======================================  =============  =============  =============  =============
figure                                  bank before    bank after     top before     top after
======================================  =============  =============  =============  =============
clock gates in the RTL                  64             68             5              7
clock gates added in synthesis          0              45             0              89
register bits behind a gate             4,096          4,408          0              3,673
register bits under an enable, ungated  312            0              3,673          0
register bits loading every cycle       112            112            309            309
macro clock pins on a gate              0 of 4         4 of 4         0 of 2         2 of 2
======================================  =============  =============  =============  =============

The largest groups that were ungated are the response buffers' queues (2,048 bits), the read data outputs (512), the write ports' data and the swap engine's port and swap-in registers (256 each) at the top, and in the bank the two read data registers, the spill data and the restore word (64 each) and the 32 select bits. The top's 309 free bits and the bank's 112 load in every cycle.

The power of each workload after the change has not been measured yet: it needs the routed design of a complete run.

Bank synthesis and the first clean run
--------------------------------------

The first clean ``make signoff`` of the gated design (commit 6de3f52, from a fresh clone with an empty build folder, 11 threads and 3 beside) stopped at the bank's detailed routing, which refused to start: global routing had left setup at -311.5 ps at SS and hold at -266.4 ps at both corners after repair. Global routing had no overflow left, but its demand was 449,775 against 369,710 for the previous RTL's bank (59.7% against 51.5% of the resources), and the detours it took to remove its overflow gave nets of 8 to 25 pins, all within 30 um, between 136 and 484 ps of wire delay at FF::

    2   47.0   10.8   18.1   44.9 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    7   13.3   18.2  136.2  181.1 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)

The bank had 29,195 instances at stitching against 25,998 for the previous RTL, and synthesis accounted for most of the difference: the indexed read ``live[read_entry]``, once its output registers sit on a gated clock and lose their hold multiplexer, mapped to about 2,800 more cells.

=================================================  ======  ========
bank synthesis                                     cells   um2
=================================================  ======  ========
previous RTL, no gates                             22,486  3,357.7
gated, indexed read                                25,275  3,528.6
gated, read registers left out of the gates        22,743  3,381.3
read registers gated in the RTL, indexed read      26,469  3,595.0
gated, AND-OR read of the decoded entry            21,433  3,208.5
=================================================  ======  ========

The RTL now reads through an AND-OR multiplexer (commit 92d9168). The top's synthesis shrank with the gates, from 33,179 cells (6,863.8 um2) to 30,083 (6,567.9 um2).

The second clean ``make signoff`` (commit 92d9168, 11 threads) reached the bank's global routing with 4,019 um2 of design area at stitching (4,071 for the previous RTL), but the router had not finished removing overflow after 34 minutes, against under 3 minutes for the previous RTL, and the run was stopped there. Half-perimeter wire length at stitching, summed over each kind of net (the database's units, for comparison only):

===========================  =================  ===================  =================
nets                         previous RTL       6de3f52              92d9168
===========================  =================  ===================  =================
clock                        20,212 (787 nets)  28,911 (1,010 nets)  27,125 (969 nets)
signal                       145,364            164,797              163,913
scan inputs (within signal)  48,311             not measured         54,290
===========================  =================  ===================  =================

Global routing alone on the stitched banks, with the flow's layer adjustments unless given and ten congestion iterations in place of fifty. Usage counts each bank's own resources, which the gated bank's pins and blockages reduce by 4%:

=================================================================  ====================  =====  ========
bank                                                               time                  usage  overflow
=================================================================  ====================  =====  ========
previous RTL                                                       15 s                  51.5%  0
92d9168, as the flow has it                                        over 17 min, stopped  -      -
92d9168, clock nets' spacing rules removed                         60 s                  64.4%  267
92d9168, rules kept on the 11 nets of the free tree only           128 s                 64.6%  247
92d9168, M2 and M3 adjusted 0.5 and 0.35 in place of 0.6 and 0.45  557 s                 59.1%  0
=================================================================  ====================  =====  ========

The clock nets with the tree's double-spacing rule (159, against 135 for the previous RTL; the tree builder gives one to the root of every gated clock's tree) hold the router in its congestion iterations. Without them on the gated trees it finishes in two minutes but keeps overflow at the flow's adjustments, and with more room on M2 and M3 it removes all overflow in nine minutes, with the rules still in place. The gated bank needs about 20% more routing than the previous one in every case, M5 most (60.6% against 43.4% of its resources). The cause of the extra signal wire length has not been found, and none of these settings has been taken through timing repair or detailed routing.

With the rule taken off every net below a clock gate (``drop_gated_tree_rules`` in the tree stages) and the bank's M2 and M3 adjusted to 0.5 and 0.35 (commit 6024736), the bank of commit 92d9168's RTL went through its global routing stage at 12 threads in 178 s without overflow::

    cts: spacing rule taken off 148 nets below clock gates
    global route: overflow 0
    global_route_unrepaired ss: setup -0.3 ps, hold 13.5 ps
    global_route_unrepaired ff: setup 166.2 ps, hold -7.1 ps
    global route: overflow 0 after repair
    global_route ss: setup 21.2 ps, hold 25.2 ps
    global_route ff: setup 178.6 ps, hold -1.9 ps

The previous RTL's bank read +33.9 ps and -4.2 ps there. Detailed routing then took 961 s at 12 threads and ended with no violation, at +16.7 ps of setup at SS and +0.5 ps of hold at FF on the extracted routes, before the ECO that closes hold to its guard band::

    detailed route: 0 violations
    detailed_route ss: setup 16.7 ps, hold 25.6 ps
    detailed_route ff: setup 175.0 ps, hold 0.5 ps

``doc/images/clock_gates_1_prf_bank_detailed_route.png`` shows that bank. The ECO, the final stages and sign-off were not run on it.

Bank tree
---------

On a placed bank of the gated RTL at 5 threads the tree stage ended at +5.9 ps of setup at SS and +6.9 ps of hold at FF, against +80.0 and +8.4 ps on the previous RTL. Its worst paths now run from ``rst_n`` and ``mnt_ckpt`` into gate enables, since a gate is clocked earlier than its registers and a register's reset joins its enable. The clock guard read 17.8 ps at SS and 13.3 ps at FF (50 ps allowed). The macros' gates hang two levels above the nearest leaf buffer::

    cts: u_ckpt_ram0/u_regfile gates clocked from clknet_0_clk_regs beside clkbuf_3_2__f_clk_regs, 49.5 um from the first gate

Top
---

The top's tree stage ran on a placed top of the gated RTL at 5 threads, with the bank's views from its tree stage (``BANK_VIEW_STAGE=cts``). Each line below changes one thing from the line above it. Setup is at SS and hold at FF after the stage's repair; the guard figures are the worst port register from the port mean and the spread of shift group 4, at SS.

===================================================================  =========  ========  ==============  ===========  =======
tree                                                                 setup ps   hold ps   port registers  group 4      guard
===================================================================  =========  ========  ==============  ===========  =======
``-clk_nets`` with the root and every gated clock                    -23.1      11.6      77.0 ps         133.3 ps     fail
as above, ``-balance_levels``                                        -14.3      11.3      90.5 ps         147.0 ps     fail
``-clk_nets``, each gate moved up the tree by its lateness           -59.8      11.3      114.9 ps        172.7 ps     fail
no ``-clk_nets``, a clock of its own at the multiplexer output       -18.4      11.9      55.5 ps         103.4 ps     fail
and each gate delayed or moved up to the free registers' mean        5.5        11.8      54.1 ps         94.4 ps      fail
and the early ready registers climb to a net one buffer earlier      5.7        11.8      40.4 ps         65.0 ps      pass
===================================================================  =========  ========  ==============  ===========  =======

With ``-clk_nets`` the tree builder builds each gated clock apart and does not balance it against the free registers. Moving gates up by their lateness loaded the upper nets of the tree, and the repair of those nets made everything later. With a clock of its own at the top multiplexer's output the builder traces the gated clocks and balances them coarsely, as in the bank, and leaves the 256-bit groups up to 45 ps early and the one-bit gates 20 ps late. ``balance_gated_clocks`` then corrected each gate against the free registers' mean::

    cts: gated clocks pass 0, free registers at 478.5 ps, worst gate 65.5 ps off, 45 gates delayed, 9 moved up
    cts: gated clocks pass 1, free registers at 478.5 ps, worst gate 38.4 ps off, 23 gates delayed, 1 moved up
    cts: gated clocks pass 2, free registers at 478.5 ps, worst gate 15.8 ps off, 1 gates delayed, 0 moved up
    cts: gated clocks pass 3, free registers at 478.5 ps, worst gate 15.8 ps off, 0 gates delayed, 0 moved up

The net above the leaf buffer of ``hold_young_reads`` came 54 ps before the port mean on this tree. The registers clocked early for the ready outputs now take the first net up the tree that comes one buffer earlier at the net's own pins, but on this tree the registers came out only 4.3 and 5.5 ps earlier than on their leaves, because the wire to that net is long. Whether the ready outputs meet their budgets is not known until the routed run. The passing stage, once more from the same inputs, gave the same figures::

    clock guard: cts ss: 1160 port registers, mean 499.6 ps, worst 40.4 ps (u_cmd_unit/bank_write_withhold[0]$_SDFF_PN0_/CLK at 540.1 ps), 0 over 50.0 ps, shift skew 65.0 ps in group 4
    clock guard: cts ff: 1160 port registers, mean 297.2 ps, worst 46.8 ps (u_cmd_unit/bank_write_withhold[0]$_SDFF_PN0_/CLK at 344.0 ps), 0 over 50.0 ps, shift skew 59.1 ps in group 4

``doc/images/clock_gates_1_prf_cts.png`` shows the later top of the section below after its tree stage. The top's registers now come later than in release 1.1: the free registers' mean was 478.5 ps at SS (late, on ``clk``) and the port mean 499.6 ps.

Top at commit 2d821c5
---------------------

With the AND-OR bank (101.95 x 69.39 um from its smaller synthesis, a block 492.53 um wide), the spacing rule taken off 136 nets below the top's gates and the bank's views from its tree stage, the top's tree stage at 12 threads passes its clock guard::

    cts: gated clocks pass 3, free registers at 527.8 ps, worst gate 15.7 ps off, 0 gates delayed, 0 moved up
    cts ss: setup 12.3 ps, hold 16.9 ps
    cts ff: setup 179.4 ps, hold 11.8 ps
    clock guard: cts ss: 1160 port registers, mean 519.9 ps, worst 26.7 ps (u_cmd_unit/bank_write_withhold[3]$_SDFF_PN0_/CLK at 546.6 ps), 0 over 50.0 ps, shift skew 60.0 ps
    clock guard: cts ff: 1160 port registers, mean 301.7 ps, worst 33.2 ps, 0 over 50.0 ps, shift skew 51.9 ps

The early ready registers came out 3.2 and 2.0 ps earlier than their leaves. The top was not routed.

Not checked here
----------------

The bench, coverage and mutants ran on the gated RTL (``signoff run signoff/prf.toml --only design,bench,mutants``: mutants 93.3%, control mutants 100%, survivors 4 and 16). These runs stopped at the tree stage. Routing, sign-off, the chains, the shift simulation, BIST on the final netlists and the power of each workload were not run on the gated design in this record.
