Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault that was shown with a failing case. Rows DR-1 to DR-13 come from the review of the plan, and rows SR-1 to SR-5 from a second review of the plan. Every fault led to a change of the plan, and no requirement was eased.

Testbench runs are named by their ``+test`` argument. A run marked open does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A checkpoint accepted two cycles after another one, of either thread, overwrote shadows that the first spill had not read yet. The first slot then held parts of both checkpoints.
     - A checkpoint waits with ``cmd_ready`` low until the previous spill has read all eight shadows.
     - ``+test=checkpoint``, with back-to-back checkpoints of one thread and of both threads, each slot restored and compared.
   * - DR-2
     - high
     - A port with four reads in flight saw ``rdN_rsp_ready`` fall. The next response met a full output register, and the bank registers, which serve every port, could not stall for one port.
     - A response buffer of four entries behind each output register, and a request is accepted only while fewer than five of the port's reads are outstanding.
     - ``+test=random`` (``+seed=1``, ``+seed=2``) with random ``rdN_rsp_ready`` on every port, and ``+test=workload`` at full rate.
   * - DR-3
     - high
     - An abort met an older write that its bank had delayed by a cycle and a younger write to another bank. No fixed latency ordered both correctly.
     - Aborts follow the checkpoint rule (older writes land first, younger ones are held). Restores, swap-ins and swap-outs wait for older writes. The write-then-read row of the ordering table excludes an abort, restore or swap-in between.
     - ``+test=ordering``.
   * - DR-4
     - high
     - Two write ports kept writing one bank. Holding write ``ready`` low for a cycle still left a write waiting, so a background restore never got the write port, and the in-order responses stalled every later command.
     - Once a restore word has waited 16 cycles, the write arbiter grants no write to that bank for one cycle. The Specification, section Restore, gives the resulting bound.
     - ``+test=checkpoint``, with a background restore with writes held on its banks, against that bound.
   * - DR-5
     - high
     - ``scan_en`` fell 3.2 ns into a frame, after groups 0 to 2 had shifted and before groups 3 and 4, so every chain loaded wrongly. Case analysis held ``scan_en`` in both scan modes, so no timing check saw it.
     - The generator samples ``scan_en`` at a frame boundary and gives a blank frame at each change. The scan enable is free in capture and timed there.
     - Proofs ``tests/formal/scan_en_sampling.sby`` and ``frame_rules.sby`` (``scan_en`` matters only at the frame-start sample, and a blank frame follows each change). Scan shift simulation with ``scan_en`` changing at random points of a frame (open, the script is not written yet). ``+test=scan``. Sign-off timing in capture (open, no routed design yet).
   * - DR-6
     - high
     - After a capture, shifting resumed mid-frame. The top pulsed at 6.4 ns before bank 0 at 8.0 ns, so the top's captured bit was never unloaded, and every timing check stayed clean.
     - Every shift run starts at state 0, so the pulse order is fixed. Data crosses from the top into the banks through a ``DLLx1`` on the top's clock, which makes the first shift after a capture unload every bit.
     - Scan shift simulation of a load, a capture and an unload through all 16 chains on the final netlist (open, the chains are not stitched yet).
   * - DR-7
     - high
     - With the two 64x256 macros in the middle of the band, only M6 crossed them east-west, about 730 tracks over their 46.8 um height, fewer than the signals that must pass there.
     - The macros stand at the east end of the block beside bank 3. The Specification, section Band track count, gives the tracks and the demand at the tightest cut.
     - Global route of the top without overflow (open, the top has no floorplan yet). Floorplan check (open, the script is not written yet).
   * - DR-8
     - medium
     - All eight ports read one bank. Ports 6 and 7 were granted in the third cycle and answered a cycle after the 5-cycle bound, which was stated without condition.
     - The bound holds for a read without contention. The Interface document gives the worst case under contention.
     - ``+test=latency``.
   * - DR-9
     - medium
     - BIST start changed the BIST select during traffic. Case analysis held the select in both modes, so its paths to the ten macros were timed in neither.
     - The BIST select is free in func and timed at 1.25 ns.
     - Sign-off timing in func (open, no routed design yet). ``+test=bist``, and the same run on the final netlist (open, no final netlist yet).
   * - DR-10
     - medium
     - BIST start after a checkpoint and a swap-out overwrote both kinds of macro while the table still marked the slot and the context valid. A later restore or swap-in then loaded zeros.
     - BIST start is refused with status BIST refused while any slot or context is valid.
     - ``+test=bist``, with a checkpoint, a swap-out, a refused BIST start, a release, BIST and a check of the table.
   * - DR-11
     - medium
     - A ``scan_en`` pin held constant in every mode broke the rule that an inserted enable may not hold one value in all modes, and its real window after the last shift pulse was only 1.44 ns.
     - Covered by the fix of DR-5. The internal scan enable is a register, free in capture, with a whole frame to settle before the next pulse.
     - As DR-5.
   * - DR-12
     - medium
     - Four writes a cycle filled every bank write port, so background restores got one cycle in 17 and foreground restores stopped the writes. All ports busy and restores streaming could not both hold, and the IR power would have depended on the testbench's mix.
     - The peak has every port requesting every cycle, a checkpoint every 16 cycles and back-to-back restores in all banks. It runs with each restore priority, and the higher power sets the IR figures.
     - ``+test=workload`` with both priorities. Power and IR runs at sign-off (open, no routed design yet).
   * - DR-13
     - medium
     - The bank was sized from plain flops. The swap to ``SDFHx1`` adds about 0.073 um2 on each of about 4,500 flops, roughly 5 points, so the bank would have started near 59%.
     - The bank is sized from the netlist after the scan swap. The Specification, section Bank outline, derives it.
     - Floorplan check in CI, utilization and outline (open, the script is not written yet).
   * - SR-1
     - high
     - ``scan_en`` fell during the last shift frame. The groups that pulse late in that frame saw it low and took functional data, which corrupted the load.
     - The internal scan enable is the generator's register and changes only at the start of the blank frame.
     - Proof ``tests/formal/frame_rules.sby``: the internal scan enable changes only at the start of a frame with no pulses. Scan shift simulation (open, the script is not written yet). Timing of that register in shift and capture (open, no routed design yet).
   * - SR-2
     - high
     - A read accepted after an abort could return the active value while the abort was still waiting for older writes.
     - Checkpoints and aborts are barriers for reads too. Older reads finish first, and younger reads are held until the select update.
     - ``+test=ordering``.
   * - SR-3
     - high
     - A read delayed by bank arbitration could return the value of a write accepted after it.
     - A write waits while an older read of its register has not been granted (the write-side scoreboard mask). The ordering table of the Interface document has the row.
     - ``+test=ordering``.
   * - SR-4
     - high
     - After a swap-in, or a restore of an older slot, an abort could select a shadow that belonged to another checkpoint.
     - Swap-in clears the thread's slot valid bits and shadow-valid flag, restoring a slot that is not the newest clears shadow-valid, and an abort without a valid shadow fails with status no shadow.
     - ``+test=checkpoint``.
   * - SR-5
     - medium
     - Nothing at the pins gave the phase of the divided scan clocks, so a tester could not align to the frame.
     - The output ``scan_frame`` is high in state 0 of every frame, and the scan pins are timed against it.
     - ``+test=scan``. Scan pin timing in shift and capture (open, no routed design yet).
