The top with one ECO process a round: routed, signed off OPEN on two clock nets
==============================================================================

The top of ``runs/top_route_6.rst`` (RTL of commit 13bde17, bank views of
commit be9d016) had stopped in its ECO's second round. Commit ace7ec0 runs
each ECO round in an OpenROAD process of its own, started from the saved
database and extraction of the round before, and the stage was run again
from the saved detailed routing at 8 threads::

    make NUM_CORES=8 build/prf/eco.odb
    make NUM_CORES=8 build/prf/final.odb build/prf/final.png

The first try stopped three minutes in: sta's slew report names a bank pin
with bare brackets (``u_bank0/wr_data[62]``), and escaping the whole name,
as commit 6fffd88 did, found no pin. Only the instance part is escaped now,
and a port in that report is skipped with a message. The stages before the
ECO are those of ``runs/top_route_6.rst`` (tree +11.1 ps SS, global routing
-34.7 ps SS and -37.0 ps FF hold after repair, detailed routing -79.2 ps SS).

.. image:: ../doc/images/prf_final_route7.png

The picture is this run's final layout (``layout_boxes.tcl`` and
``layout_picture.py`` on ``build/prf/final.odb``, kept as
``doc/images/prf_final_route7.png`` once the top was rebuilt).

ECO
---

Each round routed to 0 markers, the second without DRT-1231::

    eco: round 1, setup misses 1, hold misses 1, 259 slew and 11 capacitance misses at the limits
    eco: round 1, 515 cells added or resized, 974 nets routed again
    eco_round1 ss: setup 8.2 ps, hold 32.8 ps
    eco_round1 ff: setup 190.5 ps, hold -27.8 ps
    eco: round 2, 320 cells added or resized, 625 nets routed again
    eco_round2 ff: setup 190.8 ps, hold -0.9 ps
    eco: round 3, 19 cells added or resized, 37 nets routed again
    eco_round3 ss: setup 8.8 ps, hold 32.8 ps
    eco_round3 ff: setup 190.9 ps, hold 9.0 ps
    eco: round 4, 0 cells added or resized, 0 nets routed again
    stage eco: done in 4660 s

Round 4 found only the two clock pins below over the slew limit, which the
ECO does not buffer, and changed nothing. Round 2 repeated the scratch
session of ``runs/top_route_6.rst`` exactly (2,437, 128, 71 and 0 markers).
Fill and the final stage took 113 s and 46 s.

A copy of the stage was also run on a scratch copy of the bank's detailed
routing at 4 threads, to exercise the round driver there. Its first round
routed its 12 changed cells to 0 markers (eco_round1: +80.2 ps SS, +4.3 ps
FF hold) and wrote the status ``done``; the process then stopped with a
Tcl error from a line of ``eco.tcl`` that had been edited while it ran, so
that run shows the round but not a clean exit. The bank's recorded ECO
database stays that of ``runs/bank_signoff_4.rst``; its stamp was renewed
by hand for the new script, as for the earlier ECO edits.

Sign-off
--------

The first whole run (``signoff run signoff/prf.toml -j 8 --record``, the
rows ``prf:slack`` and ``top_eco`` taken out of the pending list first)
passed slack in all 72 items, and failed four checks::

    FAIL  lvs          6 of 7 items passed, 622 s
            fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 204.631 100.557 um
    FAIL  electrical   21 of 25 items passed, 908 s
            fail slew/shift/SS: 2 pins over; worst u_bank_clock_mux2/u_mux/B1 0.4255 ns (at most 0.32), u_shift_clock_gen/u_shift_gate2/u_icg/GCLK 0.4111 ns (at most 0.32)
    FAIL  drc          2 of 3 items passed, 1438 s
    FAIL  clocks       28 of 32 items passed, 1464 s
            fail slew/func/TT: 122.49 ps (at most 60), u_shift_clock_gen/scan_frame$_SDFF_PN0_/CLK; 15 of 3997 pins over
    SIGNOFF FAIL prf (not signed off): 25 passed; failed: drc, lvs, clocks, electrical

The lost wire is the statement ``NEW M2 ( 204630 100557 ) ( 204633 * 0 )``
of the net that had met DRT-1231 in ``runs/top_route_6.rst``.
``def_tails.py`` dropped its 3 nm tail and left a single point, which
KLayout does not draw. Commit fb70e68 keeps a tail that is a route
statement of its own (3 on this top, 8 on the bank, whose DEF then passes
through unchanged) and lists the script as an input of both final stages.
The final stage ran again, and the electrical and clock misses went into
the pending list as ``prf:electrical`` and ``prf:clocks``. The second whole
run, with ``-j 6 --record``::

    PASS  lvs          7 of 7 items passed, 685 s
    OPEN  electrical   21 of 25 items passed, 1230 s
    PASS  slack        72 of 72 items passed, 1236 s
    OPEN  clocks       28 of 32 items passed, 1805 s
    PASS  drc          3 of 3 items passed, 2060 s
    SIGNOFF OPEN prf (not signed off): 27 passed; open: clocks, electrical

Worst slack by mode and corner, from the run's ``setup.rpt`` and
``hold.rpt``:

=============  ============  ============  ============  ============
mode           setup, SS     setup, FF     hold, SS      hold, FF
=============  ============  ============  ============  ============
func, bist     +8.8 ps       +191.3 ps     +32.7 ps      +9.8 ps
shift          +34.2 ps      +273.4 ps     +33.5 ps      +9.0 ps
capture        +396.3 ps     +517.6 ps     +33.5 ps      +9.0 ps
=============  ============  ============  ============  ============

Shift and capture hold from the functional inputs, -577.8 ps on the top of
``runs/top_route_5.rst``, no longer exists: the inputs are held at 0 in test
mode. Other figures from the run's report: 33,179 cells at synthesis,
42,910 placed, 112,636 over both levels, cell area 4,985.2 um2, 74.9 mW,
wire length 657,780 um.

Project checks
--------------

On this run's final databases and the bank of ``runs/bank_signoff_4.rst``:

=============  =====================================================================  ======
check          result                                                                 status
=============  =====================================================================  ======
hold_buffers   bank 4.32%, top 10.00% (6,803 buffers, 498.5 of 4,985.2 um2)           FAIL
slvt_share     bank 0.5%, top 1.9%                                                    PASS
chains         16 chains of 1,377 or 1,378 cells, 16 lockup latches                   PASS
scan_shift     4,142 frames, 44,210 scan_out bits, 110,230 cell checks                PASS
shift_skew     143.6 ps (group 4, SS; scan_lockup_3 at 940.7 ps), limit 100 ps        FAIL
shift_ir       top 0.565% at 1.25 times the shift power (limit 2.25%)                 PASS
reset_xsim     23 control outputs known in every sample                               PASS
flat_timing    setup +0.6 ps at SS; hold -14.4 ps at FF in func and bist; 2 pins      FAIL
               over the slew limit at SS (the two of sign-off's electrical check)
=============  =====================================================================  ======

Flat timing's hold miss runs from ``wr1_data[44]`` into
``u_datapath/u_write_path/g_port[1].data[44]``. The port budget is taken
from the mean clock arrival at the registers, which in the flat design
includes the banks' 18,080 registers (about 283 ps at FF) and at the top
alone only its own (the capturing register sees 379.8 ps)::

     283.3  283.3   clock network delay (propagated)
       0.0  283.3 v input external delay
     ...
     379.8  379.8   clock network delay (propagated)
             -14.4   slack (VIOLATED)

Causes
------

Three of the misses come from the clock nets of the shift clock generator,
which the placer put at x = 105 to 115 um on this top (x = 20 to 30 um on
the top of ``runs/top_route_5.rst``):

- ``shift_clk[2]`` runs 114 um from its ICGx1 to bank 2's multiplexer with
  no buffer. The tree's clock-net repair buffered only the longer nets to
  banks 3 and the top. The wire-bound arrival was balanced at SS (group 2
  at 761.8 to 797.3 ps, as group 0) but came early at FF (394.5 ps against
  426.8 to 461.9 ps for the other groups, shift_skew).
- The flow times capture paths with all five shift clocks on one edge, so
  the banks' early arrival at FF became hold misses into the top's
  registers. Before repair at global routing the worst were::

      Startpoint: u_bank2 (rising edge-triggered flip-flop clocked by shift_clk2)
      Endpoint: u_datapath/u_read_path/g_port[5].u_rsp_buffer/queue[203]$_DFFE_PP_
      Path Group: shift_clk4   Corner: ff   -73.2   slack (VIOLATED)

  Hold repair there, with 2,990 endpoints short, took the top's hold
  buffers from 3,199 after scan stitching to 6,336 (counted by name in each
  stage's database; the log's RSZ-0032 line reads 43). Chains from bank
  outputs count 2,108 buffers here against 1,095 on the earlier top.
- Three of the generator's fifteen test_clk registers (``u_reset_sync``
  and ``scan_frame``) stand at the die's west edge, 110 um from the other
  twelve, and the ECO's one test clock buffer between them gave 122 ps of
  slew at TT.
- The lockup latches of bank 0 take their clock through a BUFx4 beside them
  from a leaf buffer 80 um away: 95 ps in that buffer at SS, so the latches
  come 144 ps after the group's earliest register.

Commit e438feb changes the tree and stitching stages for these: each shift
clock leaves its gate through a buffer beside it, test_clk registers more
than 20 um from the gates are moved beside them, and the lockup latches'
buffer hangs on the net above their leaf buffer. The top rebuilt from the
tree with it is recorded in ``runs/top_route_8.rst``, where the banks' early
shift clocks at FF turn out to be not only bank 2's.

Open
----

- Sign-off's electrical and clocks checks on this top (pending rows above).
- The project's hold-buffer, shift-skew and flat-timing checks (pending
  rows ``hold_buffers``, ``shift_skew`` and ``flat_timing``).
- The tree balances the banks' pins against the top's registers at SS
  alone; the FF latencies are not balanced, which the capture-mode hold
  repair pays for.
