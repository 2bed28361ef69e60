Project checks
==============

Three scripts in ``flow/checks/`` measure targets that ``signoff`` does not. Each is run from the repository root, prints its figures and a verdict line (``NAME: PASS`` or ``NAME: FAIL`` with the figure), and exits with a non-zero status on failure. A missing input, a tool error or an output that cannot be parsed is a failure too. Work files are written to ``build/checks/``.

==============  ====================================================================  ============================================================
check           command                                                               limit
==============  ====================================================================  ============================================================
reset_xsim      ``flow/checks/reset_xsim.sh [RTL_FOLDER]``                            no control output is X or Z once the reset has acted
hold_buffers    ``flow/checks/hold_buffers.sh ODB...``                                hold buffers below 8% of the standard-cell area at each level
flat_timing     ``flow/checks/flat_timing.sh TOP_V BANK_V [TOP_SPEF BANK_SPEF]``      setup and hold slack at least 0 in every mode at SS and FF
==============  ====================================================================  ============================================================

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

The script times the whole block in OpenSTA, with each bank's netlist in place of its timing model, and so covers the paths between the levels that neither level's own timing sees. It reads the top's netlist and the bank's netlist, which is linked under every instance of ``prf_bank`` (``u_bank0`` to ``u_bank3``). Each session loads the kit's Liberty of all three threshold flavours at one corner and the macros' Liberty, which has a typical view only. The SDC is ``constraints/prf.sdc``, read with ``SIGNOFF_MODE`` set to the mode. It derates the context macros by 10%, and the script gives the banks' ``fakeregfile_64x64`` the same derate, which only the bank's own SDC carries. The top's SPEF is read once and the bank's SPEF once for each bank instance with ``-path``. The SPEF is read after the SDC, because a port load set after ``read_spef`` is not timed until the SPEF is read again.

Every pair of mode (``func``, ``bist``, ``shift``, ``capture``) and corner (SS, FF) is timed in a session of its own, four sessions at a time with one thread each. The script prints the worst setup and hold slack of each session in ps, and writes the five worst paths of each path group to ``MODE_CORNER.max.rpt`` and ``MODE_CORNER.min.rpt``.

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
``OUT``        ``build/checks/flat_timing/run``  logs and path reports
=============  ================================  ========================================================

On routed data the command reads the netlists and parasitics that ``signoff`` writes::

    flow/checks/flat_timing.sh build/signoff/prf/layout/final.v build/signoff/prf_bank/layout/final.v \
      'build/signoff/prf/parasitics/{corner}.spef' 'build/signoff/prf_bank/parasitics/{corner}.spef'

The check fails on any negative setup or hold slack, on a session that times no path, on a SPEF name that is not found in the netlists, and on a session that does not finish. Recovery, removal and pulse width are not checked here.

No routed netlist or SPEF exists yet, so the check has been run only on netlists written from ``build/prf_bank/placed.odb`` and ``build/prf/placed.odb`` (taps removed) with ideal clocks. Without parasitics the wires have no delay, so these figures show that the script works and are not a timing result. Slacks are in ps.

==================================================  ========  =======  ========  =======  =======
inputs, ideal clocks                                SS setup  SS hold  FF setup  FF hold  verdict
==================================================  ========  =======  ========  =======  =======
placed netlists, no parasitics                      +100.1    +27.8    +310.4    -14.5    FAIL
placed netlists, SPEF estimated from placement      +0.6      +38.7    not run   not run  PASS
placed netlists, no parasitics, ``clk`` at 1100 ps  -49.9     +27.8    not run   not run  FAIL
==================================================  ========  =======  ========  =======  =======

The FF hold miss lies in the top, from the swap engine's ``port_data`` registers to the write data of a ``fakeram7_64x256``, which needs 50 ps of hold. The flow repairs no hold before the clock tree, so the miss is expected at placement. The estimated SPEF was written by ``estimate_parasitics -placement -spef_file`` for each level, and its setup slack equals the top's own figure after placement. The short period was set in a copy of the SDC under ``build/checks/``.
