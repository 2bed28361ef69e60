Hand-off views of the top of runs/top_route_10.rst and the bank of runs/bank_signoff_4.rst
==========================================================================================

The first run of ``make handoff`` (``flow/handoff.mk``) wrote the hand-off
views from the final files of the top of ``runs/top_route_10.rst`` (RTL of
commit 13bde17, flow of commit cca9846) and of the bank of
``runs/bank_signoff_4.rst``, and from the power and IR results of the two
recorded sign-off runs of those databases. ``build/`` held a later build of
the top at the time, so ``BUILD`` named a folder whose ``prf/``,
``prf_bank/`` and ``signoff/`` held those runs' files, at 4 threads::

    make handoff BUILD=FOLDER NUM_CORES=4
    make handoff-pictures BUILD=FOLDER

From an empty hand-off folder the run took 990 s. The layout stages did not
run, and a second ``make handoff`` reran no step.

==================================  =====================================================  ========
step                                work                                                   time
==================================  =====================================================  ========
inputs, copies, manifest            sha256 of 23 final files, GDS and chain copies         15 s
netlists                            both levels, with and without physical cells           12 s
SPEF                                one corner, copied                                     0 s
SDC                                 four modes at each level, one session each             269 s
top timing views                    SS, TT and FF, one session each                        250 s
top abstract                        ``write_abstract_lef`` and the abstract check           13 s
view timing                         the top's own timing at SS, TT and FF                  157 s
block chains                        both netlists traced, description written              12 s
shift IR                            ``flow/checks/shift_ir.sh`` on both levels             255 s
IR maps                             16 tables and pictures, summary                        7 s
==================================  =====================================================  ========

Views
-----

=======================  ===========================================  ===========================================
view                     top                                          bank
=======================  ===========================================  ===========================================
abstract                 499.716 x 129.6 um, 999 signal pins, VDD 49  103.95 x 70.74 um, 316 signal pins, VDD and
                         and VSS 50 shapes on M9, obstructions on     VSS 13 shapes each on M6, obstructions on
                         15 layers                                    12 layers
netlist                  39,492 instances (39,486 cells, 4 banks,     25,523 instances (25,521 cells, 2 macros)
                         2 context macros)
physical netlist         815,567 instances, 776,075 of them fill,     110,632 instances, 85,109 of them fill,
                         decap and tap                                decap and tap
SPEF                     40,890 nets                                  25,333 nets
SDC                      3,463 to 7,427 lines, 1,970 port delays      1,081 to 1,083 lines, 630 port delays with
                         with a reference pin in func                 a reference pin in func
mean ``clk`` arrival     471.3 ps at SS, 365.0 at TT, 301.9 at FF     the bank's own views
=======================  ===========================================  ===========================================

The top's timing views give setup times to 397 inputs and hold times to 395,
each for a rising and a falling input, clock-to-output to 580 outputs, and
the clock tree paths of ``clk`` and ``test_clk``. Each took 79 to 91 s.

View check
~~~~~~~~~~

From ``build/handoff/prf_view_check.txt``, the block's figure less the
view's, in ps:

======  ===============  ====  ===============  ===================
corner  check            arcs  worst            at
======  ===============  ====  ===============  ===================
SS      setup            758   0.0              ``rd4_req_addr[5]``
SS      hold             758   0.0              ``wr1_data[36]``
SS      clock-to-output  1160  +24.4 (3.7%)     ``rd4_rsp_data[40]``
TT      setup            758   0.0              ``wr0_addr[6]``
TT      hold             758   0.0              ``wr2_data[11]``
TT      clock-to-output  1160  +18.4 (3.7%)     ``rd4_rsp_data[40]``
FF      setup            758   0.0              ``wr1_data[16]``
FF      hold             758   0.0              ``wr1_data[6]``
FF      clock-to-output  1160  +15.2 (3.7%)     ``rd4_rsp_data[40]``
======  ===============  ====  ===============  ===================

Setup and hold agree within 0.001 ps. The clock-to-output difference is
the delay of the block's own output wire, which the view's load table takes
for the chip's: the output driver of ``rd4_rsp_data[40]`` reaches the pin
over a long net. ``rst_n``, ``test_rst_n`` and ``scan_in`` were not compared,
for the reasons the report gives.

The first session of the check read the SDC's input loads, and setup read
8 to 13 ps later in the block than in the views, the driver's delay into the
4 fF that ``write_timing_model`` sets aside. The check now leaves them out.

Chains and IR
~~~~~~~~~~~~~

The chains of both netlists agree with both descriptions: 16 chains of
1,377 or 1,378 cells, 22,046 in all (3,966 of the top's and 4 x 4,520 in the
banks), 16 lockup latches, no inverter on a chain wire, so chains 0 and 8
invert.

==========  ========  ======================  =======================  ======================================
level       workload  VDD at 1.25 x           VSS at 1.25 x            origin
==========  ========  ======================  =======================  ======================================
top         func      11.08 mV, 1.582%        11.68 mV, 1.669%         sign-off, 9.344 mV at 1.0 x 73.86 mW
top         shift     4.07 mV, 0.582%         3.58 mV, 0.512%          ``shift_ir.sh``
bank        func      2.06 mV, 0.294%         1.93 mV, 0.276%          sign-off, 1.645 mV at 1.0 x 12.81 mW
bank        shift     0.37 mV, 0.052%         0.40 mV, 0.057%          ``shift_ir.sh``
==========  ========  ======================  =======================  ======================================

Every map is within its level's share (2.25% and 0.75%). At 1.0 times the
power the worse of each level's two functional tables equals its run's
``ir_drop_mv``, which the map step checks.

``signoff run signoff/prf_bank.toml --only power,ir -j 4`` was also run on
the same bank with the configuration of commit 4b227b7, the checkpoint
window: 13.58 mW and 1.675 mV (0.239%) at 1.0 times the power, in 228 s. It
was not used for the maps, because the top's functional map counts each bank
at the 12.81 mW of the recorded run.

Failing cases
-------------

Each check of the hand-off was run once on a bad input and failed.

The first ``make handoff`` found the bank's sign-off results missing from the
folder and stopped before any step::

    handoff: missing FOLDER/signoff/prf_bank/ir/VDD.voltage.csv (make signoff, or signoff run signoff/prf_bank.toml --only power,ir --out FOLDER/signoff/prf_bank)
    handoff: FAIL 3 final files missing; the hand-off builds no layout, run the commands above first

``tests/cases/view_setup_moved.sh`` moves the first setup time of a view by
30 ps. On the FF view::

    tests/cases/view_setup_moved.sh FOLDER/handoff/prf/prf_ff.lib cases/prf_ff_moved.lib
    python3 flow/scripts/handoff_view_check.py --level prf --load 4.0 --setup-hold-ps 1 --clock-to-output-pct 5 \
      --report cases/view_check.txt ff:cases/prf_ff_moved.lib:FOLDER/handoff_work/prf_timing_ff.tsv
    view_check: FAIL ff: setup of cmd_valid rise is -49.4 ps in the block, -19.4 ps in the view

``tests/cases/lef_no_supply.sh`` drops the VDD pin from an abstract::

    tests/cases/lef_no_supply.sh FOLDER/handoff/prf/prf.lef cases/prf_no_vdd.lef
    python3 flow/scripts/handoff_lef.py cases/prf_no_vdd.lef FOLDER/prf/final.v --macro prf --supply-layer M9 --top-layer M7
    lef_check: FAIL no supply pin VDD

``tests/cases/chains_cell_dropped.sh`` drops the last cell of the bank's
segment 0 from its description and lowers the count to match::

    tests/cases/chains_cell_dropped.sh FOLDER/prf_bank/scan_chains.txt cases/bank_chains.txt
    python3 flow/scripts/handoff_chains.py FOLDER/prf/final.v FOLDER/prf_bank/final.v FOLDER/prf/scan_chains.txt \
      cases/bank_chains.txt cases/chains.txt
    handoff_chains: FAIL bank description: segment 0 has 1129 cells in the description, 1130 traced

``tests/cases/ir_table_scaled.sh`` scales every node's drop of a sign-off
table by 0.9, as another run's table would read::

    tests/cases/ir_table_scaled.sh FOLDER/signoff/prf_bank/ir/VDD.voltage.csv cases/VDD.voltage.csv VDD
    python3 flow/scripts/handoff_ir.py --out cases/ir --lef prf_bank:FOLDER/handoff/prf_bank/prf_bank.lef \
      --limit prf_bank:0.75 --bin prf_bank:1 --report prf_bank:FOLDER/signoff/prf_bank/report.json \
      --map prf_bank:func:VDD:1.25:cases/VDD.voltage.csv --map prf_bank:func:VSS:1.25:FOLDER/signoff/prf_bank/ir/VSS.voltage.csv
    handoff_ir: FAIL prf_bank: the tables give 1.545 mV at 1.0 times the power, FOLDER/signoff/prf_bank/report.json 1.645 mV

``tests/cases/rules_two_corners.sh`` repeats the extraction rules' density
model as a second corner::

    tests/cases/rules_two_corners.sh $PLATFORM_DIR/rcx_patterns.rules cases/two_corners.rules
    bash flow/scripts/handoff_spef.sh cases/two_corners.rules FOLDER/prf_bank/final.spef cases/prf_bank.spef
    handoff_spef: FAIL cases/two_corners.rules holds 2 process corners; extract each one for the hand-off

Not run
-------

``make handoff`` on the ``build/`` of a clean checkout after ``make signoff``.
The written SDC files were not read back in another session, the top's views
were not written in bist, shift or capture, and neither the physical netlists
nor the views were used in an LVS or a timing run of their own.
