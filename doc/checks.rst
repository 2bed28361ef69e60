Project checks
==============

Ten scripts in ``flow/checks/`` measure targets that ``signoff`` does not. Each is run from the repository root, prints its figures and a verdict line (``NAME: PASS`` or ``NAME: FAIL`` with the figure), and exits with a non-zero status on failure. A missing input, a tool error or an output that cannot be parsed is a failure too. Work files are written to ``build/checks/``, and every script except ``reset_xsim``, ``hold_buffers`` and ``chains``, which writes none, takes another folder from ``OUT``.

==============  ====================================================================  ==========================================================================
check           command                                                               limit
==============  ====================================================================  ==========================================================================
reset_xsim      ``flow/checks/reset_xsim.sh [RTL_FOLDER]``                            no control output is X or Z once the reset has acted
hold_buffers    ``flow/checks/hold_buffers.sh ODB...``                                hold buffers below 8% of the standard-cell area at each level
flat_timing     ``flow/checks/flat_timing.sh TOP_V BANK_V [TOP_SPEF BANK_SPEF]``      setup and hold slack at least 0 in every mode at SS and FF
shift_skew      ``flow/checks/shift_skew.sh TOP_V BANK_V [TOP_SPEF BANK_SPEF]``       skew within each shift group at most 100 ps at SS and FF
slvt_share      ``flow/checks/slvt_share.sh ODB_OR_NETLIST...``                       SLVT cells at most 25% of the standard cells at each level
shift_ir        ``flow/checks/shift_ir.sh BANK_ODB BANK_SPEF [TOP_ODB TOP_SPEF]``     static drop of the shift workload at 1.25 times its power, bank 0.75% and
                                                                                      top 2.25% of the supply
chains          ``flow/checks/chains.sh TOP_V BANK_V [CHAINS_TOP CHAINS_BANK]``       16 chains holding every storage cell once, within 5% of each other, with a
                                                                                      lockup latch at every crossing of groups
scan_shift      ``flow/checks/scan_shift.sh TOP_V BANK_V [CHAINS_TOP CHAINS_BANK]``   every bit loaded, captured and unloaded as expected through all 16 chains,
                                                                                      with ``SCAN_EN=random`` also while ``scan_en`` changes within frames
bist_netlist    ``flow/checks/bist_netlist.sh TOP_V BANK_V``                          March C- passes on all ten macros of the final netlists, and planted read
                                                                                      faults fail exactly the macros that hold them
clock_gating    ``flow/checks/clock_gating.sh [RTL_FOLDER]``                          no register bit holds under an enable, and every macro clock pin is on
                                                                                      the ``GCLK`` of a clock gate, at each level
==============  ====================================================================  ==========================================================================

Reset four-state simulation
---------------------------

The script simulates ``prf`` in Icarus Verilog with four-state values and its own bench, ``flow/checks/reset_xsim_tb.sv``. It reads every ``*.sv`` file of the RTL folder (``rtl/`` by default), the macro models in ``models/`` and the kit's Verilog models of ``ICGx1``, ``INVx2`` and ``AO22x2`` from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, which are read as libraries so that only the cells in use are compiled.

Icarus 13 cannot elaborate a variable index into the RTL's two-level packed arrays (``prf_ckpt_table``, ``prf_cmd_unit``), so Yosys (``read_slang`` and ``proc``) elaborates the RTL first and writes it as one flat module. Its ``if`` statements then become multiplexers, which pass an X on the select to their output where the RTL would take the ``else`` branch. Yosys is given the Liberty of the wrapped cells and macros only as black boxes.

Both clocks run at their nominal periods (``test_clk`` starts 0.3 ns after ``clk``). ``test_mode``, ``scan_en`` and ``scan_in`` are held low, and every other input is driven to a known value from time zero.

=======  ============  ====================================================================================================
phase    clk cycles    inputs
=======  ============  ====================================================================================================
reset    8             ``rst_n`` low for 8 ``clk`` cycles and ``test_rst_n`` for 8 ``test_clk`` cycles, the minimum lengths
idle     200           valid inputs low, ``rdN_rsp_ready`` and ``rsp_ready`` low
traffic  300           random reads on all eight ports and writes on all four, ready inputs high three cycles in four, and 13 commands
drain    100           valid inputs low, ready inputs high
=======  ============  ====================================================================================================

The commands are no operation, status reads, configuration writes, checkpoints of both threads, an abort, a restore, a release, a swap-out and swap-in of context 3 and one bad opcode. The ready inputs are low through reset and idle, so a valid register that lost its reset keeps its X instead of being cleared by a handshake.

The 23 control outputs are checked: ``rdN_req_ready`` and ``rdN_rsp_valid`` (eight each), ``wrN_ready`` (four), ``cmd_ready``, ``rsp_valid`` and ``scan_frame``. Each is sampled at every falling edge of its clock from the fourth cycle of that clock on, because a reset reaches the logic three cycles after it falls (Interface, section Resets). Sampling from the third cycle finds all 23 unknown. Data outputs and ``scan_out``, which the RTL ties low, are not checked.

The check fails when any sample is X or Z, and prints each such output with the first ``clk`` cycle in which it was seen. It also fails when the run took no read, read response, write, command or response, since such a run shows nothing.

On the RTL the check passes with 23 outputs, 608 cycles and 13,804 samples, none unknown, after 1,121 reads, 482 writes and 13 commands. The patch ``tests/cases/reset_xsim_no_valid_reset.patch`` removes the reset of the command unit's ``rsp_valid`` register. Applied to a copy of ``rtl/``, it fails the check with 22 of 23 outputs unknown, ``rsp_valid`` from cycle 4 and ``cmd_ready`` from cycle 13::

    cp -r rtl build/checks/rtl_no_valid_reset
    patch -d build/checks/rtl_no_valid_reset -p1 < tests/cases/reset_xsim_no_valid_reset.patch
    flow/checks/reset_xsim.sh build/checks/rtl_no_valid_reset

Hold buffer share
-----------------

The script opens each database in OpenROAD and sums the LEF area of its standard cells, which are the instances of class ``CORE``, ``CORE TIEHIGH`` and ``CORE TIELOW``. Macros, hardened blocks, fill, decaps (``CORE SPACER`` in ASAP7) and taps are left out, so at the top the four banks count at their own level. Hold buffers are the instances named ``hold`` followed by a number, the names that ``repair_timing -hold`` gives the buffers it inserts. A register named after an RTL signal such as ``hold_young_reads`` does not match, because the number must end the name. A hold buffer inserted by hand in an ECO must be named the same way to be counted.

The share of hold-buffer area in the standard-cell area must stay below 8% at each level, so the script is run on both final databases. It fails at 8% or more, and when a database cannot be read or holds no standard cells.

================================================  ==========  ================  =====  =======
database                                          hold cells  area, um2         share  verdict
================================================  ==========  ================  =====  =======
``build/prf_bank/placed.odb``                     0           0 of 3,216.9      0.00%  PASS
``build/prf/placed.odb``                          0           0 of 4,220.8      0.00%  PASS
placed bank after ``repair_timing -hold``, 60 ps  4,745       345.9 of 3,562.8  9.71%  FAIL
================================================  ==========  ================  =====  =======

The last database was made for the failing case by over-repairing the placed bank in ``func`` mode at SS with ``-hold_margin 60``. OpenROAD reported ``RSZ-0032 Inserted 4745 hold buffers``, the same count that the check finds.

Flat timing
-----------

The script times the whole block in OpenSTA, with each bank's netlist in place of its timing model, and so covers the paths between the levels that neither level's own timing sees. It reads the top's netlist and the bank's netlist, which is linked under every instance of ``prf_bank`` (``u_bank0`` to ``u_bank3``). Each session loads the kit's Liberty of all three threshold flavours at one corner and the macros' Liberty, which has a typical view only. The SDC is ``constraints/prf.sdc``, read with ``SIGNOFF_MODE`` set to the mode, and in shift and capture ``constraints/prf_scan_gates.sdc`` after it, as sign-off reads them: it leaves undecided the ENA pins of the clock gates whose enable test mode holds at 0, which OpenSTA would otherwise take as shut whatever their SE holds (runs/signoff_5.rst). It derates the context macros by 10%, and the script gives the banks' ``fakeregfile_64x64`` the same derate, which only the bank's own SDC carries. The loading is shared with the shift skew script in ``flow/checks/flat_design.tcl``.

The top's SPEF is read before the SDC and again after it, and the bank's SPEF once for each bank instance after the SDC, with ``read_spef -path u_bank0`` and so on. The SPEFs are read after the SDC because a port load set after ``read_spef`` is not timed until the SPEF is read again, and the bank's only then because a session that read both levels' SPEFs twice gave the banks' first cells up to 538 ps of slew at SS, against under 320 ps with one read.

The SDC counts the port budgets of func and bist from the register that ``at_mean_arrival clk`` picks, the one whose clock arrives nearest the mean arrival of the registers that the clock reaches. The specification counts them from the mean arrival at the port registers. At the top, in the flow and in sign-off, the banks and the macros are views, which the mean leaves out, so only the top's registers count. On the flat block the banks' 18,080 registers joined the mean, and on the clean build of ``runs/signoff_clean_1.rst`` the reference moved from ``g_port[5].reading_second`` to ``u_write_path/g_port[3].data[44]``, whose clock arrives 20 ps earlier at SS: every output path lost 20 ps against sign-off, and ``rd2_req_ready`` read -12.3 ps in flat timing where sign-off read +7.8 ps. The script therefore stops the clock at the first cells inside each bank and at the two context macros' clock pins while the SDC is read, with the top's SPEF already read as the flow and sign-off have it, and takes the stops off before any path is timed. It prints the reference pin of each clock, and fails if a bank's clock net is missing or reaches no cell inside the bank, if the two context macros' clock pins are not both found, or if a reference lies inside a bank. On that build it then picks sign-off's reference at SS and reads +7.8 ps at func SS, sign-off's figure. ``tests/cases/netlist_macro_renamed.sh NETLIST OUT`` renames the cell of ``u_ctx_ram1``, so that it links as an empty box; on the clean build's top netlist the check failed with ``expected the clock pins of two context macros, found 1``. ``tests/cases/bank_clock_cut.sh BANK_NETLIST OUT`` ties the cell inputs that the bank's ``clk`` drives to 0; on the clean build's bank netlist the check failed with ``u_bank0/clk reaches no cell inside u_bank0``. The test that no reference lies inside a bank guards the stops themselves; no input was found that makes it fail while the stops are in place, so it has not been seen to fail. A SPEF that ends between two nets reads without an error and leaves the nets after the cut without wires, so every driver of a load must then have parasitics. The drivers without parasitics are counted at the top and in each bank instance and printed for each corner. A driver that reaches no load has nothing to annotate and is not counted, such as a scan input of the top before its chains are stitched or one of the 430 dummy loads (``clkload*``) that the bank's clock tree leaves unconnected.

Every pair of mode (``func``, ``bist``, ``shift``, ``capture``) and corner (SS, FF) is timed in a session of its own, four sessions at a time with one thread each. The script prints the worst setup and hold slack of each session in ps, the number of registers whose clock pin sees no rising clock edge and the number of pins over their slew limit, and writes the five worst paths of each path group to ``MODE_CORNER.max.rpt`` and ``MODE_CORNER.min.rpt`` and the pins over the slew limit to ``MODE_CORNER.slew.rpt``. The bank's timing view gives its input pins no transition limit, so a slow top net into a bank pin is seen only here, at the bank's first cell.

Note that such registers would occur in ``shift``. The SDC holds the scan enable at 1 there, and the kit's ``ICGx1`` has its rising delay from ``CLK`` to ``GCLK`` only in an arc without a condition, beside two falling arcs with conditions. With the condition ``ENA + !ENA * SE`` true, OpenSTA disables the unconditioned arc, so no rising edge passes a clock gate. In ``shift`` the script therefore lifts the case analysis on ``scan_en`` and on the generator's scan enable register after reading the SDC, holds the ``SE`` pin of every scan flop at 1 instead (22,046 on the flat block), and leaves the gates' ``SE`` free. The scan enable register is constant in ``shift``, so paths from it are false there, as the SDC's case had them. Note that the kit's ``SDFHx1`` keeps an unconditioned hold and setup check from ``CLK`` to ``D`` beside those conditioned on ``!SE``, so paths into ``D`` are timed in ``shift`` as in ``capture``. The functional inputs have none there, because ``test_mode`` holds them at 0 behind their pins.

``tests/cases/gate_clock_tied.sh NETLIST OUT [GATE]`` ties the clock pin of a netlist's GATE-th clock gate low. On the bank's final netlist of ``runs/bank_signoff_3.rst`` and the top's routed one of ``runs/top_route_1.rst``, shift at SS reported 256 of 22,077 registers without a rising edge (64 behind the first entry gate in each bank instance) and failed; the netlists as built reported none.

=============  ================================  ========================================================
setting        default                           use
=============  ================================  ========================================================
``TOP_SPEF``   none                              ``{corner}`` in the path is replaced by ``SS`` or ``FF``
``BANK_SPEF``  none                              as ``TOP_SPEF``, read once for each bank instance
``SDC``        ``constraints/prf.sdc``           the top's constraints
``MODES``      ``func bist shift capture``       modes of the SDC
``CORNERS``    ``SS FF``                         one session each
``CLOCKS``     ``propagated``                    ``ideal`` before the clock tree exists
``JOBS``       4                                 sessions at a time
``TIMEOUT``    1800                              seconds after which a session is stopped and fails
``OUT``        ``build/checks/flat_timing/run``  logs and path reports
=============  ================================  ========================================================

On routed data the command reads the netlists and parasitics that ``signoff`` writes::

    flow/checks/flat_timing.sh build/signoff/prf/layout/final.v build/signoff/prf_bank/layout/final.v \
      'build/signoff/prf/parasitics/{corner}.spef' 'build/signoff/prf_bank/parasitics/{corner}.spef'

A SPEF path without ``{corner}``, such as the flow's ``build/prf_bank/final.spef``, is read at both corners.

The check fails on any negative setup or hold slack, on a register without a rising clock edge, on any pin over its slew limit, on a driver of a load without parasitics, on a session that times no path, on a SPEF name that is not found in the netlists, and on a session that does not finish within ``TIMEOUT``. Recovery, removal and pulse width are not checked here.

The first runs were made before the parasitic and clock edge counts existed, on netlists written from ``build/prf_bank/placed.odb`` and ``build/prf/placed.odb`` (taps removed) with ideal clocks. Without parasitics the wires have no delay, so these figures show that the script works and are not a timing result. Slacks are in ps.

==================================================  ========  =======  ========  =======  =======
inputs, ideal clocks                                SS setup  SS hold  FF setup  FF hold  verdict
==================================================  ========  =======  ========  =======  =======
placed netlists, no parasitics                      +100.1    +27.8    +310.4    -14.5    FAIL
placed netlists, SPEF estimated from placement      +0.6      +38.7    not run   not run  PASS
placed netlists, no parasitics, ``clk`` at 1100 ps  -49.9     +27.8    not run   not run  FAIL
==================================================  ========  =======  ========  =======  =======

The FF hold miss lies in the top, from the swap engine's ``port_data`` registers to the write data of a ``fakeram7_64x256``, which needs 50 ps of hold. The flow repairs no hold before the clock tree, so the miss is expected at placement. The estimated SPEF was written by ``estimate_parasitics -placement -spef_file`` for each level, and its setup slack equals the top's own figure after placement. The short period was set in a copy of the SDC under ``build/checks/``.

The current script was run three times. The first run took the top from ``build/prf/placed.odb`` and the bank from ``build/prf_bank/cts.odb`` with ideal clocks, because the top had no clock tree yet. The second took both levels' ``stitch.odb``, after the clock tree and scan stitching, with propagated clocks. In these two every netlist came with a SPEF estimated from placement. The third took the top's ``stitch.odb`` again and the routed bank, a netlist written from ``build/prf_bank/final.odb`` with the flow's extracted ``final.spef``. No driver of a load lacked parasitics in any run. Slacks are in ps.

=======  ==========  ========  =======  ========  =======  ======================
mode     clocks      SS setup  SS hold  FF setup  FF hold  registers without rise
=======  ==========  ========  =======  ========  =======  ======================
func     ideal       -41.2     +38.7    +135.5    +0.3     0
bist     ideal       -41.2     +38.7    +135.5    +0.3     0
shift    ideal       +188.8    +38.7    +740.5    +0.3     16,384
capture  ideal       +132.9    +38.7    +741.7    +0.3     0
shift    propagated  +241.1    -534.9   +552.9    -322.6   16,384
capture  propagated  +57.4     -534.9   +552.9    -322.6   0
shift    routed      +232.1    -534.9   +552.9    -322.6   16,384
capture  routed      +30.5     -534.9   +552.9    -322.6   0
=======  ==========  ========  =======  ========  =======  ======================

With ideal clocks the run fails on the setup miss in func and bist, a path between the levels from the swap engine's ``swapin_valid`` register to the ``write_request_data`` registers of ``u_bank0``, and on the registers without a rising edge in shift. The FF hold slack of +0.3 ps is the ``port_data`` path above. With propagated clocks, in both later runs, the hold misses run from functional input ports (``wr2_addr[6]``, ``wr1_addr[0]``, ``rd5_req_valid``) to the top's input registers, whose clock arrives about 750 ps after the pin's at SS, while the ports' minimum delay is 0 against the pin.

The slew count was added after the recorded top of ``runs/top_route_4.rst``, whose flat netlists it failed with 109 pins over the limit at SS in func and shift (15 at FF), 82 of them the first cells behind bank input pins (worst 597 ps at ``u_bank1/hold4747/A`` against 320 ps).

func and bist were not timed with propagated clocks. The SDC's false paths from ``clk`` to every ``SI`` pin (22,046 on the flat block) come before its ``at_mean_arrival test_clk``, and that call did not return within 15 minutes, while a copy of the SDC without those false paths was read in 23 s. A session stopped after ``TIMEOUT=300`` fails so::

    flat_timing: func SS could not be timed (see build/checks_timing/flat_func_timeout/func_SS.log)
    flat_timing:   stopped after 300 s
    flat_timing: FAIL worst setup - ps, hold - ps over 0 runs, clocks propagated

The top's ``stitch.odb`` first failed the SPEF name check, with 864 names not found, such as ``pin top_clock_func_delay012694:0``. The 45 delay buffers that the top's clock tree script adds (``*_clock_func_delay*``, ``*_clock_scan_delay*``) have the names of their output nets, so the SPEF's internal node ``NET:0`` reads as pin ``0`` of the buffer. The runs above used a copy of the database with those nets renamed.

``tests/cases/spef_truncate.sh`` keeps the first half of the nets of a SPEF and cuts it just before the next ``*D_NET``. With the bank's SPEF cut so (12,342 of 24,685 nets), both sessions that were run (func at SS and FF) stop once the parasitics are read::

    flat_timing:   Error: flat_timing.tcl, 3 50114 drivers have no parasitics, such as u_bank0/_09274_/Y, u_bank0/_09275_/Y, u_bank0/_09276_/Y
    flat_timing: SS drivers without parasitics: top 1982, u_bank0 12033, u_bank1 12033, u_bank2 12033, u_bank3 12033
    flat_timing: FAIL worst setup - ps, hold - ps over 0 runs, clocks ideal

The top's 1,982 drive bank pins whose nets continue into the part of the bank's SPEF that was cut. Cut the same way, the routed bank's ``final.spef`` (12,658 of 25,316 nets) stopped the shift session at SS with 51,439 drivers without parasitics, 2,035 at the top and 12,351 in each bank.

Shift skew
----------

Within a shift group every scan flop shifts on the same pulse, so a flop whose clock comes late can take its neighbour's new bit. A group's clock runs from the generator's gate through a clock multiplexer at the top and, for groups 0 to 3, into a bank and its own tree, so neither level's report sees the whole spread. The script measures it on the flat block, with the same inputs, loading and parasitic checks as the flat timing, in one session at each of SS and FF with ``constraints/prf.sdc`` in ``shift`` and propagated clocks.

Group k is every flop and latch of the kit that ``shift_clk<k>`` reaches, which puts bank k's registers in groups 0 to 3 and the top's flops and the lockup latches in group 4. Clock gates are no sinks, and the macros' clock pins are left out, because the macros are on no chain. A pin's latency is the arrival of the rising edge less the edge's ideal time, and so includes the generated clock's path from ``test_clk`` through the generator's gate. It is taken midway between the early and the late arrival, which with the SDC's derates of 5% either way is the underated figure. The skew of a group is its latest latency less its earliest, and must be at most 100 ps in every group at both corners.

With the scan enable held at 1, no rising edge would reach the registers behind the entry array's clock gates (see Flat timing). The script therefore lifts the case analysis on the ``scan_en`` pin and on the generator's scan enable register after reading the SDC. That changes no clock path, since the gates pass the clock either way.

For each corner and group the script prints the number of pins at each level, the range of latency and the skew, then the pins at both ends, and writes every pin's latency to ``OUT/CORNER_groupK.txt``. It also counts the registers on no shift clock, which are the generator's 15 on ``test_clk``. It fails on a skew over 100 ps, on a group that reaches no register, on a pin without a propagated rising edge, on the parasitic faults of the flat timing and on a session that does not finish. ``SDC``, ``CORNERS``, ``JOBS`` (default 2), ``TIMEOUT`` and ``OUT`` (default ``build/checks/shift_skew``) are set as for the flat timing.

The script was run on the second set of netlists and SPEFs of the flat timing, both levels after the clock tree and scan stitching, in 43 s for both corners. Figures are in ps.

=====  ==============  ================  ===============  =======  =======
group  clock           pins              SS latency       SS skew  FF skew
=====  ==============  ================  ===============  =======  =======
0      ``shift_clk0``  4,520 in u_bank0  695.3 to 720.1   24.8     18.9
1      ``shift_clk1``  4,520 in u_bank1  675.9 to 700.6   24.8     18.7
2      ``shift_clk2``  4,520 in u_bank2  695.7 to 720.4   24.8     18.7
3      ``shift_clk3``  4,520 in u_bank3  683.8 to 708.6   24.8     18.7
4      ``shift_clk4``  3,982 in the top  678.5 to 803.5   125.0    110.9
=====  ==============  ================  ===============  =======  =======

Groups 0 to 3 pass, and group 4 fails at both corners. Its late end is the 16 lockup latches (``scan_lockup_*``), which sit in the channels beside the banks' scan inputs and are clocked 713.6 to 803.5 ps after the edge at SS. The top's flops alone spread over 32.6 ps at SS and 20.9 ps at FF. With the routed bank and its extracted SPEF in place of the bank's ``stitch.odb``, groups 0 to 3 read 35.1 ps at SS and 26.6 ps at FF, and group 4 is unchanged. An earlier run with the top at placement, before it had a clock tree, read 14,765.6 ps in group 4 and 24.8 ps within each bank at SS.

``tests/cases/shift_skew_delay.tcl`` opens a database, puts eight ``BUFx2`` in front of the clock pin of the first scan flop by name, and writes the netlist and a SPEF estimated from placement. Run on the bank's ``stitch.odb``, it delays ``abort[0]$_DFF_P_`` in every bank instance, and groups 0 to 3 fail at both corners::

    shift_skew: SS group 0 (shift_clk0): 4520 pins (u_bank0 4520), latency 695.3 to 891.3 ps, skew 195.9 ps
    shift_skew: SS group 0 latest 891.3 ps u_bank0/abort[0]$_DFF_P_/CLK
    shift_skew: FF group 0 (shift_clk0): 4520 pins (u_bank0 4520), latency 383.3 to 488.1 ps, skew 104.8 ps
    shift_skew: FAIL worst skew 195.9 ps (group 0, SS) over 10 groups, limit 100 ps

SLVT share
----------

Synthesis maps with all three threshold flavours, and the flow swaps SLVT cells to LVT before placement and lets later repair use SLVT where a path needs it (runs/vt_share.rst). The floorplan check judges the share after placement. This script takes any later database or netlist, so the clock tree, hold repair and ECOs are judged as well.

It counts the standard cells of each level, which are the instances of the kit's cells of LEF class ``CORE``, ``CORE TIEHIGH`` and ``CORE TIELOW``, and among them those whose master ends in ``_ASAP7_75t_SL``. Fill and decaps (``CORE SPACER``) and taps (``CORE WELLTAP``) are left out, and so are macros and hardened blocks, which are instances of anything that is not a kit cell. The share is by count and must be at most 25% at each level.

A database (``.odb``) is read in OpenROAD, which gives each master's class. Any other file is read as a Verilog netlist, whose masters take their class from the kit's three standard-cell LEFs. A module that no other module of the file instantiates is a level, and so is ``prf_bank`` (setting ``BLOCKS``), whose instances at the top are not entered. Every other module is entered and its cells count at the level that instantiates it, so the hierarchical netlists of synthesis give the same counts as a flat one. The check fails on a share over 25%, on a master with a kit suffix that the LEFs do not hold, on a level without standard cells and on an input that cannot be read. It takes about a second for each input.

==========================================  ========  ==============  =====  =======
input                                       level     SLVT cells      share  verdict
==========================================  ========  ==============  =====  =======
``build/prf_bank/1_synth.v``                prf_bank  8,259/22,482    36.7%  FAIL
``build/prf/1_synth.v``                     prf       13,997/32,747   42.7%  FAIL
``build/prf/placed.odb``                    prf       210/34,105      0.6%   PASS
``build/prf_bank/stitch.odb``               prf_bank  120/25,256      0.5%   PASS
netlist written from it                     prf_bank  120/25,256      0.5%   PASS
``build/prf/stitch.odb``                    prf       557/36,148      1.5%   PASS
netlist written from it                     prf       557/36,148      1.5%   PASS
``build/prf_bank/final.odb``                prf_bank  120/25,504      0.5%   PASS
``build/prf_bank/final.v``, with fill       prf_bank  120/25,504      0.5%   PASS
bank netlist with every third cell swapped  prf_bank  8,498/25,256    33.6%  FAIL
==========================================  ========  ==============  =====  =======

The synthesis figures are those of runs/vt_share.rst, since the swap comes after synthesis. ``tests/cases/slvt_swap.sh`` swaps every third RVT or LVT cell of a netlist to its SLVT twin, and made the last input from the bank's netlist::

    tests/cases/slvt_swap.sh build/checks_timing/bank_stitch2.v build/checks_timing/bank_stitch2_slvt.v
    flow/checks/slvt_share.sh build/checks_timing/bank_stitch2_slvt.v
    slvt_share: prf_bank (build/checks_timing/bank_stitch2_slvt.v): SLVT 8,498 of 25,256 standard cells, 33.6%, FAIL (left out: 2 macros and blocks)
    slvt_share: FAIL prf_bank 33.6% (limit 25% at each level)

Shift IR drop
-------------

Static drop may take 3% of the supply for each workload at 1.25 times its power, 0.75% in the bank and 2.25% in the top (Specification, section Power grid and IR drop). ``signoff`` judges the functional peak at 1.0 times its power against 0.6% and 1.8%. The scan shift workload is judged here, at 1.25 times its power against the shares themselves.

Each level is solved with ``analyze_power_grid`` in an OpenROAD session of its own, the bank first, on its final database and SPEF at the typical corner (0.7 V). The shares are specified at the typical corner and ``signoff`` takes the typical corner for its drop, so both workloads are judged alike. The session reads the kit's Liberty at TT, the database, ``constraints/prf_bank.sdc`` or ``constraints/prf.sdc`` in ``shift`` with propagated clocks, and the SPEF, and sets the layer resistances with the flow's ``set_parasitics``, which gives M8 and M9 the values of the extraction rules.

==================  ==========================================================================================
item                activity or power in the workload
==================  ==========================================================================================
clocks              as the SDC gives them: each shift group pulses once in the 8 ns frame, ``test_clk`` runs at
                    1.6 ns, and ``clk`` at 1.25 ns up to the clock multiplexers
scan cells          0.5 toggles per pulse of its clock at the output of every ``SDFH*`` flop and ``DLL*`` latch
data inputs         0.5 toggles per frame, the rate of scan data from the tester or from the other level
held inputs         none on the top's ``rst_n`` and ``test_rst_n``, and on every port and cell output that the
                    SDC's case analysis holds (``test_mode``, ``scan_en`` and the nets behind them)
other nets          propagated through the cells' functions
macros              0.1 + 2.0 x 1.25 / 8 = 0.41 mW for each ``fakeregfile_64x64``, 0.1 + 3.5 x 1.25 / 8 = 0.65 mW
                    for each ``fakeram7_64x256``
banks at the top    the bank's own total from its run, with its outputs toggling 0.5 per pulse of its group
==================  ==========================================================================================

OpenSTA's power analysis does not follow case analysis by itself, and gave the held ``scan_en`` its default input activity, so the script sets every held net to no activity. The macros' enables come from scan flops, which hold random data in shift, so each macro is taken as accessed once a frame at the energy of one access in a 1.25 ns core cycle, on top of its idle power. The Liberty of the macros and the banks is not read, so their power is exactly the figure above and reaches the grid at their supply pins (``set_pdnsim_inst_power``).

The factor of 1.25 is applied to the solved drop. The grid is linear and every instance is a current source of its power over the supply voltage, so the drop at 1.25 times the power is exactly 1.25 times the drop at 1.0 times, node by node. The script solves at 1.0 times and scales every node's drop, which equals scaling every instance's power, leakage and macros included, where a frame shortened to 6.4 ns would scale only the switching and internal power. What the factor leaves out is the shape of the current. The drop is static, an average over the frame, while each group draws its current within its 0.8 ns pulse, so the drop in a bank during its pulse is several times the average and is not analysed. Capture frames, in which all five groups pulse on one edge, glitches and test patterns whose fill toggles more often than random data are not part of the workload either.

The bank is fed at its M6 supply pins, which the solver takes as sources by default. The top is fed at the points that ``[power] sources`` of ``signoff/prf.toml`` names on M9, each a 5 um square, and over its whole M9 pins while that table names none, as ``signoff`` does. ``TOP_CONFIG`` names another configuration to take the points from. Fed at every crossing of a net's own M8 and M9 straps, the placed top's drop differed from the feed over the whole pins by at most 1 uV at any node (runs/top_route_3.rst), so M8 and M9 carry almost no drop in the solver's model. The script takes them at the flow's resistances (``set_parasitics``, 8.4e-3 and 8.9e-3 from the extraction rules), while ``signoff``'s own ``ir`` sets 0.401 ohm per square on M7 to M9, so the script's figure for the top is the lower of the two.

Before solving, the flow's ``check_supplies`` must pass, so every supply pin is on a net and each net passes ``check_power_grid``. After solving, the solver's total power must equal the workload's within 0.5%, because an instance off the grid would draw no current without a message. Every SPEF name must be found in the database too, as in the flat timing. The stage databases before fill fail the first test, because the buffers of placement repair, the clock tree and hold repair are connected to the supplies only in the fill stage (8,234 supply pins on ``build/prf_bank/cts.odb``). The runs below on stage databases therefore used copies after ``global_connect``, while ``final.odb`` passes as it is, and the top's copy also had the nets renamed that share a name with their buffer (see Flat timing), whose SPEF failed the name check otherwise.

For each level the script prints the power by kind, and for VDD and VSS the worst drop at 1.25 times in mV and in % of 0.7 V, the drop at 1.0 times and the cell pin where it occurs. The drop maps are ``OUT/LEVEL.VDD.csv`` and ``OUT/LEVEL.VSS.csv``, one row for each cell supply pin with its instance, position, layer and voltage at 1.25 times the power. The solver's own files at 1.0 times (``LEVEL.NET.solved.csv``) and the power report (``LEVEL.power.rpt``) are beside them. The check fails on a drop over the level's share, on either test above and on a session that does not finish. ``OUT`` defaults to ``build/checks/shift_ir``.

=============================================  ========  =========  ================  ================  =======
inputs, SPEF estimated unless named            level     power, mW  VDD at 1.25 x     VSS at 1.25 x     verdict
=============================================  ========  =========  ================  ================  =======
bank, ``final.odb``, extracted ``final.spef``  prf_bank  3.637      0.37 mV, 0.053%   0.40 mV, 0.057%   PASS
top, ``stitch.odb``, with the routed bank      prf       23.486     7.50 mV, 1.071%   5.93 mV, 0.848%   PASS
bank, ``stitch.odb``                           prf_bank  3.552      0.36 mV, 0.052%   0.39 mV, 0.055%   PASS
top at placement, before its clock tree        prf       48.846     33.67 mV, 4.811%  17.88 mV, 2.555%  FAIL
bank, ``final.odb``, M5 thinned as below       prf_bank  3.637      7.81 mV, 1.115%   8.01 mV, 1.145%   FAIL
=============================================  ========  =========  ================  ================  =======

The routed bank draws 2.81 mW in its cells (1.50 mW internal, 1.29 mW switching, 0.03 mW leakage) and 0.83 mW in its two macros, and its worst drop lies at the clock buffers in the middle of the bank. The top draws 7.64 mW in its own cells (4.46 mW internal, 3.15 mW switching, 0.03 mW leakage) and 15.84 mW in the four banks and two context macros, and its worst drop on both nets lies at the supply pins of a bank (``u_bank0`` for VDD, ``u_bank3`` for VSS). The run at placement is no result, because without a clock tree ``shift_clk4`` reached the top's flops over unbuffered nets, whose slews raised the internal power of its own cells to 31.6 of 33.9 mW. The bank took 35 s and both levels 2.4 to 2.8 minutes.

``tests/cases/ir_thin_grid.tcl`` removes the M5 straps of both nets over the middle half of the die, with the via stacks from M2 to M6 under them, so that the rails there reach M6 only through the straps on either side. On the bank's ``final.odb`` it removed 9,144 shapes between x = 26.0 and 78.0 um, and the check fails::

    shift_ir: prf_bank VDD drop 7.81 mV, 1.115% of 0.7 V at 1.25 times the power (6.24 mV at 1.0), worst at u_restore/restore_slot\[0\]$_DFFE_PP_/VDD (53.1630, 67.2300) on M1
    shift_ir: prf_bank VSS drop 8.01 mV, 1.145% of 0.7 V at 1.25 times the power (6.41 mV at 1.0), worst at g_entry\[20\].g_present.u_entry/u_shadow_gate/delaybuf_1_clk/VSS (54.9720, 30.2400) on M1
    shift_ir: prf_bank FAIL worst 1.145% (limit 0.75%), map in build/checks_timing/shift_ir_final_thin/prf_bank.VDD.csv and prf_bank.VSS.csv

Scan chain structure
--------------------

The script traces the 16 scan chains through the top's and the bank's netlists, as ``write_verilog`` writes them, and checks them against the rules of the Specification (sections Scan chains and Lockup latches). ``flow/checks/scan_chains.py`` parses both netlists itself and takes the pin directions of the cells and macros from the kit's LEF. The chain description files, when given, are read only to be compared with what was traced.

Each chain is followed backwards from ``scan_out[c]``. Buffers and inverters are passed, and the inverters are counted for the chain's inversion. A scan cell is entered at QN and left at SI, and a latch at Q and D. A bank instance is entered at ``scan_out[k]``, the trace continues in segment k of the bank's netlist, and it leaves the bank at ``scan_in[k]``. The bank is traced once, so its four segments stand for all four instances. The trace from ``scan_out[c]`` must arrive at ``scan_in[c]``, and any other cell, a tie, an undriven net or a loop on the way fails the chain.

The shift group of a cell is found from its clock pin, which is traced back through buffers, inverters and clock gates to the clock multiplexer. The multiplexer's test input is then traced to the generator's gate ``u_shift_clock_gen/u_shift_gateK``, and K is the group. Every storage cell of the bank must reach the bank's ``clk`` port without an inversion, and ``u_bankI`` must be on group I, so the top's own cells are group 4.

===============  ==========================================================================================================
rule             the check fails when
===============  ==========================================================================================================
chains           a chain does not run from ``scan_in[c]`` to ``scan_out[c]``, or fewer than 16 are traced
coverage         a flop or latch of either level outside ``u_shift_clock_gen/*`` is on no chain or on two, or a bank segment is on no chain or on two
balance          the longest chain holds more than 1.05 times the scan cells of the shortest
groups           a chain stays in one group, or a cell has no group or an inverted clock
lockup latches   a change of group has no latch between the two cells, the latch is not a ``DLL`` on the sending group's clock, or the sending group pulses before the receiving one in the shift frame
synchronizers    a segment, at either level, ends on a cell named ``*sync*stage1*``
descriptions     a segment's start, end, cells, cell order, latch or bank segment differs between a description file and the netlist
===============  ==========================================================================================================

Chain lengths count the scan cells of both levels and leave out the lockup latches, which count only as storage cells that must be on a chain. A latch between two cells of one group, or behind a chain's last cell, fails the check as well, because the stitching places none there.

The netlists were written by ``write_verilog`` from ``build/prf/stitch.odb`` (with the bank's abstract from ``build/prf_bank/views/prf_bank.lef``) and ``build/prf_bank/stitch.odb``, both stitched after the clock tree. With the flow's own description files the check passes in 5 s::

    flow/checks/chains.sh build/checks_scan/top_stitch.v build/checks_scan/bank_stitch.v \
      build/prf/scan_chains.txt build/prf_bank/scan_chains.txt

    chains: bank: 4 of 4 segments traced, 4520 scan cells of 4520 storage cells, segment lengths 1130 1130 1130 1130, 0 cells off chain, 375 buffers on chain wires, 4520 cells clocked from port clk
    chains: bank: description build/prf_bank/scan_chains.txt agrees (4 segments)
    chains: top: 16 of 16 chains traced, 3966 scan cells and 16 latches of 3982 storage cells on chains, 0 off chain, 15 left out (u_shift_clock_gen/*), 513 buffers on chain wires
    chains: top: 4 banks, 16 bank segments on chains, u_bank0 on group 0, u_bank1 on group 1, u_bank2 on group 2, u_bank3 on group 3
    chains: 16 chains, length 1377 to 1378 scan cells, 22046 in all, balance 0.07% (limit 5%)
    chains: 16 crossings between groups, 16 lockup latches
    chains: top: description build/prf/scan_chains.txt agrees (16 chains)
    chains: PASS

``tests/cases/scan_crossing_reversed.py`` writes a copy of the top's netlist in which chain 5 (by default) runs the wrong way across the hierarchy: ``scan_in[5]`` feeds ``u_bank1``'s segment 1, whose ``scan_out[1]`` feeds the top's segment 5, and the lockup latch drives ``scan_out[5]``. The bank then sends into the top, which pulses after it. On that copy the check fails with four errors, the last from the comparison with the unchanged description::

    python3 tests/cases/scan_crossing_reversed.py build/checks_scan/top_stitch.v build/checks_scan/bank_stitch.v \
      build/checks_scan/top_crossing_reversed.v
    flow/checks/chains.sh build/checks_scan/top_crossing_reversed.v build/checks_scan/bank_stitch.v \
      build/prf/scan_chains.txt build/prf_bank/scan_chains.txt

    chains: error: chain 5: no lockup latch from group 1 (u_bank1/g_entry[21].g_present.u_entry/active[15]$_DFF_P_) to group 4 (u_datapath/u_read_path/g_port[2].return_second$_DFF_P_)
    chains: error: chain 5: crosses from group 1 to group 4, which pulses later in the shift frame
    chains: error: chain 5: latch scan_lockup_5 after the last scan cell
    chains: error: top description: segment 5: latch or bank not after the segment's cells
    chains: FAIL chain 5: no lockup latch from group 1 (u_bank1/g_entry[21].g_present.u_entry/active[15]$_DFF_P_) to group 4 (u_datapath/u_read_path/g_port[2].return_second$_DFF_P_) (and 3 more)

Two further bad inputs were made by hand and not kept. A copy of the bank's netlist with one flop taken off segment 2 fails with ``bank: 1 storage cells on no segment`` and a count of 1130 cells in the description against 1129 traced. A copy of the bank's description with two neighbouring cells swapped fails with ``segment 0 cell 2 is g_entry[1].g_present.u_entry/shadow[10]$_DFF_P_ in the description, g_entry[1].g_present.u_entry/shadow[0]$_DFF_P_ traced``.

The check reads the netlists' connectivity only. Whether a chain shifts the bits in the order traced is shown by the scan shift simulation, and whether it meets timing by the shift mode of the timing checks.

Scan shift simulation
---------------------

The script simulates the whole block in Icarus Verilog with its own bench, ``flow/checks/scan_shift_tb.sv``, and runs the scan protocol of the Interface document (section Scan) through all 16 chains. The top's netlist is read with the bank's netlist under each ``prf_bank`` instance and with the macro models in ``models/``. The chain order and the inversion in front of every scan cell come from the tracer of the structure check, and ``flow/checks/scan_shift_peeks.py`` writes them into the bench as hierarchical peeks of every scan cell's QN, D and CLK pins. The tracer's own verdict is printed, and a structure fault does not stop the simulation. Description files, when given, must agree with the netlists, or the script fails before it simulates.

The kit's Verilog models of the combinational cells (``$FLOW_HOME/platforms/asap7/verilog/stdcell``) are copied into the work folder for all three threshold flavours, without their timing sections, which Icarus does not use. The sequential cells come from ``flow/checks/scan_shift_models.v``, which is written from the functions in the kit's Liberty. The kit's own models of them gave the same result in about 1.8 times the run time (see below), and ``SEQ_MODELS=kit`` selects them. Every flop and latch output changes 50 ps after its clock or data in both sets. The clock buffers have no delay, so without it a flop behind more clock buffers than the flop before it on the chain would take that flop's new value in the same time step.

OpenROAD writes some nets of the top's clock tree under the name of the buffer that drives them (``top_clock_func_delay012694``, 45 in all), which Verilog does not allow in one module. The script renames such nets with a ``_net`` suffix in a copy of the netlist and prints the count.

``test_clk`` runs at 1.6 ns, ``test_mode`` is high, ``clk`` low and ``rst_n`` high, and ``test_rst_n`` rises after 10 cycles. Every functional input is set once to a random value, and so are the contents and output registers of the ten macros. The bench predicts the kind of each frame from its own samples of ``scan_en`` at the frame starts, by the rule of the Interface document. In every frame it drives ``scan_in`` 1.0 ns after the rising edge of ``scan_frame`` (random bits in frames that do not shift) and strobes ``scan_out`` 7.5 ns after it.

===================  ====================================================================================================
phase                frames
===================  ====================================================================================================
load                 one shift frame for each cell of the longest chain
capture              ``scan_en`` falls during the second-last shift frame and rises during the blank frame that follows the last, so one capture frame runs between two blank frames
unload and load      as load, while each chain unloads its captured bits
===================  ====================================================================================================

Capture and unload are repeated ``CAPTURES`` times. Every change of ``scan_en`` comes at a random point between 0.25 and 7.65 ns after the frame's ``test_clk`` edge, which goes beyond the tester's window of 3.2 ns on purpose, because the generator must ignore ``scan_en`` until the next frame start.

With ``SCAN_EN=random`` (``make scan-shift-random``) the bench adds up to two pairs of extra changes of ``scan_en`` to every frame, at random points of the same window. The last change of a frame always leaves the level that the plan needs at the next frame start, so the pin toggles while the groups pulse and shortly before the sample. In one steady shift frame in 200, up to ten times the number of loads in the run, the plan also holds ``scan_en`` low for a single sample. Such a pause gives two blank frames and no capture, and the shift run then goes on from bank 0. The bench still predicts every frame from its own samples at the frame starts, so the checks below are the same, and they pass only if the generator ignores the pin between samples and every scan cell and clock gate takes the internal scan enable. A run without a pause or without a change beyond the plan fails.

===========  ===============================================================================================================
check        passes when
===========  ===============================================================================================================
load         after each load, every scan cell holds the bit that the bench shifted into it
capture      every cell whose clock pin is high 0.4 ns after the capture edge holds the inverse of the D it had 0.15 ns before the edge, every other cell keeps its bit, and no captured bit is unknown
unload       at every strobe, ``scan_out[c]`` equals the last cell of chain c as the bench expects it, with the chain's inversions, and every captured bit of every chain is seen at ``scan_out``
pulses       in a shift frame each group pulses once, 1.6 ns apart from bank 0 to the top, in a capture frame all five pulse at the frame start, and in a blank frame none
===========  ===============================================================================================================

The pulses are watched at each bank instance's ``clk`` pin and at one top scan cell whose clock passes no clock gate.

==============  ============================  ============================================
setting         default                       use
==============  ============================  ============================================
``SEED``        1                             scan bits, inputs and ``scan_en`` offsets
``CAPTURES``    2                             capture frames, each followed by an unload
``SEQ_MODELS``  ``liberty``                   ``kit`` for the kit's sequential models
``SCAN_EN``     ``planned``                   ``random`` for changes within every frame
``TIME_LIMIT``  900                           seconds before the simulation is stopped
``OUT``         ``build/checks/scan_shift``   work folder, ``scan_shift_random`` with
                                              ``SCAN_EN=random``
==============  ============================  ============================================

The script fails on any wrong cell, capture, ``scan_out`` bit or pulse, on an unknown captured bit, on fewer loads or unloaded bits than planned, on a netlist that the tracer cannot follow through all 16 chains, and on a simulation that does not finish in time. The simulation has ideal clocks and no wire or cell delay other than the 50 ps, so it shows the wiring and pulse order of the chains but not their hold margins. A missing lockup latch, for example, still shifts correctly here and is found by the structure check.

On the netlists of the structure check, with both description files, the check passes in 407 s with one thread::

    flow/checks/scan_shift.sh build/checks_scan/top_stitch.v build/checks_scan/bank_stitch.v \
      build/prf/scan_chains.txt build/prf_bank/scan_chains.txt

    scan_shift: structure (build/checks_scan/shift_good/chains.log): chains: PASS
    scan_shift: nets named like an instance, renamed in a copy: 45 in the top, 0 in the bank
    scan_shift: chains 16, length 1377 to 1378 scan cells, 22046 cells in all
    scan_shift: frames 4142 (4134 shift, 2 capture, 6 blank), seed 1
    scan_shift: scan_en changed 4 times, at 6.03 3.60 7.16 0.37 ns into the frame
    scan_shift: cells checked after 3 loads 66138, wrong 0
    scan_shift: capture checked 44092 cells (16508 clocked, 27584 held), wrong 0, unknown 0
    scan_shift: scan_out bits checked 44210, of them captured bits 44092 of 44092, mismatches 0
    scan_shift: frames with wrong group pulses 0
    scan_shift: simulated 33.2 us
    scan_shift: run time 407 s (13 s to trace and compile)
    scan_shift: PASS 16 chains, 4142 frames, 44210 scan_out bits and 110230 cells checked

With ``SEED=2`` and ``CAPTURES=3`` the check passes with 5,523 frames, six changes of ``scan_en`` (3.20 to 5.32 ns and 0.53 ns into their frames), 66,306 ``scan_out`` bits and 154,322 cell checks in 525 s.

With ``SEQ_MODELS=kit`` and ``CAPTURES=1`` the check passes with the same figures as with the Liberty models (7,774 cells clocked and 14,272 held at the capture, 22,114 ``scan_out`` bits, no mismatch), in 434 s against 239 s.

On the copy with chain 5 reversed, without the description files (with them the script stops before simulating, because they differ), the simulation fails, and every error lies in chain 5::

    flow/checks/scan_shift.sh build/checks_scan/top_crossing_reversed.v build/checks_scan/bank_stitch.v

    scan_shift: error: load 1: chain 5 cell 1130 (u_datapath/u_read_path/g_port[2].return_second$_DFF_P_) holds 0, 1 expected
    scan_shift: cells checked after 3 loads 66138, wrong 370
    scan_shift: capture checked 44092 cells (16636 clocked, 27456 held), wrong 0, unknown 0
    scan_shift: scan_out bits checked 44210, of them captured bits 44092 of 44092, mismatches 1134
    scan_shift: frames with wrong group pulses 0
    scan_shift: errors by chain: 5 (1504)
    scan_shift: run time 401 s (15 s to trace and compile)
    scan_shift: FAIL 370 wrong cells after load, 0 wrong captures, 1134 scan_out mismatches, 0 pulse errors

With ``SCAN_EN=random``, on the final netlists of ``runs/top_route_10.rst``, with both description files, the check passes in 434 s with one thread. ``TOP`` and ``BANK`` stand for the folders of the two levels' final data::

    SCAN_EN=random flow/checks/scan_shift.sh TOP/final.v BANK/final.v TOP/scan_chains.txt BANK/scan_chains.txt

    scan_shift: frames 4180 (4134 shift, 2 capture, 44 blank), seed 1
    scan_shift: scan_en changed 8362 times in 2766 frames, 0.25 to 7.65 ns into the frame
    scan_shift: scan_en changes in test_clk cycles 0 to 4 of the frame: 1530 1798 1785 1832 1417
    scan_shift: shift runs paused 19 times by one low sample of scan_en
    scan_shift: cells checked after 3 loads 66138, wrong 0
    scan_shift: capture checked 44092 cells (15612 clocked, 28480 held), wrong 0, unknown 0
    scan_shift: scan_out bits checked 44658, of them captured bits 44092 of 44092, mismatches 0
    scan_shift: frames with wrong group pulses 0
    scan_shift: run time 434 s (36 s to trace and compile)
    scan_shift: PASS 16 chains, 4180 frames, 44658 scan_out bits and 110230 cells checked, 8362 changes of scan_en

``tests/cases/scan_en_bypass.py`` writes a copy of the top's netlist in which the ``scan_en`` pin of ``u_bank1`` hangs on the block's ``scan_en`` input instead of the internal scan enable. The structure check still passes on it, because it follows the chains and not the enable. The simulation fails in both modes, and every error lies in chains 4 to 7, the chains that leave through ``u_bank1``. In the planned mode, the pin is already low in the last shift frame before each capture, which the bank takes as a capture::

    python3 tests/cases/scan_en_bypass.py TOP/final.v top_scan_en_bypass.v
    SCAN_EN=random flow/checks/scan_shift.sh top_scan_en_bypass.v BANK/final.v TOP/scan_chains.txt BANK/scan_chains.txt

    scan_shift: cells checked after 3 loads 66138, wrong 12927
    scan_shift: capture checked 44092 cells (21884 clocked, 22208 held), wrong 4865, unknown 8273
    scan_shift: errors by chain: 4 (5153) 5 (5101) 6 (5142) 7 (5075)
    scan_shift: FAIL 12927 wrong cells after load, 4865 wrong captures, 2679 scan_out mismatches, 0 pulse errors

Netlist BIST simulation
-----------------------

Sign-off's gate simulation of ``prf`` reads the banks' RTL in place of their netlists. This script runs March C- on the final netlists of both levels at once, the top's netlist with the bank's netlist under each of the four ``prf_bank`` instances and the models in ``models/`` under the ten macros. The bench is the project's own, ``tb/prf_tb.sv`` with ``tb/prf_model.sv`` and ``+test=bist``, so the run also goes through the checkpoints, restores and swaps that come before the test, and checks every read. ``flow/checks/bist_netlist_monitor.sv`` is bound into the bench. It reports the answer to each BIST start, the status read that follows the test, and the number of ``clk`` cycles in which ``test_mode``, ``scan_en`` or ``scan_in`` was not low.

Icarus cannot parse the bench, so Verilator builds it, with the flags of sign-off's gate simulation and 3 jobs. The cells are the kit's Verilog models of the combinational cells, copied for all three threshold flavours without their timing sections, and the sequential models of ``flow/checks/scan_shift_models.v``. Their 50 ps output delay is taken out in the copy. Verilator turned each delayed assignment into a timed process and wrote 253 MB of C++ that took 11 minutes to build, against 82 MB and under 3 minutes without it. Sign-off's gate simulation also runs its flops without delay under Verilator, whose scheduling lets the clocks of a time step settle before any flop takes its new value. Fillers, taps and decaps are left out of the copies of the netlists, together some 861,000 instances without pins.

The bench runs twice from each start, without faults and with the ``+ram_fault`` list of the ``+test=bist`` run in ``designs/prf.json``. The starts are all ones and the random fills of seeds 1 and 2, which set every flop, latch and macro word.

=============  ========================================================================================================
check          passes when
=============  ========================================================================================================
response       BIST start is answered with status OK 649 cycles after its acceptance, with the fail bits as data
status         the status read after the test shows done and not busy, fail bits for exactly the macros that the fault list names (none without faults) and pass bits for all others
bench          the bench ends with ``BENCH PASS``, its own checks of the BIST timing, the status words and every read included
scan inputs    ``test_mode``, ``scan_en`` and ``scan_in`` are low in every ``clk`` cycle
=============  ========================================================================================================

Macro m is numbered as in the status word of the Interface document, so ``u_bank0.u_ckpt_ram0`` is bit 0 and ``u_ctx_ram1`` bit 9.

===============  ===============================  ============================================================
setting          default                          use
===============  ===============================  ============================================================
``FAULTS``       from ``designs/prf.json``        ``+ram_fault`` list of the faulty runs
``STARTS``       ``ones 1 2``                     ``ones``, or seeds of random starts
``JOBS``         3                                build jobs
``BUILD_LIMIT``  1800                             seconds before the build is stopped
``TIME_LIMIT``   120                              seconds before a run is stopped
``OUT``          ``build/checks/bist_netlist``    work folder
===============  ===============================  ============================================================

The script fails on a netlist that does not define ``prf`` or ``prf_bank`` with its four banks or its two macros, on a build error or time-out, on a run that crashes, stops or prints no BIST response, status read or scan input count, and on any check above.

On the final netlists of ``runs/top_route_10.rst``, the check passes in 131 s, 128 s of them to prepare and build, and each run takes 0.4 s. Earlier builds on the same netlists took 155 to 174 s while other work ran on the machine, and Debian's Verilator 5.032 built the bench in 235 s with the same verdict::

    make bist-netlist TOP=TOP BANK=BANK

    bist_netlist: netlists: 39486 cells in the top, 4 x 25521 in the banks, 10 macros, 861184 physical cells left out
    bist_netlist: built in 128 s with 3 jobs, Verilator 5.046 2026-02-28 rev conda-forge build 0
    bist_netlist: faults none, start ones: response 80000000 after 649 cycles, status 3ff400 (failed none), BENCH PASS, 0.4 s
    bist_netlist: faults u_ctx_ram1:0:255:1,u_bank0.u_ckpt_ram0:37:42:0, start 1: response 80000201 after 649 cycles, status 1fe601 (failed u_bank0.u_ckpt_ram0 u_ctx_ram1), BENCH PASS, 0.4 s
    bist_netlist: PASS 6 runs, all ten macros pass without faults and exactly u_bank0.u_ckpt_ram0 u_ctx_ram1 fail with u_ctx_ram1:0:255:1,u_bank0.u_ckpt_ram0:37:42:0

``tests/cases/ram_data_stuck.py`` writes a copy of the top's netlist with bit 17 of ``u_ctx_ram0``'s write data tied low. On that copy every run fails, with ``u_ctx_ram0`` added to the failing macros, and the bench fails too, because reads after the swap-in that comes before the test return words with bit 17 low::

    python3 tests/cases/ram_data_stuck.py TOP/final.v top_ram_stuck.v
    flow/checks/bist_netlist.sh top_ram_stuck.v BANK/final.v

    bist_netlist: faults none, start ones: response 80000100 after 649 cycles, status 2ff500 (failed u_ctx_ram0), BENCH FAIL 19 errors, 0.4 s
    bist_netlist: error: faults u_ctx_ram1:0:255:1,u_bank0.u_ckpt_ram0:37:42:0, start 1: fail bits 301 (u_bank0.u_ckpt_ram0 u_ctx_ram0 u_ctx_ram1), 201 expected
    bist_netlist: FAIL faults none, start ones: fail bits 100 (u_ctx_ram0), 000 expected (and 5 more)

The simulation has no cell or wire delay and two-state values, so it shows the function of the netlists under BIST but neither their timing nor an unknown value that a reset misses.

Clock gating
------------

Every register group that loads under an enable, and every macro clock pin, is clocked through a clock gate opened by that enable. Registers that load in every cycle need none. The bank's entry copies and the macros' clock pins are gated in the RTL, through ``prf_clock_gate`` (``ICGx1``) and ``prf_macro_clock_gate`` (``ICGx3``). Every other enable is gated in synthesis by ``flow/scripts/synth_clock_gates.tcl``, the canonicalize hook of both levels.

The script reads each level in Yosys, ``prf_bank`` and then ``prf`` with ``prf_bank`` as a black box. The RTL folder is read as ORFS reads it, with ``read_slang`` of its sorted ``*.sv`` files, and the kit's Liberty at SS in all three flavours and the two macros' Liberty are read as black boxes. The macro models in ``models/`` are not read. The hook is then run as in the flow, with ``SYNTH_BLACKBOXES`` taken from ``flow/prf/config.mk`` at the top. After it, the hook's own passes that fold hold multiplexers into enables (``opt -nosdff``, ``dffunmap -srst-only``, ``opt_dff -nosdff``) are run once more, so a register that the hook left ungated shows an enable input. The level is flattened and written as JSON, which ``flow/checks/clock_gating.py`` counts.

A register bit is behind a gate when its clock pin is on the ``GCLK`` of an ``ICG`` cell, under an enable when its flop has an enable input of any kind, and on a free clock otherwise. Gates are counted as instantiated in the RTL or inserted by the hook. Registers under an enable are listed by name, and each macro clock pin (``rclk`` and ``wclk`` of ``fakeregfile_64x64``, ``clk`` of ``fakeram7_64x256``) is printed with its gate or its driver. The check fails on any register bit under an enable, on a macro clock pin that no gate drives, on a level without registers or macro clock pins, and on a Yosys error or JSON that cannot be read. It takes about 4 s for both levels.

An enable is seen only where ``opt_dff`` finds a hold multiplexer, as in the hook, so a register that holds through other logic counts as on a free clock. Clock multiplexers are not followed. The top's registers hang on ``u_top_clock_mux``, which passes ``clk`` in functional mode, and count as on a free clock unless a gate follows the multiplexer. The five shift gates drive only the multiplexers and are counted as gates without a register or macro load.

=========  ====================================  ==============================================
setting    default                               use
=========  ====================================  ==============================================
``GATES``  ``synth``                             ``rtl`` skips the hook and counts the RTL alone
``OUT``    ``build/checks/clock_gating/FOLDER``  work folder, FOLDER being the RTL folder's name
=========  ====================================  ==============================================

On ``rtl/`` the check passes::

    flow/checks/clock_gating.sh

    clock_gating: PASS prf_bank 4,408 of 4,520 register bits behind a gate and 4 of 4 macro clock pins, prf 3,673 of 3,982 register bits behind a gate and 2 of 2 macro clock pins

``tests/cases/clock_gating_macro_free.sh OUT [RTL_FOLDER]`` writes a copy of the RTL in which ``prf_ckpt_ram`` ties the ``rclk`` pin of its register file to ``clk``, past the read gate. The check fails on that copy and names both pins of the bank::

    tests/cases/clock_gating_macro_free.sh build/checks/rtl_macro_free
    flow/checks/clock_gating.sh build/checks/rtl_macro_free

    clock_gating:   macro u_ckpt_ram0.u_regfile/rclk not gated, driven by port clk
    clock_gating: FAIL (u_ckpt_ram0.u_regfile/rclk not on a gate; u_ckpt_ram1.u_regfile/rclk not on a gate)
