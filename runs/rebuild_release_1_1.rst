Rebuild of release 1.1
======================

Release 1.1 was built again as a new user would build it: a fresh clone of
commit 2d52207 (the release's flow, RTL and record), an empty build/, and
``make signoff NUM_CORES=8 SIDE_CORES=4`` on a 15-core machine. The run took
5 h 44 min and failed at the top. Its build folder is not kept on the
machine of this record, so the lines and figures below are those that the
run's log and sign-off report gave, as they were taken from it::

    pass  bank-layout  9625 s
    pass  bank-views  133 s
    pass  signoff-prf_bank  764 s
    pass  top-layout  8401 s
    ...
    FAIL  shift_skew  96 s
    FAIL  signoff-prf  1853 s
    signoff: 14 passed, 2 failed

    SIGNOFF FAIL prf (not signed off): 28 passed; failed: clocks
    fail port_skew/func/SS/clk: 0.073592 ns (at most 0.0625), ready_enable$_SDFF_PN0_/CLK at 0.6076, mean 0.534; 1 of 3240 port registers over
    shift_skew: SS group 4 (shift_clk4): 3982 pins (top 3982), latency 781.7 to 888.2 ps, skew 106.5 ps
    shift_skew: SS group 4 latest 888.2 ps ready_enable$_SDFF_PN0_/CLK

The same register failed ``port_skew`` in the bist mode, and at TT by 66.7
ps.

Cause
-----

``ready_enable`` was clocked from ``clock_split_net15836``, a net made by
the ECO's clock-slew repair in round 1::

    eco: 1 clock pins of clknet_leaf_369_clk_top over the clock slew limit on clock_split_net15836 from clknet_5_1_0_clk_top

The repair takes a register whose clock slew at SS exceeds 85 ps off its
leaf net and gives it a buffer of its own on the net above the leaf buffer.
It does not look at the arrival that the new buffer gives the register, and
no stage of the flow measured the port registers' arrivals or the shift
groups' skew before sign-off did. Here the register came 73.6 ps after the
mean of the port registers, against the 62.5 ps that sign-off allows.

The layout was not release 1.1's. The bank's detailed placement mirrored
7,766 cells, against 7,765 in runs/signoff_clean_3.rst, from the same
input: ``optimize_mirroring`` visits nets of equal length in the order of
their memory addresses (runs/signoff_clean_2.rst). Every later stage of
both levels then differed.

+------------------------------------------------+---------------------------+----------------------+
| figure                                         | release 1.1               | rebuild of 2d52207   |
|                                                | (runs/signoff_clean_3.rst)|                      |
+================================================+===========================+======================+
| bank mirrored cells                            | 7,765                     | 7,766                |
+------------------------------------------------+---------------------------+----------------------+
| bank ECO start, FF hold                        | -4.4 ps                   | +1.3 ps (a DRT-1231  |
|                                                |                           | retry in the bank)   |
+------------------------------------------------+---------------------------+----------------------+
| bank sign-off, setup SS / hold FF              | +77.0 / +8.0 ps           | +82.0 / +1.5 ps      |
+------------------------------------------------+---------------------------+----------------------+
| top ECO start, setup SS / hold SS / hold FF    | -36.4 / +31.4 / -31.1 ps  | -20.9 / -23.8 /      |
|                                                |                           | -39.9 ps             |
+------------------------------------------------+---------------------------+----------------------+
| top sign-off, setup SS / hold FF               | +12.3 / +8.2 ps           | +5.4 / +8.2 ps       |
+------------------------------------------------+---------------------------+----------------------+
| flat timing, setup / hold                      | +10.3 / +7.3 ps           | +5.6 / +1.5 ps       |
+------------------------------------------------+---------------------------+----------------------+
| shift group skew, worst                        | 70.8 ps                   | 106.5 ps (fail)      |
+------------------------------------------------+---------------------------+----------------------+
| sign-off ``clocks``                            | pass                      | fail (73.6 of        |
|                                                |                           | 62.5 ps)             |
+------------------------------------------------+---------------------------+----------------------+
| bank layout / whole run                        | 6,509 s / 4 h 36 min      | 9,625 s / 5 h 44 min |
+------------------------------------------------+---------------------------+----------------------+

Power, IR drop, cell counts, hold buffers, SLVT share, chains, both shift
simulations, BIST and shift IR agreed with release 1.1 within a few tenths
of a percent and passed.

Consequences
------------

- The hand-off of release 1.1 cannot be rebuilt from its commit, and a
  rebuild may fail sign-off. Release 1.1 keeps its record
  (runs/signoff_clean_3.rst), and the release that replaces it must repeat.
- Hold margins of a few ps at sign-off (+8.0 ps bank, +8.2 ps top) moved by
  6.5 ps between two layouts of one commit (bank +1.5 ps), and the top's
  setup by 6.9 ps, so the flow must close to margins that cover this spread.
- The whole run took 68 min longer than release 1.1's, 50 of them in the
  bank's layout, beyond the time a session holds with its record.

What was not run: the rebuild's databases were not examined here, so the
position of ``ready_enable`` against its leaf buffer is not known.
