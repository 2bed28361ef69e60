Functional inputs in capture mode
=================================

In ``shift`` and ``capture`` the limits hold every port, functional pins
included, to 3.2 ns of the 8 ns frame against the pin, with a minimum input
delay of 0. In ``capture`` the scan enable is free, so each functional input
is timed into its register on ``shift_clk4``. This record measures that hold
check, and the functional setup slack that would have to pay for a fix, on
the top's routed database of ``runs/top_route_1.rst`` (flow of 7f84991, the
previous bank views), with its own SPEF, one corner a session::

    LEVEL=prf BUILD_DIR=build/prf SDC=constraints/prf.sdc SIGNOFF_MODE=capture CORNER=FF \
      openroad -threads 2 -exit capture_inputs.tcl

The script opens ``detailed_route.odb``, reads ``detailed_route.spef`` and
the SDC of the mode, and reports the paths from the functional inputs
(``rd*_req_*``, ``rd*_rsp_ready``, ``wr*``, ``cmd_*``, ``rsp_ready``)::

    source flow/scripts/open.tcl
    read_libraries $::env(CORNER)
    open_stage detailed_route
    set_parasitics
    read_clocked_constraints [list read_spef $build/detailed_route.spef]
    set ins [get_ports {rd*_req_valid rd*_req_addr* rd*_rsp_ready wr*_valid wr*_addr* wr*_data* cmd_valid cmd_data* rsp_ready}]
    report_checks -path_delay min -from $ins -group_path_count 3 -format full_clock_expanded
    # func: -path_delay max, and the slack of each of 3,000 endpoints

Results
-------

=====================================  ==========  =======================
check                                  corner      result
=====================================  ==========  =======================
hold from functional inputs, capture   FF          -399.1 ps, and all of
                                                   the 2,000 endpoints
                                                   listed below 0
hold from functional inputs, capture   SS          -586.9 ps
setup from functional inputs, func     SS          worst +8.8 ps, 100th
                                                   +72.6 ps, median +156.1
                                                   ps of 3,000 endpoints
=====================================  ==========  =======================

The worst hold path at FF is an ordinary command input. The data reaches the
register 127 ps after the edge, through the input buffer, two hold buffers
that the flow added for ``func`` and one gate. The capture clock reaches the
same register 523 ps after the edge at the ``test_clk`` pin::

     37.5   37.5 ^ test_clk (in)
     19.4   57.0 ^ u_shift_clock_gen/u_shift_gate4/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
     35.6  243.6 ^ u_top_clock_mux/u_mux/Y (AO22x2_ASAP7_75t_R)
    ...
     68.2  522.0 ^ clkbuf_leaf_115_clk_top/Y (BUFx8_ASAP7_75t_L)
      1.0  522.9 ^ u_cmd_unit/opcode[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
            526.3   data required time
            127.2   data arrival time
           -399.1   slack (VIOLATED)

Diagnosis
---------

The capture clock's latency is the shift clock's path to the top's
multiplexer (its generator stands at the west end, and bank 3's clock runs
the block's width) plus the top's own tree of seven levels, balanced against
the banks' registers so that paths between the levels close on one edge.
Without any balancing buffer the tree alone is about 215 ps at FF. A hold fix
at the pins needs about 400 ps at FF on every functional input, roughly
750 ps at SS, and the functional input budgets leave at most 156 ps at SS on
half of those endpoints. No placement of delay cells closes both.

The requirements give the scan pins 3.2 ns of the 8 ns shift period and set
the functional pins' budgets on the core clock. The limits' entry for every
port in ``shift`` and ``capture`` against the pin goes further than that for
the functional inputs, so the top's slack check kept this hold miss as a
pending row with that reason (``runs/top_route_5.rst``: -577.8 ps at SS and
-362.9 ps at FF on 3,177 endpoints in the routed top of flow b6bd749).

Fix
---

Commit 13bde17 holds every functional input at 0 behind its pin while
``test_mode`` is high: each is ANDed with ``~test_mode`` in ``prf.sv``
before it reaches the datapath or the command unit (Interface, section Scan).
In the scan modes the case analysis on ``test_mode`` then makes every one of
those gates constant, so no path runs from a functional input to a register,
and the pins are still held to the limits' 3.2 ns in the SDC. On the top's
synthesized netlist of that commit, one corner (FF) a session::

    LEVEL=prf BUILD_DIR=build/prf SDC=constraints/prf.sdc SIGNOFF_MODE=MODE CORNER=FF \
      openroad -threads 2 -exit synth_inputs.tcl

    # reads 1_synth.v, links prf, reads the SDC, then for each of the 394
    # functional inputs: find_timing_paths -from $port -path_delay min_max

==========  =================================================
mode        paths from the 394 functional inputs
==========  =================================================
capture     0
shift       0
func        758 (one setup and one hold path from each input
            that reaches a register; the 15 unused command
            bits reach none)
==========  =================================================

The gates cost the functional inputs one AND2 each. On the previous routed top
the inputs' setup slack at SS was +18.6 ps at worst (``wr1_addr[3]`` into
``g_port[1].waiting``), +77.6 ps at the tenth percentile and +249.2 ps at the
median of 379 inputs (``inputs.tcl`` on ``final.odb`` with ``final.spef``,
func at SS).

The bench checks the rule in its scan run (``tb/plan.rst``): random traffic
with every valid and ready high in test mode brings no response in capture
frames after a reset, and responses held into a capture-only stretch stay
put while no write lands. Copies of ``prf.sv`` without the gate on
``wr_valid[0]``, ``cmd_valid`` or ``rd_req_valid[3]`` fail that run.
