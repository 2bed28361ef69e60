Integration
===========

SanJoaquin-PRF is placed once in each of the chip's 64 cores, with the issue and execution cluster abutting its north edge. It is a rectangle of about 511 by 131 um (estimate, the hand-off LEF gives the final outline). Every functional pin is on the north edge and every test, scan and reset pin on the west edge. The south and east edges carry no pins. The block uses every metal layer up to M9, so no chip wiring passes over it.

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

Clocks
------

``clk`` is the core clock, 800 MHz, on the north edge between issue ports 1 and 2. The block's clock tree starts at that pin, and the hand-off Liberty gives its insertion delay to the port registers, against which the chip balances the cluster's registers. Port budgets count from the mean clock arrival at the port registers.

``test_clk`` is the 625 MHz test clock from the tester and is asynchronous to ``clk``. It reaches only the shift-clock generator. In functional operation it may stop, because ``test_mode`` low keeps every shift clock gate closed.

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

Scan runs with ``test_mode`` high and ``test_clk`` running. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. The chain description at hand-off gives each chain's length, order, lockup latch and inversion parity. The generator's own flops are on no chain.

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

The block has one VDD and one VSS. Both are fed from the chip's bumps on a 50 um pitch, alternating VDD and VSS, through the block's own M9 and M8 stripes. The block must be placed so that its M9 stripes lie under the bump columns, which gives about 30 bumps over the block (estimate). The chip's part of the drop ends at the bumps, and the block's IR budget (the Specification, section Power grid and IR drop) starts there.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

======================  ===========  =========================================================
view                    level        use
======================  ===========  =========================================================
GDS                     block, bank  chip assembly
LEF                     block, bank  abstract with pins and obstructions
Liberty, SS and FF      block, bank  timing at the chip level
netlist                 block, bank  chip netlist and gate-level simulation
SPEF                    block, bank  parasitics for the chip's timing
SDC, one for each mode  block, bank  func, bist, shift and capture constraints
scan chain description  block        the 16 chains for test pattern generation
IR maps                 block        static drop of the functional peak and the shift workload
======================  ===========  =========================================================

Timing and power figures that rest on the macros' Liberty are estimates, because the kit has one abstract view of each macro for every corner.
