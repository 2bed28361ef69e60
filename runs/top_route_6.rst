The top rebuilt with its functional inputs held in test mode and slew-indexed bank views
=======================================================================================

Two causes read on the recorded top of ``runs/top_route_5.rst`` were fixed
where they arise, and the top was built again from synthesis at 8 threads::

    make NUM_CORES=8 route-top build/prf/final.png

- Shift and capture hold from the functional inputs (-577.8 ps at SS): every
  functional input is ANDed with ``~test_mode`` at the top (commit 13bde17,
  ``runs/capture_inputs.rst``), so the case analysis of the scan modes leaves
  no path from those pins to a register.
- Flat timing's setup miss into the banks (-24.7 ps against +18.4 ps through
  the views): the bank's views give each input's setup time a table over the
  slew at the pin, 10 to 320 ps, with a 320 ps transition limit on the inputs
  and a 40 fF load limit on the outputs (commit be9d016, Specification,
  section Bank timing views).

.. image:: ../doc/images/prf_placed.png

The picture is this run's placed top (``layout_boxes.tcl`` and
``layout_picture.py`` on ``build/prf/placed.odb``), since the run has no
final layout. The bank itself was not built again. Its views were written anew from its
routed database, one corner a session, in 36 to 41 s each, and its sign-off
was repeated with the new bench (SIGNOFF PASS, 27 passed).

Stage results, in ps, from each stage's log (SS and FF loaded together, as
the flow repairs):

==================  ============  ============  ============  ============
after               setup, SS     hold, SS      setup, FF     hold, FF
==================  ============  ============  ============  ============
tree and repair     +11.1         +37.5         +191.8        +8.4
scan stitching      -38.1         +33.9         +193.0        +12.1
global routing      -34.7         +29.5         +162.2        -37.0
detailed routing    -79.2         +23.7         +190.5        -42.7
ECO round 1         +8.2          +32.8         +190.5        -27.8
ECO round 2         stopped       -             -             -
==================  ============  ============  ============  ============

``runs/top_route_5.rst`` read +4.1, -12.6, -27.0 and +13.4 ps of setup at
SS after the same first four stages. Before its repair, global routing read
-246.4 ps at SS (-65.7 ps on the top of ``runs/top_route_4.rst``), from 56
slew and 18 capacitance misses that repair_design then took up with 101
buffers. The nets into the banks now meet setup times that grow with their
slew, and the bank outputs' 40 fF limit is new. Hold repair on the global
routes inserted 43 buffers for 2,990 endpoints but took most of the stage's
34 minutes, each buffer rerouting its nets.

The worst path after detailed routing ran from the command unit's
``write_block`` register into ``u_bank0/wr_data[62]``, through an
``AOI21x1`` driving 19 fF at 243 ps of slew and two buffers along the band,
and met the bank pin at 125 ps, where the view's setup time is -26.8 ps
(-56.9 ps at 10 ps)::

     1   19.02  242.76  104.77 1293.42 ^ u_datapath/u_write_path/_3194_/Y (AOI21x1_ASAP7_75t_L)
     1   28.22   88.08  102.23 1395.65 ^ place9114/Y (BUFx6f_ASAP7_75t_R)
     1   25.24   95.35  154.65 1550.30 ^ place9113/Y (BUFx5_ASAP7_75t_R)
                124.64   28.73 1579.03 ^ u_bank0/wr_data[62] (prf_bank)
                                -79.18   slack (VIOLATED)

The ECO's first round resized and buffered it to +8.2 ps.

ECO
---

The first ECO run stopped in its second round. The router met a pin
without an access point, and the ECO's handler, which routes that net
again, stripped the escapes from the name that the router prints and found
no instance::

    [ERROR DRT-1231] Pin u_datapath/u_read_path/g_port\[3\].u_rsp_buffer/queue\[43\]$_DFFE_PP_/D does not have access point
    Error: eco.tcl, 245 invalid command name "NULL"

The database holds the escaped name, which a scratch session on the routed
top confirmed, so commit 30e62df looks the instance up by the router's own
name and stops with that name if none is found. ``eco.tcl`` also serves the
bank, and the next ``make`` started the bank's ECO again. That run was
stopped after two minutes and the bank's ECO stamp was renewed by hand,
because the change touches only that handler. The bank's ECO database
stays the one of ``runs/bank_signoff_4.rst``, which an earlier ``eco.tcl``
made, so a clean ``make`` would run the current script on the bank too.
The top's ECO then ran again from its detailed routing and repeated the
first round exactly. In the second round the handler worked::

    eco: u_datapath/u_read_path/g_port\[3\].u_rsp_buffer/queue\[43\]$_DFFE_PP_/D has no access point, net u_datapath/u_read_path/g_port\[3\].u_rsp_buffer/_0414_ routed again

The first attempt had stopped after two iterations (7,140 and 343
markers). The second took over ten minutes for its first iteration and
ended at 212 markers, which its last five iterations did not lower (13,176,
1,684, 1,144, 226, then 212 five times), so the stage stopped as it must
when routing leaves more markers than detailed routing did::

    eco: 212 violations after routing, 0 before
    stage eco: failed with status 1

Of the 212, 88 are shorts, 58 end-of-line keep-outs, 31 cut spacings, 21
metal spacings and 13 end-of-line spacings, 94 of them on M2 and 72 on M3
and M4. They lie in the band just north of the banks (y = 67 to 106 um),
101 of them between x = 300 and 350 um and most others between 150 and 300
um, on the read path's response buffers, the swap engine, the swap bus and
the bank write data beside the rails::

    violation type: Metal Spacing
        srcs: net:swapin_data\[130\] net:VSS
        bbox = (337.3050, 73.9630) - (337.3200, 73.9640) on Layer M3

Results
-------

The top with the RTL of commit 13bde17 and the views of commit be9d016 has
no routed database yet, so it was not signed off and the project's checks
did not run on it. ``make route-top`` stops in the same place on this flow.
The top's recorded sign-off and the figures in the README remain those of
``runs/top_route_5.rst``, on the previous RTL and views.

=========================================  ==========================  ==========================
figure                                     top_route_5                 this run
=========================================  ==========================  ==========================
paths from functional inputs, shift and    hold -577.8 ps SS,          0 paths (synthesized
capture                                    -362.9 ps FF (sign-off)     netlist, FF)
setup after detailed routing, SS           +13.4 ps                    -79.2 ps
hold after detailed routing, FF            -47.1 ps                    -42.7 ps
global route overflow                      0                           0
routing markers                            0 after the ECO             0 after detailed routing,
                                                                       212 after ECO round 2
=========================================  ==========================  ==========================

Open
----

- The ECO's second round must route clean. The retry after DRT-1231 kept
  the first attempt's partial routes, and the markers sit in the band along
  the banks' north edges. A scratch session started from the saved
  database of the first round (``eco.odb`` and ``eco.spef``, copied to a
  scratch folder) with a copy of ``eco.tcl`` whose handler also destroys the
  wires of every net of the round. It repeated the second round's repair
  (320 cells added or resized, 625 nets) and routed it without DRT-1231 to 0
  markers in four iterations (2,437, 128, 71, 0), with +8.8 ps of setup at
  SS, -0.9 ps of hold at FF and 2 slew misses left for the next round. The
  changed handler was therefore not exercised, and the flow is unchanged.
  Starting each round from its saved database, or that handler, is the next
  attempt. Whether the new 40 fF output limit crowds buffers into that band
  was not measured.
- The 15 unused command bits (``cmd_data[8]`` to ``[15]``, ``[20]`` to
  ``[23]``, ``[25]`` to ``[27]``) each leave an AND2 whose output drives
  nothing, because synthesis keeps the hierarchy and the command unit
  ignores those bits. Sign-off's structure check on the routed database of
  this run's detailed routing still counts those pins as unread inputs and
  passes (``--only structure``). The gates cost area only.
- Flat timing, the shift skew, the IR maps and the scan shift simulation
  were not run on this top.


