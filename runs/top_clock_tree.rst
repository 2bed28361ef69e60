Top clock tree, bank balance and scan stitching
===============================================

The top's tree was first built on timing views of the bank written from its
database after the tree (``BANK_VIEW_STAGE=stitch``), so that the top's scripts
could be brought up while the bank was routed. The figures below that name
"early views" come from those runs. The later runs use the routed bank's views.

Tree on every clock net
-----------------------

Built on all clock nets at once, the tree builder treated the five clock
multiplexers as sinks of ``clk`` and balanced them against the trees behind
them. It strung about 100 ``delaybuf_*`` cells on ``clk``, and the bank
multiplexers drove the bank pins' whole placed clock load::

    1  433.5 3507.1 1055.9 1705.2 ^ u_bank_clock_mux0/u_mux/Y (AO22x2_ASAP7_75t_R)
              3691.9  410.9 2116.1 ^ u_bank0/clk (prf_bank)

``cts_top.tcl`` now builds a tree on the top's register clock alone
(``-clk_nets``), places each bank's multiplexer beside that bank's ``clk`` pin,
buffers the nets into and out of the multiplexers for slew
(``repair_clock_nets``) and balances them itself.

Bank balance
------------

A bank's registers see its ``clk`` pin's arrival plus the bank's own mean
insertion delay, which its timing view's latency file gives (207.4 ps at SS
from the early views). With ``test_mode`` held at 0, each bank net got delay
buffers after its multiplexer, or the top's root one, until every bank lay
within half a buffer (12.5 ps) of the top's mean at SS. With ``test_mode`` at 1
the same was done on the shift clock nets ahead of the multiplexers.

======  ==============  ============================================  ===========================================
mode    round           top registers, SS                             banks 0 to 3, top minus bank, ps
======  ==============  ============================================  ===========================================
func    0               384.3 ps                                      -106.2, -40.8, +2.5, -36.9
func    9 (last)        484.9 ps (four buffers at the top's root)     -5.5, +3.8, -6.2, +4.1
scan    0               654.6 ps                                      +198.7, +26.7, -2.9, -21.7
scan    14 (last)       713.8 ps                                      -11.9, +2.3, -3.0, +3.8
======  ==============  ============================================  ===========================================

Bank 0's multiplexer lies farthest from the ``clk`` pin, so the top's registers
were delayed by four buffers to meet it. In the scan modes the top's registers
then arrive 714 ps after ``test_clk`` at SS, which matters for the pins that
the scan modes time against the pin (below).

Exceptions that the propagated clocks called for
------------------------------------------------

With propagated clocks the internal scan enable, launched on ``test_clk`` by
the generator, read a hold miss at every scan enable pin::

    Startpoint: u_shift_clock_gen/scan_enable_q$_SDFFE_PN0P_ (... clocked by test_clk)
    Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by shift_clk0)
          -478.1   slack (VIOLATED)

The register changes only at the start of a blank frame, in which no group
pulses (``tests/formal/frame_rules.sby``), so its hold check now lies on the
previous frame's edge (``set_multicycle_path -hold -end 1``). On ``clk`` no
flop samples SI and no bank samples ``scan_in``, because ``scan_enable`` is
low without ``test_mode`` (same proof), so those paths are false on ``clk``;
the lockup latches' path read 398 ps short of the cycle and the longest chain
hop 413 ps. The scan pins ask nothing of the outside in the functional modes,
where a 40% share had left bank 3's ``scan_out`` 186 ps short.

Read ready outputs
------------------

``rdN_req_ready`` runs from the command unit's ``hold_young_reads`` register
through every bank's read arbiter to the pins. After the tree and repair it
missed its 560 ps output budget by 24.2 ps at SS (early views)::

    u_cmd_unit/hold_young_reads$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)   522.6
    ...
    output385/Y (BUFx12f_ASAP7_75t_SL)  150.8 1184.7 v
                                          -24.2   slack (VIOLATED)

That register now takes its clock from the net above its leaf buffer, and
after repair the tree stage ended at +16.9 ps at SS and +5.6 ps of hold at FF.
The stitcher gives it a buffer towards the chain, since its weak QN had taken
the next scan input and its hold buffers as well (-21.3 ps after stitching).

Scan stitching at the top
-------------------------

The top's 3,966 flops form 16 segments of 247 or 248, each followed by a DLLx1
into its bank, so every chain holds 1,377 or 1,378 scan cells. Two faults
showed after stitching:

- ``scan_in`` may change at the top group's edge at the pin, which reaches the
  top's registers about 700 ps later at SS. Hold repair left those 16 paths
  470 ps short (``RSZ-0064``), and 24 BUFx2 a chain were not enough. HB4xp67
  delay cells, added a round at a time, closed all 16 in 10 rounds.
- On the leaf net of the flop that feeds them, the lockup latches came up to
  125 ps after the top's other flops (``shift_skew``, group 4 at SS). They now
  take the leaf clock net whose buffer stands nearest.

Not done
--------

The functional inputs are timed against the pin in shift and capture too,
with a minimum delay of 0 from the locked limits. Against the top's 714 ps of
scan-mode insertion delay, flat timing on the early data read -534.9 ps of
hold at SS from those inputs to the top's input registers. The flow's own
mode (``impl``) times those inputs on ``clk`` and does not see this. The cure
is a shorter scan-mode clock path at the top (the four root buffers sit after
the multiplexer, so the shift clock passes them too) and delay on the inputs.
