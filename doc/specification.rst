Specification
=============

SanJoaquin-PRF is the checkpointed integer register file of a two-thread server core. It holds 128 physical registers of 64 bits in four banks and serves eight reads and four writes a cycle. Every entry keeps a shadow copy beside its active copy, so a thread can be checkpointed or rolled back in one cycle. Older checkpoints are spilled to register-file macros inside each bank, and whole thread contexts can be parked in two SRAM macros at the top. The block is built in the ASAP7 PDK and closes at 800 MHz (1.25 ns) at SS, 0.63 V and 100 C.

The pins are specified in the Interface document, and the bank's pins and their cycle timing in the Bank partition document. Sizes and opcodes are in the package ``prf_pkg``.

Levels and names
----------------

The bank is hardened once and placed four times under the top level. It is instantiated with no parameter override, so the four copies are identical and no bank knows its index.

==============  ============  ==========================  ================================  ========================================
level           module        instances                   limits file                       planned cells
==============  ============  ==========================  ================================  ========================================
top             ``prf``       one                         ``signoff/prf.limits.toml``       about 33,000 of its own at synthesis
bank partition  ``prf_bank``  ``u_bank0`` to ``u_bank3``  ``signoff/prf_bank.limits.toml``  24,000 each
==============  ============  ==========================  ================================  ========================================

The block is planned at about 140,000 placed cells over both levels, and it has ten macros in all. The section Cell budget derives the top's figure from its units and the block's from the placed levels.

=======================  =============================================  ======================================================================================================================================
module                   instances                                      contents
=======================  =============================================  ======================================================================================================================================
``prf_datapath``         ``u_datapath``                                 read path (port registers, bank arbiters, read crossbar, response buffers) and write path (scoreboard, write arbiters, write crossbar)
``prf_cmd_unit``         ``u_cmd_unit``                                 command and response registers, interlocks, barriers, checkpoint state table, restore wait counters
``prf_swap_engine``      ``u_swap_engine``                              context transfers and the two context macros
``prf_bist_ctrl``        ``u_bist_ctrl``                                March C- sequencer for all ten macros
``prf_shift_clock_gen``  ``u_shift_clock_gen``                          frame counter, five shift clock gates, internal scan enable, ``scan_frame``
``prf_clock_mux``        ``u_top_clock_mux``, ``u_bank_clock_mux0``..3  clock multiplexer with a static select
``prf_sync``             ``u_reset_sync``                               two-stage reset synchronizer
``prf_bank_entry``       one for each entry                             active copy, shadow copy, select bit and their two clock gates
``prf_bank_maint``       ``u_maint``                                    maintenance read port, spill and swap-out
``prf_bank_restore``     ``u_restore``                                  restore engine and restore word register
``prf_bank_bist``        ``u_bist``                                     BIST input registers and compare
=======================  =============================================  ======================================================================================================================================

Standard cells and macros that the RTL instantiates sit behind wrappers: ``prf_clock_gate`` (``ICGx1``), ``prf_macro_clock_gate`` (``ICGx3``), ``prf_clock_mux`` (``AO22x2``), ``prf_sync``, ``prf_ckpt_ram`` (``fakeregfile_64x64``) and ``prf_ctx_ram`` (``fakeram7_64x256``). The behavioural models of both macros are the project's own, in ``models/``, because the kit's are wrong or missing.

Cell budget
-----------

The top's own cells are planned from its synthesis with the bank as a black box, as ``runs/top_synthesis.rst`` describes it. The figures are those of the RTL of commit 13bde17, synthesized for the build of ``runs/top_route_10.rst``. Yosys keeps the hierarchy and reports every instance on its own in ``build/prf/synth_stat.txt``, so each row below adds up the instances of its module. The four banks and the two context macros are not counted.

=============================================  =======================  =========  ==================  ======
unit                                           module                   instances  cells at synthesis  share
=============================================  =======================  =========  ==================  ======
response buffers                               ``prf_rsp_buffer``       8          13,872              41.8%
port registers and read crossbar               ``prf_read_path``        1          9,058               27.3%
swap engine                                    ``prf_swap_engine``      1          4,103               12.4%
scoreboard, write arbiters and write crossbar  ``prf_write_path``       1          3,303               10.0%
bank read arbiters                             ``prf_read_arbiter``     4          1,080               3.3%
command unit                                   ``prf_cmd_unit``         1          739                 2.2%
input gating, bank resets, ready register      ``prf``                  1          466                 1.4%
checkpoint table                               ``prf_ckpt_table``       1          280                 0.8%
BIST controller                                ``prf_bist_ctrl``        1          183                 0.6%
shift-clock generator                          ``prf_shift_clock_gen``  1          81                  0.2%
clock multiplexers                             ``prf_clock_mux``        5          10                  0.03%
core reset synchronizer                        ``prf_sync``             1          4                   0.01%
total                                                                              33,179              100%
=============================================  =======================  =========  ==================  ======

Each response buffer has 1,734 cells and each read arbiter 270. The checkpoint table is counted apart from the command unit that holds it. The generator's row holds its own 72 cells, its five ``prf_clock_gate`` gates and its ``test_rst_n`` synchronizer. The row of ``prf`` is the logic outside the submodules, which is mostly the 394 AND gates that hold the functional inputs at 0 in test mode.

The response buffers take two fifths of the top. Each holds the output register and four entries of 64 bits, 328 flops with its pointers and fill count. Most of the read path is the read data crossbar, which selects the 64 bits of each port from the eight bank read ports. The counts include the buffers that abc inserts.

The first synthesis, of the RTL of commit cb16f9d, gave 32,753 cells counted with the four banks and the two context macros (``runs/top_synthesis.rst``), which is 32,747 of the top's own. The RTL of commit 13bde17 adds the gating of the functional inputs, and its synthesis has 432 cells more.

From synthesis to placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's RTL is the same at commits cb16f9d and 13bde17. Its count at synthesis leaves out its two checkpoint macros, which ``runs/bank_cell_count.rst`` counts with it. The table gives both levels at synthesis, with the buffers and ties of synthesis aside as the sign-off counts them, and placed in the final database. The top's figures come from the build and sign-off of ``runs/top_route_10.rst`` and the bank's from ``runs/bank_signoff_4.rst``.

==========================  ============  ======================  =======
level                       at synthesis  buffers and ties aside  placed
==========================  ============  ======================  =======
top, ``prf``                33,179        29,596                  39,486
bank, ``prf_bank``, each    22,482        20,760                  25,521
block, top and four banks   123,107       112,636                 141,570
==========================  ============  ======================  =======

The flow removes the buffers of synthesis before global placement, and the later steps add more cells than it removed. Scan stitching adds the lockup latches, the clock tree adds its buffers, the repair of slew, capacitance and setup adds buffers on long nets, and the repair of hold adds delay cells. The top grows by 6,307 cells (19%) from synthesis to placement, and each bank by 3,039 (13.5%). Counted without the buffers and ties of synthesis, the top gains 9,890 cells in the later steps. Of these, 3,590 are the flow's delay cells for hold (3,267 from ``repair_timing``, 116 on the scan inputs and 207 port hold buffers), and the other 6,300 are the clock tree, the 16 lockup latches and the buffers of the other repairs. Each bank gains 4,761 cells in the same way.

The block is therefore planned at about 140,000 placed cells, close to the total that the recorded build placed. The sign-off of ``runs/top_route_10.rst`` reports 112,636 cells over both levels, which is the count at synthesis with buffers and ties aside, not a placed count.

Register organization
---------------------

A register address is split as in the Interface document, section Register addressing, so consecutive registers fall in different banks. Inside a bank an entry is addressed by five bits, the thread in bit 4 and the entry within the thread in bits 3:0.

``ENTRIES`` is 32, which gives each thread 16 entries in every bank. The 4-bit entry field cannot reach more than 16 entries for each thread, and the requirement accepts no fewer than 24 entries a bank, so the legal range is 24 to 32 (even values only). Entries 0 to 7 of each thread are architectural and 8 to 15 speculative. Both ``ENTRIES`` and the checkpoint size (eight architectural entries a thread in each bank) are fixed in ``prf_pkg``.

Each entry has an active copy (64 flops), a shadow copy (64 flops) and a select bit. The live value is the shadow while the select bit is set and the active copy otherwise. The live value feeds both read multiplexers and the shadow's data input, so a checkpoint copies the live value and an entry whose select bit is set keeps its shadow. A bank therefore holds 32 x 129 = 4,128 flops in its entries.

The active and shadow copies are clock-gated, each through its own ``ICGx1``. The active gate opens for a write to the entry. The shadow gates of a thread share one checkpoint enable, which drives the enable pins of its 16 clock gates rather than 1,024 data multiplexers. Register contents are not reset. Select bits and all control state are.

Pipelines
---------

Cycles are counted from the cycle c in which a request is accepted at the pins, and a step in cycle c+k takes effect at the edge that ends it.

Read
~~~~

=====  =====  =======================================================
cycle  level  step
=====  =====  =======================================================
c      pins   request accepted into the port's input register
c+1    top    bank arbitration, request crossbar, bank input register
c+2    bank   read multiplexer into the bank output register
c+3    top    read data crossbar into the port's output register
c+4    pins   ``rdN_rsp_valid`` with the data
=====  =====  =======================================================

Each bank grants at most two reads a cycle, round-robin over the eight ports. A port whose request is not granted keeps it in its input register with ``rdN_req_ready`` low. With all eight ports on one bank the last pair is granted three cycles late, which gives the worst case of 7 cycles in the Interface document.

A read is outstanding from its acceptance until its response is taken. With ``rdN_rsp_ready`` high, the reads accepted in cycles c to c+4 are outstanding together during cycle c+4, so a port needs five places to accept a read every cycle. The output register and four buffer entries behind it (``RSP_BUFFER_DEPTH``) provide them. ``rdN_req_ready`` is computed from a registered count of outstanding reads and is high while the count is below five, so it does not depend on ``rdN_rsp_ready`` in the same cycle.

Write
~~~~~

=====  =====  ===============================================================================
cycle  level  step
=====  =====  ===============================================================================
c      pins   write accepted into the port's input register
c+1    top    scoreboard check, oldest-first arbitration, write crossbar, bank input register
c+2    bank   write stage writes the active copy and clears the select bit
=====  =====  ===============================================================================

Writes to one bank are granted oldest first, and among writes accepted in one cycle the lower-numbered port goes first. A swap-in word takes the bank write port ahead of any functional write. The bank write stage takes one cycle. It writes the registered functional or swap-in write if there is one, and otherwise the waiting restore word.

Ordering
~~~~~~~~

Scoreboard masks are set at acceptance and work in both directions. A read waits while an older write to the same register is still in a write input register, and a write waits while an older read of the same register is still in a read input register. Checkpoints and aborts are barriers for the reads and writes of both threads. Requests accepted before the command go first, and requests accepted in its cycle or later are held until the flash copy or the select update has been presented to the banks. Restores, swap-ins and swap-outs wait for every older write to land before they start.

The bank resolves requests presented in one cycle as the Bank partition document describes (reads before the write, the write's select clear over the abort's select set). The top meets the ordering at the pins by presenting requests no earlier than the table allows.

==============================================  ==============================================================
requests of one register or thread              earliest cycle in which the later one is presented to the bank
==============================================  ==============================================================
older write, then read                          the cycle after the write
older read, then write                          the cycle of the read
older write, then checkpoint or abort           the cycle after the write
older read, then checkpoint or abort            the cycle of the read
checkpoint or abort, then younger write         the cycle of the checkpoint or abort
checkpoint or abort, then younger read          the cycle after the checkpoint or abort
older write, then restore, swap-in or swap-out  the cycle after the write has landed
==============================================  ==============================================================

Checkpoint and abort
~~~~~~~~~~~~~~~~~~~~

===========  =====  ===============================================================
cycle        level  step
===========  =====  ===============================================================
c            pins   command accepted, younger reads and writes held
g            top    ``mnt_ckpt[t]`` or ``mnt_abort[t]`` presented to all four banks
g+1          bank   shadows take the live values, or select bits are set
g+1          top    younger reads released, response prepared
g+2 to g+10  bank   spill of a checkpoint (eight shadow reads, eight macro writes)
===========  =====  ===============================================================

Cycle g is the first cycle after acceptance that the table above allows. Younger writes may already be presented in g. The checkpoint state table is updated as the Interface document describes (slot ring, overwrite flag, shadow-valid flag, an abort without a valid shadow fails with status no shadow).

A checkpoint is spilled right after its flash copy. Each bank reads the eight architectural shadows of the thread through its maintenance read port, one a cycle, and writes them to the chosen slot of the thread's ``fakeregfile_64x64``. Both threads share the maintenance read port, so ``cmd_ready`` stays low while a spill is in progress. A spill and a restore use different macro ports and can overlap.

Restore
~~~~~~~

===========  =====  =================================================================
cycle        level  step
===========  =====  =================================================================
g            top    ``mnt_restore`` with thread and slot presented to all four banks
g+1 to g+8   bank   words 0 to 7 read from the thread's macro
g+3 to g+10  bank   words 0 to 7 written through the write stage, select bits cleared
then         top    ``mnt_restore_busy`` low in all banks, response
===========  =====  =================================================================

Without contention, g is the cycle after acceptance and the response comes about 13 cycles after acceptance, against the limit of 14 (the testbench reports ``restore_cycles``).

The bank raises ``mnt_restore_wait`` from a register in every cycle in which a restore word is waiting, one cycle ahead of the write stage, so the top's write arbiter needs no combinational path from the bank. In background priority a word is written in any cycle without a functional write. Once a word has waited 16 cycles, the arbiter grants no write to that bank for one cycle, so each word waits at most 17 cycles. Under continuous writes to its banks a background restore therefore responds within 14 + 8 x 17 = 150 cycles of acceptance, plus the delay of g by older writes, which is at most four cycles while they wait only for their banks. A write also waits for every read of its register held at its acceptance, and such a read for the older writes of that register held at its own, so the oldest older write still waiting is granted at most five cycles after the writes older than it (four for the round-robin grants of its reads and one for its own). The four write ports therefore delay g by at most 4 x 5 = 20 cycles, which gives 170 cycles. In foreground priority ``wrN_ready`` is low for the whole restore.

Swap-out and swap-in
~~~~~~~~~~~~~~~~~~~~

Context c lives in macro ``c[3]`` of the swap engine, at addresses ``{c[2:0], k}`` for words k = 0 to 7. Word k holds architectural entry k of the thread from all four banks, bank 0 in bits 63:0. Both transfers hold ``wrN_ready`` low.

A swap-out presents ``mnt_swap_out`` to the four banks once the older writes have landed. Each bank sends the live values of entries 0 to 7 on ``mnt_swap_data``, and the swap engine carries them east through a band register and a macro port register to the macro. A swap-in reads the context from the macro and sends each 64-bit slice back along the same two registers to its bank's write port, where it clears the select bits like any write. The two transfers do not overlap, so the two registers carry both directions.

Command path
------------

``u_cmd_unit`` holds the command register, the checkpoint state table and the response register. It executes one command at a time. ``cmd_ready`` is registered, so it depends on neither ``cmd_data`` nor ``rsp_ready`` in its own cycle, and it is low from acceptance until the response has been taken. The checks that decide a failing status (empty slot, no shadow, empty context, BIST refused, bad opcode, bad select) are made on the table while the command is offered, and a failing command responds without touching the banks. A spill is counted as busy for three cycles after ``mnt_ckpt``, before the banks' ``mnt_spill_busy`` reaches the top. Encodings, interlocks and the table's semantics are in the Interface document, section Commands.

BIST start is refused while any slot or context is valid, because March C- overwrites every macro.

Clocks and modes
----------------

Clocks
~~~~~~

=================  =================================  =======  ========================  =================================================================
clock              source                             period   uncertainty               reaches
=================  =================================  =======  ========================  =================================================================
``clk``            north pin                          1.25 ns  40 ps setup, 10 ps hold   every register in func and bist, through the clock multiplexers
``test_clk``       west pin, asynchronous to ``clk``  1.6 ns   160 ps setup, 10 ps hold  the shift-clock generator
``shift_clk0..3``  generator gate k                   8 ns     160 ps setup, 10 ps hold  bank k in shift and capture, through ``u_bank_clock_muxk``
``shift_clk4``     generator gate 4                   8 ns     160 ps setup, 10 ps hold  the top's flops in shift and capture, through ``u_top_clock_mux``
``scan_frame``     output pin, forwarded              8 ns                               the tester, as the reference of the scan pins
=================  =================================  =======  ========================  =================================================================

At the bank level the only clock port is ``clk``, which carries the core clock in func and bist and the bank's shift clock in shift and capture.

No data passes between the ``clk`` and ``test_clk`` domains. They meet only at the five clock multiplexers, whose select is the static ``test_mode`` pin.

Clock gating
~~~~~~~~~~~~

Every register group that loads under one enable is clocked through a clock gate opened by that enable, and every macro port through a gate opened by its access. Registers that load in every cycle are on the free clock. Every gate has SE on the internal scan enable, so every gated clock pulses in shift, except in the generator, whose registers are on no chain.

============================================  =========  ==================  ===================================================  ====  ===
registers or pins                             cell       placed by           enable                                               bank  top
============================================  =========  ==================  ===================================================  ====  ===
active and shadow copy of each entry          ``ICGx1``  ``prf_bank_entry``  write to the entry, or checkpoint of its thread      64    0
read and write port of ``fakeregfile_64x64``  ``ICGx3``  ``prf_ckpt_ram``    ``ren_in``, ``wen_in``                               4     0
``fakeram7_64x256``                           ``ICGx3``  ``prf_ctx_ram``     ``ce_in``                                            0     2
every other register group under an enable    ``ICGx1``  synthesis           the group's enable, ORed with its synchronous reset  45    89
============================================  =========  ==================  ===================================================  ====  ===

Synthesis (``flow/scripts/synth_clock_gates.tcl``) turns each synchronous reset into a multiplexer, so that a register with a reset and an enable loads under their OR, and then gives each enable one gate with Yosys's ``clockgate``. Its gates have SE tied low until scan insertion joins them to the internal scan enable. One of the top's 89 is in the generator, on its frame-kind registers, and keeps SE low. A macro clock pin takes 25 fF, so the macros' gates are ``ICGx3``. The tree builder balances the gated clocks against the free registers only coarsely, so after the build each gate at the top whose registers come more than half a buffer from the free registers' mean gets delay buffers at its clock pin or moves up a level of the tree (``flow/scripts/gated_clocks.tcl``). ``flow/checks/clock_gating.sh`` counts the register bits behind a gate and the macro clock pins on one at each level.

Shift-clock generator
~~~~~~~~~~~~~~~~~~~~~

The generator counts five states on ``test_clk``. A frame is the five states from state 0 and lasts 8 ns. Each of the five ``ICGx1`` gates passes the high phase of one ``test_clk`` cycle, which gives a 0.8 ns pulse. Gate enables are decoded two states ahead and registered, and the gate's latch holds the enable while ``test_clk`` is high, so the shift clocks cannot glitch. ``test_mode`` is ANDed with each registered enable at the gate's input rather than ahead of the register, because it may change while ``test_clk`` is stopped in any state, and the enables registered before it rose must still give the first frame's pulses.

=====  ======  ==============  =============  ===========
state  starts  shift frame     capture frame  blank frame
=====  ======  ==============  =============  ===========
0      0 ns    ``shift_clk0``  all five       none
1      1.6 ns  ``shift_clk1``  none           none
2      3.2 ns  ``shift_clk2``  none           none
3      4.8 ns  ``shift_clk3``  none           none
4      6.4 ns  ``shift_clk4``  none           none
=====  ======  ==============  =============  ===========

``scan_frame`` is a register output, high during state 0 of every frame, blank frames included. As generated clocks of ``test_clk`` (edges counted from 1), the shift clock of group k has edges {1+2k, 2+2k, 11+2k} in shift and {1, 2, 11} in capture, and ``scan_frame`` has edges {1, 3, 11}.

The generator samples ``scan_en`` (ANDed with ``test_mode``) at the start of every frame and keeps the two latest samples. The kind of a frame follows from the samples taken at the start of the two frames before it. Both high give a shift frame, both low a capture frame, and two different samples a blank frame, at whose start the internal scan enable takes the new value. When the sample at the start of frame F differs from the mode in force, F therefore still runs in the old mode, F+1 is blank and F+2 runs in the new mode. Every shift run starts at state 0, so the groups always pulse in the order bank 0, 1, 2, 3, top.

The internal scan enable is the generator's register ANDed with ``test_mode``. It drives the SE pin of every scan flop and every functional clock gate. Because it changes only at the start of a blank frame, the last pulse before a change comes at least 1.6 ns ahead of it and the first pulse after it a whole frame later. The five generator gates have SE tied low, because scan insertion must not force the shift clocks open.

``test_rst_n`` leaves the counter in state 4 with the internal scan enable low, so the first frame after reset starts one cycle later and is blank.

Clock multiplexers
~~~~~~~~~~~~~~~~~~

Each shift clock meets ``clk`` in a ``prf_clock_mux``, one for each bank instance and one for the top's flops. The wrapper is an ``AO22x2`` with an inverter on the select. It is not glitch-free, which is acceptable only because ``test_mode`` is static. The five group clocks reach the bank pins with balanced latency, because paths between the top and the banks are timed on one edge in capture. Skew within each shift group is held to 100 ps across the hierarchy, and the project's own skew script measures it.

Modes and case analysis
~~~~~~~~~~~~~~~~~~~~~~~

=======  =============================  ================================================
mode     clocks at the registers        case analysis
=======  =============================  ================================================
func     ``clk``                        ``test_mode`` 0, ``scan_en`` 0, BIST select free
bist     ``clk``                        ``test_mode`` 0, ``scan_en`` 0, BIST select 1
shift    ``shift_clk0..4`` staggered    ``test_mode`` 1, internal scan enable 1
capture  ``shift_clk0..4`` on one edge  ``test_mode`` 1, internal scan enable free
=======  =============================  ================================================

The BIST select is free in func, so its change at BIST start is timed at 1.25 ns to every macro input with both sources. In bist it is set on the output pin of the BIST controller's select register, an inner pin with a comment in the constraints. In shift the internal scan enable is set on its register's output, because a constant on the ``scan_en`` pin does not pass through the generator's registers. In capture it is free and timed from its register. It changes only at the edge that starts a blank frame, so it has 8 ns to the next pulse of any group and 1.6 ns after the last pulse before it (``shift_clk4``). A multicycle path states this window, with that reason. The ``scan_en`` pin is sampled only at a frame boundary and is timed against ``scan_frame`` with the scan budget, by a multicycle path of one frame for the same reason.

Resets
------

``rst_n`` resets the core and ``test_rst_n`` the generator. Each passes through a two-stage ``prf_sync`` in its own domain, and resets are synchronous inside, because no ASAP7 scan flop has an asynchronous reset. The synchronized core reset is registered once more for each bank (``bank_rst_n``, one register beside each bank), and every ``ready`` output is held low by a register that rises one cycle after all four bank resets are released. No port can therefore accept a transfer while the logic behind it is in reset.

The Interface document, section Resets, sets the minimum low time of both resets at 8 cycles of their own clock. Two cycles let the synchronizer see a low level without relying on a metastable first sample. After that, every register that is reset clears at its first edge under reset, and no handshake between clocks needs to be drained, because none exists. The remaining cycles are margin. On release, the synchronizer releases the top after two edges, the bank registers one edge later and the ready register one edge after that, so every ``ready`` is high in the fourth cycle after ``rst_n`` rises.

A core reset alone leaves the generator running, and a generator reset alone stops the shift clocks without touching the core. The macro contents survive both.

Test
----

Scan chains
~~~~~~~~~~~

Flops are synthesized as ``DFFHQNx1`` and replaced by ``SDFHx1`` by script, with SE on the internal scan enable (the bank's ``scan_en`` pin in the bank). Clock gates have SE on the same net, so every gated clock pulses in shift (section Clock gating). Both flop types have only an inverted output (QN), so the polarity of a bit alternates from flop to flop along a chain.

There are 16 chains at the block pins. Each bank carries four segments, between its ``scan_in[3:0]`` and ``scan_out[3:0]`` pins, and the top carries sixteen. Chain c runs as follows:

#. ``scan_in[c]``,
#. the top's segment c, on ``shift_clk4``,
#. a ``DLLx1`` lockup latch clocked by the top's clock,
#. segment ``c%4`` of bank ``c/4``, on that bank's shift clock,
#. ``scan_out[c]``.

With about 4,450 flops in each bank and about 4,500 at the top (estimates), a chain holds about 1,400 flops, and the top's segments are cut so that the chains stay within 5% of each other. The chain description delivered at hand-off gives each chain's length, order, lockup latch and inversion parity.

The generator's own flops run on ``test_clk``, which its shift clocks cannot shift, so they are on no chain.

===========================  =====
generator flops              count
===========================  =====
``test_rst_n`` synchronizer  2
frame counter                3
``scan_frame`` register      1
sampled ``scan_en``          1
internal scan enable         1
frame kind                   2
gate enables                 5
===========================  =====

Lockup latches
~~~~~~~~~~~~~~

The chain order and the latch were chosen from the fixed pulse order, because no timing check can show whether a crossing loses a bit. The banks pulse at 0 to 4.8 ns in every frame and the top at 6.4 ns. Data crosses from the top into a bank, so the bank takes the top's last bit before the top shifts again, as within one segment. The ``DLLx1`` is transparent while the top's clock is low. In capture, where all groups share one edge, the closed latch keeps the top's new bit from racing into the bank's first flop, which gives the crossing half a ``test_clk`` period of hold margin. After a capture, the bank's pulse in the first shift frame takes the top's captured bit through the open latch before the top shifts, so the first shift unloads every captured bit. The opposite order would put the sending group first in the frame, and its last bit would be overwritten before the receiver took it.

Note that the crossing into bank 0 has the shortest setup window. The latch opens when ``shift_clk4`` falls at 7.2 ns, and bank 0 pulses at 8.0 ns, which leaves 0.64 ns after uncertainty for the latch, the wire and the bank's path to its first flop. Each bank's four latches are therefore placed beside its ``scan_in`` pins, in the channel west of the bank.

Scan pin timing
~~~~~~~~~~~~~~~

``scan_frame`` is a forwarded clock on its output pin, and the scan pins are timed against it with 3.2 ns of the 8 ns frame outside the block. The block keeps the rest less the 160 ps uncertainty.

===============  ============================================================================  ================
pin              timed against                                                                 inside the block
===============  ============================================================================  ================
``scan_in[c]``   rising edge of ``scan_frame``, input 3.2 ns, sampled by the top at 6.4 ns     3.04 ns
``scan_out[c]``  pulse of bank c/4's group, 1.6 x (c/4) ns after that edge, output 3.2 ns      4.64 ns
``scan_en``      rising edge of ``scan_frame``, input 3.2 ns, sampled at the end of the frame  4.64 ns
other pins       the capture edge (rising edge of ``scan_frame``), 3.2 ns, in capture          4.64 ns
===============  ============================================================================  ================

The tester strobes ``scan_out[c]`` at the same offset in the next frame, before bank c/4's next pulse changes it.

Memory BIST
~~~~~~~~~~~

``u_bist_ctrl`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) on all ten macros at once on ``clk``, one operation a cycle with a solid data background. Both macro types have 64 words, so the ten operations a word take 640 cycles, and the response comes after the last compare, about 650 cycles (0.8 us) after acceptance. Each bank registers the ``bist_*`` inputs, drives both of its macros while ``bist_en`` is high, compares the read data in the following cycle and keeps a sticky fail bit for each macro. The swap engine compares its two macros in the same way. Reads and writes go on during BIST, because they do not use the macros.

Floorplan
---------

The block is a wide rectangle with the four banks in a row along its south edge and a band of top-level logic above them. The issue and execution cluster abuts the north edge, and test, scan and reset pins take the west edge. Sizes below are estimates until the floorplan scripts set them from the netlist after the scan swap.

Bank outline
~~~~~~~~~~~~

Each bank is a 3:2 rectangle at 54% starting utilization, counted with its scan flops over the core area outside the macros and their halos.

======================================================  ======  =============  =====
item                                                    count   um2 each       um2
======================================================  ======  =============  =====
``SDFHx1`` scan flops (1.35 x 0.27 um)                  4,450   0.3645         1,622
``ICGx1`` clock gates (0.972 x 0.27 um)                 64      0.2624         17
other cells (mean area, estimate)                       19,490  0.089          1,735
standard cells                                          24,000                 3,374
``fakeregfile_64x64`` with a 2.16 um halo on two sides  2       10.52 x 30.16  635
======================================================  ======  =============  =====

The core is 3,374 / 0.54 + 635 = 6,883 um2. At 3:2 it is 251 rows of 0.27 um (67.77 um) by 101.7 um, and a 2.16 um margin on every side gives a bank of 106.0 by 72.1 um.

The bank is sized after the scan swap because the swap is large. ``DFFHQNx1`` is 1.08 x 0.27 um (0.2916 um2) in the kit's LEF and ``SDFHx1`` 1.35 x 0.27 um (0.3645 um2), so the swap adds 0.0729 um2 on each of about 4,450 flops, 324 um2 in all. A bank sized from plain flops would start at 54% and reach about 60% after the swap.

The two ``fakeregfile_64x64`` (8.36 by 28.0 um, pins on M4 along one long edge) sit in the south corners of the bank core, the west one mirrored (MY) and the east one in R0, so both pin edges face the entry array. Wide pins are on the north edge (M5), with the data buses interleaved by bit so that each bit slice of the entry array has its pins above it. ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are on the west edge (M4), above the west macro.

Block outline
~~~~~~~~~~~~~

=====================================================================  =========
west to east                                                           um
=====================================================================  =========
west channel (generator, clock multiplexers, bank 0's lockup latches)  10.0
banks 0 to 3                                                           4 x 106.0
three channels between banks                                           3 x 10.0
channel between bank 3 and the context macros                          12.0
``fakeram7_64x256`` column                                             33.25
east margin (macro halo)                                               2.16
width                                                                  511.4
=====================================================================  =========

The height is a bank (72.1 um) plus the band above it (58.9 um, set by the track count below), 131.0 um in all. Channels stay within the 12 um limit between partitions. Each channel holds its bank's clock multiplexer and lockup latches and carries the nets of the bank's west-edge pins.

Macro placement
~~~~~~~~~~~~~~~

The two ``fakeram7_64x256`` (33.25 by 46.8 um) stand one above the other against the east edge, both in R0, so their pin edges (M4, west) face the swap engine. The upper one is 2.16 um below the north edge and the lower one 4.32 um below it. They are kept out of the band's span between the issue ports, because they block M1 to M4 and would leave only M6 for east-west wiring across their height. Note that the read and write data pins of the lower macro (512 pins) lie below the band and reach it through the 12 um channel beside bank 3, on M3, M5 and M7 (about 770 tracks, estimate).

Pins
~~~~

The north edge carries 961 pins on M5 in the issue cluster's order. Within each group the pins follow the port list of ``prf``, bits ascending from west to east.

=======================================  ====  =================================
group, west to east                      pins  above
=======================================  ====  =================================
issue port 0: ``rd0``, ``rd1``, ``wr0``  223   bank 0
issue port 1: ``rd2``, ``rd3``, ``wr1``  223   bank 1
``clk``, command, response               69    the channel between banks 1 and 2
issue port 2: ``rd4``, ``rd5``, ``wr2``  223   bank 2
issue port 3: ``rd6``, ``rd7``, ``wr3``  223   bank 3
=======================================  ====  =================================

The pins of one issue port span about one bank's width (0.47 um a pin), so each issue port sits over one bank. The west edge carries 38 pins on M4 within the band's height, which are ``rst_n``, ``test_clk``, ``test_rst_n``, ``test_mode``, ``scan_en``, ``scan_frame``, ``scan_in[15:0]`` and ``scan_out[15:0]``.

The band holds the port registers and response buffers under their pins, the crossbars between them and the banks' north edges, the command unit and BIST controller near the centre, the swap engine at the east end, and the generator at the west end beside ``test_clk``.

Routing layers
~~~~~~~~~~~~~~

=====  ===========  ==========  ==============================================
layer  direction    pitch (um)  use
=====  ===========  ==========  ==============================================
M1     north-south  0.036       cell pins, rails
M2     east-west    0.036       rails, short wires (7 tracks a 0.27 um row)
M3     north-south  0.036       signals
M4     east-west    0.048       signals, macro pins, west-edge pins
M5     north-south  0.048       signals, north-edge pins, power stripes
M6     east-west    0.064       signals, power stripes, the bank's supply pins
M7     north-south  0.064       top signals, power straps
M8     east-west    0.080       power
M9     north-south  0.080       power, fed from the bumps
=====  ===========  ==========  ==============================================

Banks route on M1 to M6, and the top routes signals on M7 at most. Over the banks the top has only M7, which runs north-south, so every east-west top-level wire runs in the band on M2, M4 and M6.

Band track count
~~~~~~~~~~~~~~~~

The tightest cut is the north-south line between banks 1 and 2, where half the ports meet the far half of the banks and the swap data of banks 0 and 1 passes on its way east. The demand there is estimated as follows.

=======================================================  ========
signals crossing between banks 1 and 2                   estimate
=======================================================  ========
read data (four ports' worth each way)                   512
read requests and grants                                 80
write valid, entry and data (two ports' worth each way)  280
swap-out and swap-in data of banks 0 and 1               256
maintenance and BIST of two banks                        60
test, reset and clock distribution                       40
total                                                    1,228
=======================================================  ========

=====  ==========  =================  ====================  ======
layer  pitch (um)  tracks in 58.9 um  share for long wires  usable
=====  ==========  =================  ====================  ======
M2     0.036       1,527              25%                   382
M4     0.048       1,227              80%                   982
M6     0.064       920                80%                   736
total              3,674                                    2,100
=====  ==========  =================  ====================  ======

M2 is counted at a quarter because it carries the rails and most cell connections, and M4 and M6 at 80% for the power stripes, via stacks and detours. The estimated demand takes 58% of the usable tracks. The band's height was set for about 60%, which is 1,228 / (0.6 x 35.7 tracks an um), or 57.4 um, and rounded up to give the block a height of 131 um. The top's placed cells take 4,734.6 um2 in the build of ``runs/top_route_10.rst``, about a sixth of the band, which is therefore sized by wiring. The global route of the top is the check of this estimate.

Power grid and IR drop
----------------------

Both levels use one VDD and one VSS.

======  ===========  ==============================================================================
layers  direction    use
======  ===========  ==============================================================================
M1, M2  east-west    followpin rails on every row, both levels
M5      north-south  stripes of 0.12 um at a 5.4 um pitch, both levels
M6      east-west    stripes of 0.288 um at a 5.4 um pitch, both levels, and the bank's supply pins
M7      north-south  straps of 0.544 um from M8 down to the band's M6 stripes, at 10.8 um for each net, and over the banks at 5.4 um to their M6 pins
M8      east-west    straps of 2.0 um, VDD and VSS alternating every 3.214 um
M9      north-south  as M8, fed from bumps on a 50 um pitch that alternate VDD and VSS
======  ===========  ==============================================================================

The macros' M4 rails join the M5 stripes that cross them. The bumps alternate VDD and VSS at a 50 um pitch, so each net's bumps lie on a square grid of 70.71 um, offset from the other net's by half a step in x and y. Eleven pairs of straps fit in one step, so every bump stands on a crossing of its own net's M8 and M9 straps (Integration, section Power). The top's analysis is fed at the bump positions on M9, and the bank's at its M6 pins.

Static drop may reach 3% of the supply on each rail at 1.25 times the power of each workload. Because the levels' drops add, the budget is split between them, and because static drop scales with current, each share is held at 1.0 times the power to 1/1.25 of its value.

=====  ===============  ==============  ====================================
level  share at 1.25 x  limit at 1.0 x  at the typical corner (0.7 V), 1.0 x
=====  ===============  ==============  ====================================
bank   0.75%            0.6%            4.2 mV
top    2.25%            1.8%            12.6 mV
=====  ===============  ==============  ====================================

The top's share covers the path from the bumps to the bank pins and the top's own cells. Power and the functional IR figures come from the functional peak below. The shift workload is analysed by the project's own script at 1.25 times its power against the same shares. Macro power for IR is 2.0 mW for each ``fakeregfile_64x64`` and 3.5 mW for each ``fakeram7_64x256`` when accessed every cycle, and 0.1 mW when idle.

Functional peak
~~~~~~~~~~~~~~~

The functional peak has every read and write port requesting in every cycle with random data, the requests spread so that each bank takes two reads and one write a cycle, a checkpoint every 16 cycles and restores streaming in all banks. The block cannot run all of it at once.

The command unit executes one command at a time, and a checkpoint's spill holds ``cmd_ready`` low for every command until the spill has written its slot. A checkpoint therefore holds the command channel for 14 cycles from its acceptance, and a foreground restore holds it for another 15, so with a restore after every checkpoint the checkpoints come every 29 cycles. In background priority a restore against a write on every bank in every cycle waits 16 cycles for each of its eight words, as the section Restore gives, and the checkpoints come every 151 cycles. A checkpoint every 16 cycles is reached only without restores, since the spill alone keeps checkpoints 14 cycles apart.

Every checkpoint is a barrier for the reads and writes of both threads, and the requests accepted in its cycle wait two cycles before they are granted, so each port loses two cycles in every checkpoint. A foreground restore also holds ``wrN_ready`` low for 13 cycles. The ports' rates in the peak are therefore below one request a cycle.

The workload run of the testbench holds three peak windows of 600 cycles (750 ns) and prints the start and end of each (``peak_NAME_start_ns``, ``peak_NAME_end_ns``), its rates and its mean checkpoint interval.

==============  ==================================================  =============  ==============  ===================
window          commands                                            reads a cycle  writes a cycle  checkpoint interval
==============  ==================================================  =============  ==============  ===================
``background``  checkpoint and restore alternating, background      7.9            3.7             151 cycles
``foreground``  checkpoint and restore alternating, foreground      7.45           1.95            29 cycles
``checkpoint``  a checkpoint every 16 cycles, no restore            7.0            3.5             16 cycles
==============  ==================================================  =============  ==============  ===================

Both levels are signed off on the window with the highest power of the block, which is ``checkpoint``. The two windows with restores are analysed as well, at both levels, and recorded with it in ``runs/power_peak.rst``.

Each macro port is clocked through a clock gate that opens only for an access. Each ``fakeregfile_64x64`` counts in the analysis with the power that its Liberty view gives its clock pins and its leakage for the spills and restores of the window, with no macro power added. The peak parks no context, so Liberty gives each ``fakeram7_64x256`` only its leakage, 0.13 mW, and ``signoff/prf.toml`` adds 3.37 mW to count it at 3.5 mW, as if it were accessed in every cycle. At the top each bank counts with the power of its own sign-off run.

Timing budgets
--------------

Top-level ports
~~~~~~~~~~~~~~~

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, and inputs have a minimum delay of 0. In func and bist the budgets count from the mean clock arrival at the port registers, and the block keeps the period less the budget and the 40 ps uncertainty.

========================================================  =========  =======  ================
pins                                                      direction  outside  inside the block
========================================================  =========  =======  ================
``rdN_req_valid``, ``rdN_req_addr``, ``rdN_rsp_ready``    in         500 ps   710 ps
``rdN_req_ready``, ``rdN_rsp_valid``, ``rdN_rsp_data``    out        560 ps   650 ps
``wrN_valid``, ``wrN_addr``, ``wrN_data``, ``wrN_ready``  in, out    680 ps   530 ps
``cmd_*``, ``rsp_*``                                      in, out    440 ps   770 ps
========================================================  =========  =======  ================

In shift and capture every pin is held to 3.2 ns of the 8 ns frame against the pin, as the section Scan pin timing gives. While ``test_mode`` is high the functional inputs read as 0 behind their pins (Interface, section Scan), so in those modes they reach no register and only the functional outputs are timed.

Bank ports
~~~~~~~~~~

The bank's budgets are derived from the top's. The top drives every bank input from a register or from shallow logic on registers, and every bank input and output is registered at the bank's edge. A path between the levels therefore runs from a register on one side to a register on the other, and the top's part holds the arbitration, the crossbars and up to about 400 um of buffered wire along the band, while the bank's part is a short hop between its north edge and a register. The top is given 850 ps of the 1.25 ns cycle and the bank 360 ps, which with the 40 ps uncertainty fills the period.

============================================  ==============  ======  ===============
bank pins                                     modes           budget  inside the bank
============================================  ==============  ======  ===============
every input except ``clk`` and the scan pins  func, bist      850 ps  360 ps
every output except ``scan_out``              func, bist      850 ps  360 ps
``scan_in``                                   shift           7.5 ns  340 ps
``scan_out``                                  shift           6.8 ns  1.04 ns
every other pin                               shift, capture  4.0 ns  3.84 ns
============================================  ==============  ======  ===============

The ``scan_in`` figure follows from bank 0's window. The lockup latch opens at 7.2 ns, and the top needs about 0.3 ns for the latch and the wire to the pin, which leaves the bank 8.0 - 7.5 - 0.16 = 0.34 ns to its first flop. On ``scan_out`` the block has 4.8 ns from the bank's pulse to the west-edge pin, of which the bank takes about 1 ns and the top the rest for up to 470 um of buffered wire. The project's flat timing script checks that the two levels' paths together meet the period, because the bank's budgets are not judged against the top's.

Bank timing views
~~~~~~~~~~~~~~~~~

The top reads the bank through Liberty views written from the routed bank, one corner a session. ``write_timing_model`` gives each input a scalar setup and hold time, taken at the slew of the SDC's driver (about 25 ps at SS). The top's nets reach the bank pins at up to 320 ps, and at that slew the first cell behind a pin is up to about 60 ps slower, so a scalar setup time is optimistic by that much. The view script therefore writes the model again with 10, 40, 80, 160 and 320 ps assigned to the first cells behind every data input, for late paths only, and gives each setup time a table over the slew at the pin. Hold times stay scalar at the fast driver, which is the pessimistic side for hold. Every input except ``clk`` carries a transition limit of 320 ps, the end of the table, and every output a capacitance limit of 40 fF, at which the bank's port buffers give about 120 ps at SS, so a long net at the top starts with a buffer beside the pin.
