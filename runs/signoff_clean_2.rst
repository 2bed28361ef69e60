The second clean ``make signoff``, of commit a7360d4
===================================================

``make signoff`` ran on a fresh clone of commit a7360d4, with an empty
``build/`` (a plain folder in the clone), at 8 threads for the layout and 4
for the steps beside it::

    make signoff NUM_CORES=8 SIDE_CORES=4

It started at 05:37. The bank was laid out, signed off and recorded; the
top's layout stopped in its ECO at 09:11, so the top was not signed off and
the project's checks did not run. The run was stopped at 09:19, while the
script's next step (the top's layout picture, which makes the top's final
database) was running the top's ECO again. Its ``runs/signoff.csv`` holds
only the bank's new figures and was not committed.

Results of the steps that ran
-----------------------------

=================  ======  ================================================
step               result  figures
=================  ======  ================================================
bank-layout        pass    6,422 s of stages (detailed route 3,488 s, ECO
                           2,460 s)
bank-views         pass    about 100 s (abstract, SS, TT and FF views)
signoff-prf_bank   PASS    27 passed; setup +77.0 ps at SS, hold +8.0 ps at
                           FF, 13.58 mW, IR 0.239%, 25,584 placed cells
top-layout         FAIL    the ECO's first round left 193 routing markers
=================  ======  ================================================

The bank's ``signoff run --release -j 4`` on the run's files, with the bank's
new figures in ``runs/signoff.csv``, passed: ``SIGNOFF PASS prf_bank: 28
passed``, ``record`` 56 of 56 items within 2%.

The top's stages before the ECO, against the first clean run
(``runs/signoff_clean_1.rst``), as each stage's two-corner report gave them:

====================  ==========================  ==========================
stage                 first clean run (d1d2db8)   this run (a7360d4)
====================  ==========================  ==========================
clock tree            setup -8.5 ps SS,           setup -1.4 ps SS,
                      hold +11.4 ps FF            hold +11.3 ps FF
scan stitching        -15.7 ps, +12.0 ps          -6.1 ps, +12.0 ps
global route          -42.6 ps, -36.5 ps          -11.9 ps, -11.9 ps
detailed route        -14.9 ps, -19.4 ps          -36.4 ps, -31.1 ps
====================  ==========================  ==========================

The layout is not the same as the first run's
---------------------------------------------

The layout inputs of a7360d4 are those of d1d2db8; the commits between
changed only the flat timing check, its test cases and the records. The
synthesized netlists of both levels are byte for byte the same in both runs,
and so are the bank's databases up to global placement and sizing. The
first database that differs is the bank's detailed placement
(``placed.odb``), where ``optimize_mirroring`` mirrored 7,767 cells in the
first run and 7,765 in this one, on the same input. Run by hand on this
run's ``resize.odb`` with the stage's script, it mirrored 7,768 cells in
each of three processes; a four-line script without the libraries and SDC
mirrored 7,766 in each of five. The top's databases differ from its first
stage on, since each reads the bank's views. The tool sorts the
nets by their box's wire length alone, starting from an unordered map keyed
on the nets' memory addresses, so nets of equal length are mirrored in an
order that depends on where the process allocated them (OpenROAD pull
request 10573, merged after the installed OpenROAD 26Q2). Every stage after
it differs, and the two runs' figures differ in the table above by up to 30
ps. The same pull request lists a similar order in the resizer's choice of
buffer sizes. The flow therefore does not repeat its layout exactly from
one run to the next, at a fixed thread count or not, and a run's figures are
those of that run.

The ECO's stop
--------------

The top's ECO found 1 setup miss (-36.4 ps at SS), 1 hold miss (-31.1 ps at
FF), 85 slew misses and 122 inputs under the port hold margin, added or
resized 407 cells and routed 802 nets again. The router's first two
iterations left 3,690 and 193 markers. Its third stopped on a scan-enable
pin beside the new cells::

    [ERROR DRT-1231] Pin u_swap_engine/swapin_data\[97\]$_DFFE_PP_/SE does not have access point
    eco: u_swap_engine/swapin_data\[97\]$_DFFE_PP_/SE has no access point, net net11503 and the round's nets routed again

The ECO of a7360d4 then destroyed that net's and the round's wires and ran
``detailed_route`` again in the same session. That second router took
11,398, 1,318, 859, 203 and then 193 markers five times, the last five
iterations in under 10 s each without a change, and the stage stopped as
it must when routing leaves more markers than detailed routing did::

    eco: 193 violations after routing, 0 before
    Error: eco.tcl, 543 eco: detailed routing left 193 violations, more than the 0 before

The 193 are 60 metal spacings, 53 shorts, 39 end-of-line keep-outs, 37 cut
spacings, 3 end-of-line spacings and a cut short, on M2 to M6, spread over
the read path's and the swap engine's nets. The same happened in
``runs/top_route_6.rst``: a retry in the round's own session kept 212
markers, and the same round run from the saved database in a new process
routed to 0.

Correction
----------

``flow/scripts/eco.tcl`` no longer retries the router inside the round's
session. On DRT-1231 the round writes the pin's net to
``eco_reroute_nets.txt`` in the build folder, ends with the status
``retry``, and the stage runs the same round again in a new process from the
same saved database (``detailed_route.odb`` for the first round), where that
net loses its wires with the round's own nets before global and detailed
routing. A round is run at most four times; the file is removed once a round
has routed.

The corrected ECO was run by hand on a copy of this run's build (the
top's stages up to ``detailed_route.odb`` and the bank's final files and
views, unchanged), in a clone of a7360d4 with the new ``eco.tcl``, as the
stage runs it (``openroad -threads 8 -exit flow/scripts/eco.tcl`` with the
stage's environment). The first round repeated the run's repair exactly
(407 cells, 802 nets) and stopped on the same pin after the same 3,690 and
193 markers; the stage then ran it again::

    eco: u_swap_engine/swapin_data\[97\]$_DFFE_PP_/SE has no access point; round 1 runs again with net net11503 routed again too
    eco: round 1 runs again from its saved database (retry 1)
    eco: round 1, 407 cells added or resized, 803 nets routed again
    eco: 0 violations after routing, 0 before
    eco_round1 ss: setup 10.9 ps, hold 31.5 ps
    eco_round1 ff: setup 230.2 ps, hold -13.7 ps
    eco: round 2, setup misses 0, hold misses 1, 0 slew and 0 capacitance misses at the limits, 2 inputs under the port hold margin
    eco: round 2, 51 cells added or resized, 102 nets routed again
    eco: 0 violations after routing, 0 before
    eco_round2 ss: setup 12.3 ps, hold 31.5 ps
    eco_round2 ff: setup 231.5 ps, hold 6.5 ps
    eco: round 3, setup misses 0, hold misses 0, 0 slew and 0 capacitance misses at the limits, 2 inputs under the port hold margin
    eco: round 3, 2 cells added or resized, 4 nets routed again

    eco: 0 violations after routing, 0 before
    eco ss: setup 12.3 ps, hold 31.5 ps
    eco ff: setup 231.5 ps, hold 6.6 ps

The retried round routed to 0 markers in four iterations (3,720, 194, 108,
0), and so did the second and third rounds; the stage ended after the third.
These figures are the flow's two-corner session on the flow's own
extraction. The fill and final stages were then run by hand the same way
(3 min 21 s), and ``signoff run signoff/prf.toml -j 8`` on the copy::

    SIGNOFF FAIL prf (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is +12.3 ps at SS and hold +8.2 ps at FF in sign-off, and ``slack``,
``electrical``, ``drc``, ``lvs``, ``routing`` and the other checks pass
(39,063 placed cells). The two failures come from the copy, not the design:
the bank's sign-off folder (``build/signoff/prf_bank``) was not copied, so
``levels`` found no run that judged the bank's GDS, and the top's power
left out the four banks (26.55 mW against the record's 80.84 mW, which
fails ``record``; the bank's own run read 13.58 mW each). The IR drop of
that run (1.188%) lacks the banks' power too and is not a sign-off figure.

Pictures
--------

The routed bank of this run (``build/prf_bank/final.png`` of the run):

.. image:: ../doc/images/signoff_clean_2_prf_bank_final.png

The top of the copy after the corrected ECO, fill and final stage, drawn by
``flow/scripts/layout_boxes.tcl`` and ``layout_picture.py`` as ``make``
draws ``build/prf/final.png``. It is not the run's own top, which never
reached its final stage:

.. image:: ../doc/images/signoff_clean_2_prf_copy_final.png

Open
----

- The one clean ``make signoff`` that passes both sign-offs and every
  project check is still to be run, now on the corrected ECO. At 8 threads
  it takes about 4 h 10 min without a retry, and each retry of a top round
  adds about 25 minutes.
- The limit of four attempts of a round has not been reached in any run.
- The two inputs under the ECO's port hold margin in round 2 got a delay
  buffer each, and round 3 added one more each before the stage ended.
- The flow's layout does not repeat exactly (``optimize_mirroring``, above),
  so the next run's figures will not be this run's or the first run's.
