Integration
===========

SanJoaquin-PRF is placed once in each of the chip's 64 cores, with the issue and execution cluster abutting its north edge. It is a rectangle of 499.72 by 129.60 um, the outline of the hand-off LEF. Every functional pin is on the north edge and every test, scan and reset pin on the west edge. The south and east edges carry no pins. The block uses every metal layer up to M9, so no chip wiring passes over it.

Pins
----

North edge
~~~~~~~~~~

The north edge carries 961 pins on M5 in the issue cluster's order. Issue port i owns read ports 2i and 2i+1 and write port i.

=======================================  ====  =====================
group, west to east                      pins  above
=======================================  ====  =====================
issue port 0: ``rd0``, ``rd1``, ``wr0``  223   bank 0
issue port 1: ``rd2``, ``rd3``, ``wr1``  223   bank 1
``clk``, command, response               69    between banks 1 and 2
issue port 2: ``rd4``, ``rd5``, ``wr2``  223   bank 2
issue port 3: ``rd6``, ``rd7``, ``wr3``  223   bank 3
=======================================  ====  =====================

Within a group the pins follow the port list of ``prf``, with bits ascending from west to east. Pin positions are in the hand-off LEF, and the cluster's pins must match them at abutment.

The cluster's side of each timing budget is the outside figure of the Specification, section Top-level ports. The block drives its outputs from registers near the pins, and the cluster drives the inputs into registers near the pins, with 4 fF of load and a ``BUFx4`` drive assumed on every pin.

West edge
~~~~~~~~~

==================  ===  =======================================================
pin                 dir  use
==================  ===  =======================================================
``rst_n``           in   core reset, active low
``test_clk``        in   test clock from the tester, 625 MHz
``test_rst_n``      in   reset of the shift-clock generator, active low
``test_mode``       in   high in the scan modes, static
``scan_en``         in   shift request, sampled at frame boundaries
``scan_in[15:0]``   in   chain inputs
``scan_out[15:0]``  out  chain outputs
``scan_frame``      out  high during the first ``test_clk`` cycle of every frame
==================  ===  =======================================================

Port budgets
------------

The chip's share of every path across the block's edge is the delay that ``constraints/prf.sdc`` gives the port in each mode. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. In func and bist the delays count from the mean clock arrival at the block's registers, which the SDC states as a reference pin, a register whose clock arrives nearest that mean. In shift and capture they count from the edge of the named clock. Figures are in ps, the maximum delay first and the minimum second.

========================================================  =========  ======================  ======================================================
pins                                                      direction  func and bist           shift and capture
========================================================  =========  ======================  ======================================================
``rdN_req_valid``, ``rdN_req_addr``, ``rdN_rsp_ready``    in         500, 0 on ``clk``       3,200, 0 on ``shift_clk4``
``rdN_req_ready``, ``rdN_rsp_valid``, ``rdN_rsp_data``    out        560, 0 on ``clk``       3,200, 0 on ``shift_clk4``
``wrN_valid``, ``wrN_addr``, ``wrN_data``                 in         680, 0 on ``clk``       3,200, 0 on ``shift_clk4``
``wrN_ready``                                             out        680, 0 on ``clk``       3,200, 0 on ``shift_clk4``
``cmd_valid``, ``cmd_data``, ``rsp_ready``                in         440, 0 on ``clk``       3,200, 0 on ``shift_clk4``
``cmd_ready``, ``rsp_valid``, ``rsp_data``                out        440, 0 on ``clk``       3,200, 0 on ``shift_clk4``
``scan_in[c]``                                            in         0, 0 on ``clk``         3,200, 0 on ``shift_clk4``
``scan_out[c]``                                           out        100, 0 on ``clk``       3,200, 0 on the shift clock of bank c/4
``scan_en``                                               in         held at 0               3,200, 0 on ``shift_clk_frame`` in capture, held at 1 in shift
``scan_frame``                                            out        640, 0 on ``test_clk``  3,200, 0 on ``shift_clk_frame``
``test_mode``                                             in         held at 0               held at 1
``rst_n``, ``test_rst_n``                                 in         asynchronous            asynchronous
========================================================  =========  ======================  ======================================================

The block keeps the rest of each cycle less the clock's setup uncertainty, so in func and bist a read address keeps 1,250 - 500 - 40 = 710 ps inside. In the functional modes the scan pins carry values that nothing samples, and only ``scan_out`` leaves the outside 100 ps of the core cycle. In the scan modes the functional inputs read as 0 behind their pins, so only the functional outputs are timed there.

The tester may change ``scan_en`` within 3.2 ns of a frame start, and the generator samples it at the next frame start, five ``test_clk`` cycles later. ``scan_frame`` changes at least four ``test_clk`` cycles before the next frame start. The SDC states both as multicycle paths, with hold kept on the frame start. ``rst_n`` must reach the first stage of its synchronizer within 1,250 ps and ``test_rst_n`` within 1,600 ps, each bound by ``set_max_delay -ignore_clock_latency`` and without a hold check.

Clocks
------

=================================  ========================  =======  ========================  ===========================================================
clock                              source                    period   uncertainty               reaches
=================================  ========================  =======  ========================  ===========================================================
``clk``                            north pin                 1.25 ns  40 ps setup, 10 ps hold   every register in func and bist
``test_clk``                       west pin                  1.6 ns   160 ps setup, 10 ps hold  the shift-clock generator
``shift_clk0`` to ``shift_clk3``   generator gate k          8 ns     160 ps setup, 10 ps hold  bank k in shift and capture
``shift_clk4``                     generator gate 4          8 ns     160 ps setup, 10 ps hold  the top's registers in shift and capture
``shift_clk_frame``                the tester, no pin        8 ns     160 ps setup, 10 ps hold  no register, the reference of ``scan_en`` and ``scan_frame``
=================================  ========================  =======  ========================  ===========================================================

``clk`` is the core clock, 800 MHz, on the north edge between issue ports 1 and 2. The block's clock tree starts at that pin. The port budgets count from the mean clock arrival at the block's registers, which ``prf_CORNER_latency.txt`` gives for each corner (291.9 ps at FF, 360.5 ps at TT and 479.5 ps at SS in ``runs/signoff_5.rst``, from the clock pin with no driver). The chip balances the cluster's registers against that arrival. The Liberty views give the tree's earliest and latest insertion delay as clock tree paths of ``clk``.

``test_clk`` is the 625 MHz test clock from the tester and is asynchronous to ``clk``. No data passes between the two, which meet only in the five clock multiplexers. It reaches only the shift-clock generator. In shift the generator's gate k passes the ``test_clk`` pulse that starts 1.6 x k ns into the 8 ns frame, and in capture every gate passes the first pulse of the frame. In functional operation it may stop, because ``test_mode`` low keeps every shift clock gate closed.

``test_mode`` selects the test clocks in the five clock multiplexers. These are not glitch-free, so ``test_mode`` must change only while ``clk`` and ``test_clk`` are both stopped, or while ``rst_n`` is low and the block is reset afterwards.

Resets
------

Both resets may be asserted and released asynchronously, because each is synchronized inside its own domain.

==============  ============  ========================  =========================================================
reset           clock         minimum low time          after release
==============  ============  ========================  =========================================================
``rst_n``       ``clk``       8 cycles of ``clk``       every ``ready`` high within 4 cycles
``test_rst_n``  ``test_clk``  8 cycles of ``test_clk``  first frame blank, ``test_clk`` must run during the reset
==============  ============  ========================  =========================================================

The figures are those of the Interface document, section Resets. A core reset loses every request that was accepted and not answered, and leaves no checkpoint slot or parked context valid. The generator reset touches no functional state. Neither reset clears the register contents or the macros.

Scan
----

Scan runs with ``test_mode`` high and ``test_clk`` running. Chain c runs from ``scan_in[c]`` through the top's segment c on ``shift_clk4``, a ``DLL`` lockup latch clocked by the top, and segment c%4 of bank c/4 on that bank's shift clock, to ``scan_out[c]``. The description ``prf_block_chains.txt`` gives each chain's cells in shift order, with the netlist's instance names and a bank's cells behind its instance, the lockup latch and its cell, the shift groups, and the parity of every cell against the bit that entered at ``scan_in``. Every ``SDFHx1`` passes its bit on from QN and no chain wire inverts, so a chain of an odd number of cells inverts. The generator's own flops are on no chain.

=========  ====================  ============  =======================  =============
chains     cells of the top's    of its bank   lockup latch             a bit leaves
=========  ====================  ============  =======================  =============
0          247                   1,130         ``DLLx2_ASAP7_75t_R``    inverted
1 to 3     248                   1,130         ``DLLx2_ASAP7_75t_R``    as it entered
4 to 7     248                   1,130         ``DLLx1_ASAP7_75t_L``    as it entered
8          247                   1,130         ``DLLx1_ASAP7_75t_L``    inverted
9 to 15    248                   1,130         ``DLLx1_ASAP7_75t_L``    as it entered
=========  ====================  ============  =======================  =============

The figures are those of ``runs/signoff_5.rst``, 22,046 scan cells and 16 lockup latches in all.

The generator divides ``test_clk`` into frames of five cycles (8 ns), and ``scan_frame`` marks the first cycle of each one, blank frames included. The tester aligns to the rising edge of ``scan_frame``. The generator samples ``scan_en`` at every frame boundary, and the kind of each frame follows from the two samples taken at the starts of the two frames before it.

=======================  =======
the two earlier samples  frame
=======================  =======
both high                shift
both low                 capture
different                blank
=======================  =======

A change of ``scan_en`` therefore takes effect after one more frame of the old kind and one blank frame. A single capture needs ``scan_en`` low at two successive boundaries, and gives a blank frame, one capture frame and a blank frame before shifting resumes. In a shift frame the five groups pulse in the order bank 0, 1, 2, 3, top, 1.6 ns apart, and in a capture frame all five pulse together at the start of the frame.

===============  ====================================================================================
pin              timing at the pins, from the rising edge of ``scan_frame``
===============  ====================================================================================
``scan_in[c]``   changes only within 3.2 ns after the edge, sampled by the top 6.4 ns after it
``scan_en``      changes only within 3.2 ns after the edge, sampled at the next edge
``scan_out[c]``  strobed 1.6 x (c/4) ns after the edge of the following frame, valid 3.2 ns before it
===============  ====================================================================================

While ``test_mode`` is high the block reads every functional input as 0, so the cluster's pins may toggle with its own shift clocks, and test patterns for the block need no values on them. The wiring between the cluster's output registers and the block's input gates is therefore not tested by the block's chains. The functional outputs follow the block's registers in every mode.

In functional operation ``test_mode`` and ``scan_en`` are held low, and ``scan_out`` and ``scan_frame`` carry no meaning.

Memory BIST has no pins. It is started by a command and answers on the response channel, as the Interface document describes.

Power
-----

The block has one VDD and one VSS. Both are fed from the chip's bumps on a 50 um pitch, alternating VDD and VSS, through the block's own M9 and M8 straps. Each net's bumps form a square grid of 70.71 um, and the two grids are offset by 35.35 um in x and y, so every bump's four nearest neighbours, 50.00 um away, are of the other net. The straps are 2.0 um wide, the deck's widest, M8 running east-west and M9 north-south, VDD and VSS alternating every 3.214 um (eleven pairs to one grid step), and the supply pins of the hand-off LEF are the M9 straps. Every bump stands on a crossing of its own net's M8 and M9 straps, which gives 14 VDD and 14 VSS bumps over the block. The positions below, in um from the block's origin, are the feed points of the block's sign-off (``signoff/prf.toml``), and the pdn stage stops if they differ from the array that ``flow/scripts/bump_array.tcl`` derives from the floorplan.

=====  =====  ========================================  ==============
net    bumps  x                                         y
=====  =====  ========================================  ==============
VDD    14     16.47 to 440.72, every 70.71              11.77, 82.48
VSS    14     51.82 to 476.07, every 70.71              47.12, 117.83
=====  =====  ========================================  ==============

The chip's part of the drop ends at the bumps, and the block's IR budget starts there. Static drop may reach 3% of the supply at 1.25 times the power of each workload. The top takes 2.25% of it, from the bumps to the bank pins and to its own cells, and each bank 0.75% from its pins in (Specification, section Power grid and IR drop).

The hand-off holds maps of both workloads at 1.25 times their power, for each level and net, in ``ir/``. The functional maps are the node voltages of each level's sign-off run (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, solved for the power of each instance in ``power/instances.tsv``), scaled to 1.25 times the power. The grid is linear, so the drop scales with the power. The shift maps are those of ``flow/checks/shift_ir.sh``, the full shift with random chain data. Figures are of 0.7 V at TT, from the hand-off of ``runs/signoff_5.rst``, fed at the 14 VDD and 14 VSS bumps above.

=====  ===============  ===================  =================  ==================================================
level  workload         VDD                  VSS                source
=====  ===============  ===================  =================  ==================================================
top    functional peak  8.34 mV, 1.191%      6.91 mV, 0.988%    sign-off of ``runs/signoff_5.rst``, 43.18 mW
top    full shift       3.62 mV, 0.517%      3.15 mV, 0.450%    ``flow/checks/shift_ir.sh``
bank   functional peak  3.46 mV, 0.495%      3.35 mV, 0.479%    sign-off of ``runs/signoff_5.rst``, 5.21 mW
bank   full shift       0.65 mV, 0.093%      0.71 mV, 0.101%    ``flow/checks/shift_ir.sh``
=====  ===============  ===================  =================  ==================================================

The top's worst functional drop lies at the supply pins of the context macro ``u_swap_engine/u_ctx_ram0/u_macro`` (VDD) and in the band above ``u_bank1`` (VSS, at 242.7, 74.0 um). Adding a bank's own worst drop to the top's worst, wherever each lies, the block uses at most 1.191% + 0.495% = 1.686% of the 3% on VDD and 0.988% + 0.479% = 1.467% on VSS in the functional peak.

.. image:: images/prf_ir_func_vss.png

.. image:: images/prf_ir_func_vdd.png

.. image:: images/prf_ir_shift_vdd.png

.. image:: images/prf_ir_shift_vss.png

.. image:: images/prf_bank_ir_func_vdd.png

.. image:: images/prf_bank_ir_func_vss.png

.. image:: images/prf_bank_ir_shift_vdd.png

.. image:: images/prf_bank_ir_shift_vss.png

The pictures are drawn by ``flow/scripts/handoff_ir.py`` in ``make handoff`` and copied here by ``make handoff-pictures``, from the run of ``runs/signoff_5.rst``. Each shows the worst drop of each bin (2.5 um at the top, 1 um in the bank), on a scale from 0 to the map's worst. A bank or a macro is one node at the top, drawn as a framed square. Bins without nodes are grey.

Hand-off views
--------------

``make handoff`` writes every view from the final files of both levels into ``build/handoff/``. It reads ``build/prf/`` and ``build/prf_bank/`` (``final.odb``, ``final.gds``, ``final.v``, ``final.spef``, ``scan_chains.txt`` and the bank's ``views/``) and the power and IR results of each level's sign-off in ``build/signoff/``, all of which ``make signoff`` writes. It builds no layout and stops with a list of the missing files, naming the target that writes each. Every step reruns only when the content of its inputs changes. ``manifest.txt`` lists every view with its size and sha256, the final files it was written from, the commit of the repository and whether the tree held changes.

==========================================  ======================================================================================
file                                        contents
==========================================  ======================================================================================
``LEVEL/LEVEL.gds``                         the final layout, the bank's cell included in the top's
``LEVEL/LEVEL.lef``                         abstract with signal pins, supply pins on the supply layer, and obstructions
``prf/prf_CORNER.lib``                      timing view at SS, TT and FF, in func
``prf/prf_CORNER_latency.txt``              mean arrival of ``clk`` at the top's registers
``prf_bank/prf_bank_CORNER.lib``            the bank's timing views, which the top was built with
``prf_bank/prf_bank_CORNER_latency.txt``    the bank's register clock arrivals, which the top's tree balances
``LEVEL/LEVEL.v``                           netlist without fill, decap and tap cells
``LEVEL/LEVEL_physical.v``                  netlist with every cell and the supply connections
``LEVEL/LEVEL_nominal.spef``                parasitics of the one extraction corner, for every timing corner
``LEVEL/LEVEL_MODE.sdc``                    constraints of func, bist, shift and capture, as read on the final database
``LEVEL/LEVEL_scan_chains.txt``             the level's own chain segments, as stitching wrote them
``prf/prf_block_chains.txt``                the 16 chains from ``scan_in[c]`` to ``scan_out[c]`` through both levels
``ir/LEVEL_WORKLOAD_NET.csv``               static drop at 1.25 times the power, the worst of each bin, in mV
``ir/LEVEL_WORKLOAD_NET.png``               the same map as a picture
``ir/summary.txt``                          the worst drop of each map against the level's share
``prf_view_check.txt``                      the top's timing views against the routed block's own timing
``manifest.txt``                            sizes, sha256 and origin of every file
==========================================  ======================================================================================

LEVEL is ``prf`` or ``prf_bank``, CORNER ``ss``, ``tt`` or ``ff``, MODE ``func``, ``bist``, ``shift`` or ``capture``, WORKLOAD ``func`` or ``shift`` and NET ``vdd`` or ``vss``.

The top's timing views are written as the bank's are (``flow/scripts/timing_model.tcl``), one corner a session on the final database and its SPEF, from an SDC whose clock ports keep no driver, because ``write_timing_model`` would count that driver's delay into every arc. The SDC of each mode is the project's, read with ``SIGNOFF_MODE`` set to the mode on the final database with propagated clocks and written out by ``write_sdc``, so it names the reference pins of the port budgets and needs no script of the project's. The kit's extraction rules (``rcx_patterns.rules``) hold one process corner, so one SPEF serves SS, TT and FF, and the hand-off stops if the rules come to hold more.

Checks at hand-off
~~~~~~~~~~~~~~~~~~

Each check stops ``make handoff`` on a failure, and each was seen to fail on a bad input (``runs/handoff_1.rst``).

==============  ========================================================================  ===============================================
check           what it compares                                                          result in ``runs/signoff_5.rst``   
==============  ========================================================================  ===============================================
views           the top's Liberty against its own timing on the final database and SPEF,  setup and hold equal, clock-to-output up to
                every input's setup and hold and every output's clock-to-output, at       24.4 ps (3.8%) early at SS, 17.3 ps at TT,
                each corner                                                               13.5 ps at FF
abstracts       pins against the netlist's ports, supply pins on the supply layer,        999 and 316 signal pins, VDD and VSS on M9 at
                obstructions up to the top routing layer                                  the top and on M6 in the bank
chains          the chains of both netlists against both descriptions, with their totals  22,046 cells, 3,966 of the top's and 4 x 4,520
                                                                                          in the banks, and 16 lockup latches
IR maps         the functional tables against the sign-off run's worst drop, and each     as the table above
                map against the level's share
parasitics      the process corners of the extraction rules                               one
==============  ========================================================================  ===============================================

Known limits
------------

- The top's timing views are written in func. Bist, shift and capture are timed at the chip from the netlist, the SPEF and the SDC of the mode.
- The timing views carry neither derates nor uncertainty, and each input has one setup and one hold time, taken at the SDC's ``BUFx4`` driver without the load of the net outside. The chip adds its own driver, wire, derates and uncertainty.
- A view's clock-to-output counts the block's own output wire as if it were the chip's load, so it reads early by the delay of that wire, up to 24.4 ps (3.8%) at SS on ``rd5_rsp_data[33]``. The view check allows 5% of the block's own figure, the derate that the SDC holds every delay to.
- A view gives each output its latest clock-to-output only, for hold too. The block's sign-off times each output's hold against the minimum output delay of 0 from the mean clock arrival.
- The top's views time ``scan_in`` against ``clk``, which the SDC's false paths from ``clk`` to every scan input remove in func. The scan pins ask nothing of the outside in func.
- The IR maps rest on two analyses. The functional maps are sign-off's, with the kit's resistances, and the shift maps are the project's check, with the flow's resistances of M8 and M9 and the top fed over 5 um squares at the bump points. Each feeds the top at the bumps and the bank over its M6 pins. Compare each map with its own share.
- The functional maps are those of the sign-off runs named above, on the peak window with a checkpoint every 16 cycles, each context macro counted at 3.5 mW and each bank at its own sign-off's 5.21 mW.
- The views come from the run of ``runs/signoff_5.rst``: the layout of ``make signoff`` at commit 787af2f, signed off at both levels at commit 4a83b2d, where every project check passes, and built by ``make handoff`` at commit 9ffe99d with a clean tree; at commit a521a9d its SDC and shift IR steps ran again and wrote the same files. That run reused the stages of an earlier run whose inputs were unchanged; no clean run has built this design.
- In shift and capture the SDC leaves undecided (``set_logic_dc``) the ENA pins of the 12 clock gates whose enable test mode holds at 0, the gates of the ports' request registers, since OpenSTA takes such a gate as shut whatever its SE holds. In shift their SE opens them. The chip's timing of the scan modes needs the same, which the hand-off SDC of each scan mode carries.
- Timing and power figures that rest on the macros' Liberty are estimates, because the kit has one abstract view of each macro for every corner.
