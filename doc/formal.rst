Formal proofs
=============

The shift-clock generator (``prf_shift_clock_gen``) is the only logic that ``scan_en`` reaches and the only driver of ``scan_frame``. The multicycle paths on these two pins in ``constraints/prf.sdc`` are true only because of the generator's frame counter, so each of them rests on a proof of the generator's RTL in ``tests/formal/``. The proofs use SymbiYosys with the Yices solver and are proved by k-induction, so they hold for any length of time after a legal reset. A proof that ends undecided counts as failed.

``tests/formal/run.sh`` runs every proof, checks that each one can reach the behaviour it is about, and runs each against a broken copy of the generator, which must fail. It exits non-zero unless all of these come out as expected, and it leaves logs and traces in ``build/formal/``.

Model
-----

The proofs read ``prf_shift_clock_gen``, ``prf_sync`` and ``prf_clock_gate`` unchanged from ``rtl/``. The clock gate cell ``ICGx1_ASAP7_75t_R`` is replaced by a model in ``tests/formal/icg_cell.sv`` that follows the cell's Liberty statetable. A latch is open while ``CLK`` is low and holds ``ENA | SE``, and ``GCLK`` is the AND of ``CLK`` and the latch. The gate enables are therefore checked where they matter, as pulses on the ``shift_clk`` outputs.

The proofs run in the multiclock mode of SymbiYosys. A solver step is half a ``test_clk`` cycle, and a register takes the value that its input had in the step before the rising edge. Register contents are arbitrary at the start. The inputs are constrained as follows.

============== ============================================================
input          constraint
============== ============================================================
``test_clk``   toggles in every step
``test_rst_n`` low for the first 8 ``test_clk`` cycles, then may rise and stays high once it has
``test_mode``  free in every step in the first two proofs, constant at either value in the third
``scan_en``    free in every step, except where the sampling proof says otherwise
============== ============================================================

Assertions apply from the end of the 8th cycle, when the reset has reached every register. They are checked in every step, so a change between clock edges or a glitch on an output would fail them.

The proofs share a frame model (``tests/formal/frame_model.sv``) taken from the interface specification. ``test_rst_n`` passes two synchronizer stages, the frame is held in state 4 while the synchronized reset is active, and the states then run from 0 to 4 and back to 0. Every proof asserts that ``scan_frame`` is high exactly in state 0 of the model, so the model's frame starts are the tester's frame starts, which are the edges of ``shift_clk_frame`` in the SDC.

Proofs
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - proof
     - what is proved
   * - ``scan_en_sampling``
     - Two copies of the generator share ``test_clk``, ``test_rst_n`` and ``test_mode``. Their ``scan_en`` inputs are equal in state 4 and free in every other step, including the step of the frame-start edge. All outputs of the two copies are equal in every step.
   * - ``scan_frame_edges``
     - ``scan_frame`` is high exactly in state 0, and it changes only at the rising ``test_clk`` edges that start states 0 and 1.
   * - ``frame_rules``
     - The model decides each frame from ``scan_en`` at the two frame starts before it. The frame runs in shift if both were high, in capture if both were low, and is blank otherwise. Reset counts as ``scan_en`` low, and the first frame after reset is blank. In a shift frame group k pulses once, in state k. In a capture frame all five groups pulse in state 0. A blank frame has no pulse. ``scan_enable`` equals ``scan_en`` from the previous frame start, and it changes only at the start of a frame, which is then blank. With ``test_mode`` low no group pulses and ``scan_enable`` stays low.

The first proof shows that the outputs depend on ``scan_en`` only through the value it holds in state 4, which the edge at the next frame start samples. A change that the tester makes within 3.2 ns of a frame start is therefore first sampled five ``test_clk`` cycles (8 ns) later, and the edge at the frame start that launches it still takes the old value.

The second proof puts the rise of ``scan_frame`` on the frame start and its fall one ``test_clk`` cycle later, so the last change comes four cycles (6.4 ns) before the next frame start.

The third proof shows that no group pulses in a frame in which the scan enable changes. This is the rule of the interface specification, and it lets the ``shift`` mode hold the scan enable register at 1 by case analysis.

Constraints backed
------------------

The multicycle paths apply in the ``capture`` and ``impl`` modes of ``constraints/prf.sdc``.

================================================================== ==================== =============================================
constraint                                                         proof                reason
================================================================== ==================== =============================================
``set_multicycle_path -setup -end 5 -from [get_ports scan_en]``    ``scan_en_sampling`` sampled only at the next frame start
``set_multicycle_path -hold -end 4 -from [get_ports scan_en]``     ``scan_en_sampling`` the launching frame start takes the old value
``set_multicycle_path -setup -start 4 -to [get_ports scan_frame]`` ``scan_frame_edges`` last change four cycles before a frame start
``set_multicycle_path -hold -start 3 -to [get_ports scan_frame]``  ``scan_frame_edges`` the only change at a frame start is the rise
``set_case_analysis`` on ``scan_enable_q`` in ``shift``            ``frame_rules``      no pulse while the scan enable changes
================================================================== ==================== =============================================

Results
-------

Every proof passes by k-induction. The depth is counted in solver steps, two to a ``test_clk`` cycle.

==================== ============= ======================= =====
proof                depth (steps) least depth that passes time
==================== ============= ======================= =====
``scan_en_sampling`` 40            29                      1.3 s
``scan_frame_edges`` 40            11                      0.7 s
``frame_rules``      40            17                      1.1 s
==================== ============= ======================= =====

The reach runs are cover runs of 80 steps from reset. They show that the constraints leave a shift frame, a capture frame and both changes of mode reachable, in the sampling proof with the two ``scan_en`` inputs apart. The whole script takes about 12 s, with at most two solver processes at a time.

Each proof also runs on a broken copy of the generator, which ``run.sh`` writes from the RTL to ``build/formal/mutants/``, and it must fail there. If an edit no longer matches the RTL, the script stops with an error.

==================== ================================================================ ==================================================
proof                broken copy                                                      result
==================== ================================================================ ==================================================
``scan_en_sampling`` ``scan_request`` takes ``scan_en`` sampled at the end of state 3 fails at step 31, the copies' ``shift_clk`` differ
``scan_frame_edges`` ``scan_frame`` stays high in state 1                             fails at step 23, ``scan_frame`` high in state 1
``frame_rules``      a change of mode gives a capture frame instead of a blank one    fails at step 31, pulses in a blank frame
==================== ================================================================ ==================================================

Limits
------

The proofs are on the RTL in a zero-delay model. They establish which edges sample ``scan_en`` and which edges change ``scan_frame``, and static timing checks the paths themselves. They hold for the netlist only as far as synthesis and scan insertion keep the generator's function. A ``test_mode`` that changes during scan is outside the third proof, because the pin is static. Entry into test mode with both clocks stopped, from each state of the frame counter, is a case of the testbench's ``+test=scan`` run instead.
