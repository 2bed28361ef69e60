The top's ECO with extraction apart, and its first open sign-off
=================================================================

The top was taken from the routed database of ``runs/top_route_3.rst``
(stages up to detailed routing unchanged) through the ECO, fill and final
stages again with the flow of commit 726d5c0, at 8 threads::

    make NUM_CORES=8 route-top build/prf/final.png

The ECO now saves each round and extracts the saved database in a process
of its own. It took 84 minutes, and its rounds ended as in
``runs/top_route_3.rst``::

    eco: round 3, setup misses 1, hold misses 1, 16 slew and 0 capacitance misses at the limits
    eco: 0 violations after routing, 0 before
    eco ss: setup -3.4 ps, hold 25.7 ps
    eco ff: setup 172.3 ps, hold 8.7 ps

Commit e021fad then took out the second repair_design of each round, which
changed no cell in this run either (it found 61, 79 and 49 slew misses and
inserted nothing), so the stage's stamp was renewed by hand for that script.

.. image:: ../doc/images/prf_final.png

Whole sign-off
--------------

::

    signoff run signoff/prf.toml -j 8 --out build/signoff/prf_v4

ended in SIGNOFF FAIL only because the pending rows of ``routing``, ``drc``
and ``record`` had nothing left to hold::

    FAIL  routing      6 of 7 items passed, 1672 s
            fail pending/*: nothing fails under the pending row prf:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1798 s
            fail pending/*: nothing fails under the pending row prf:drc: remove the row

The router's checker finds 0 violations on 41,284 signal nets and the deck
0 markers, so the lost patches of ``runs/top_route_3.rst`` came from the
in-session extraction, as supposed there. The three rows were removed, and
the run repeated with ``--record`` (``-j 6``), which wrote the top's rows
into ``runs/signoff.csv``::

    SIGNOFF OPEN prf (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

============================  =========================================================
figure                        value
============================  =========================================================
setup, func and bist, SS      -3.9 ps (hold_young_writes to wr1_ready, 2 endpoints)
setup, shift / capture, SS    +150.8 ps / +341.9 ps
hold, func and bist           +9.6 ps at FF, +25.4 ps at SS
hold, shift and capture       -601.6 ps at SS, -381.6 ps at FF (functional inputs)
clock latency / skew          764.2 ps / 126.3 ps
port skew                     37.4 ps (limit 62.5)
clock slew                    68.9 ps at TT (scan_lockup_3/CLK, limit 60)
slew                          16 pins, worst 0.364 ns at u_read_path/_11600_/A (0.32)
power                         73.85 mW
IR drop at the bump points    1.907% on VDD (13.3 mV at u_bank0), VSS 1.80%
routing, drc, lvs             0 router violations, 0 deck markers, lvs passes
cells                         39,846 placed, 112,247 over both levels
die                           499.716 x 129.6 um, 64,763 um2, utilization 60.2%
wire length                   638,411 um, 461,748 vias
============================  =========================================================

Open
----

The open items stand in ``signoff/pending`` with these figures. Their
causes were read on this database:

* ``wr1_ready``: its register is clocked at 565.1 ps at SS, 36 ps after the
  port register that the output budget counts from. Three rounds of setup
  repair left it 3.4 ps short in the ECO's own timing.
* The lockup latches of each bank hang on a leaf net of the top's tree
  whose buffer stands up to 80 um away (bank 0's latches at the die's west
  edge, its leaf buffer at x = 82 um).
* The 16 slew pins lie on five nets: one driven by a hold buffer of the
  first round (BUFx3), one by a repair buffer, and three by bank read-data
  outputs, each with loads across 65 um of the band. repair_design found
  them in the third round and left them, because its own wire estimate sees
  no miss.
* IR: the bank's current enters its M6 pins (0.288 um wide) between the
  M7 straps, 10.8 um apart, and the bank read 13.3 mV against 7.3 mV at
  the top's worst cell. In a trial analysis of this database (sign-off's
  solver, instance powers and sheet resistances in a scratch OpenROAD
  session, not a project check), M7 straps twice as dense over the banks
  brought VDD to 1.28% and VSS to 1.57%, and with M8 and M9 straps
  alternating every 5 um in place of the M8 straps at fill, to 1.16% and
  1.30%. Feeding each bump over 16 um of its M9 strap instead of one point
  gave only 1.67% on VDD.

Flat timing and slew across the hierarchy
-----------------------------------------

The project's checks ran on this top with the signed-off bank. All passed
but ``flat_timing``: func setup -41.1 ps at SS on swapin_valid into
u_bank0/write_request_data[36], against +41.5 ps through the bank's view
on the same path. Through the view the top's wire reaches
``u_bank0/wr_data[36]`` with 472 ps of slew at SS, and the view's pins carry
no transition limit, so neither the flow nor sign-off flags it. Flat, the
bank's first cell on that pin (``hold4783``, a BUFx2) takes 261 ps with its
wire, about 83 ps more than the view's setup arc allows for.

``flow/checks/flat_timing.sh`` now also counts the pins over their slew
limit in the flat netlists, and fails on any. On this top (func and shift
only)::

    flat_timing: func     SS          -41.1       27.9          0        109
    flat_timing: func     FF          155.2       -5.5          0         15
    flat_timing: FAIL worst setup -41.1 ps, hold -601.6 ps, slew misses 109 at most, over 4 runs, clocks propagated

82 of the 109 are the first cells behind bank input pins (worst 597 ps at
u_bank1/hold4747/A), 23 are the sign-off's 16 and their neighbours in the
read path, and 4 are swap engine inputs.
