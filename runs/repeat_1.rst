Repeat of the flow, stage by stage
==================================

The flow is to write the same layout for the same commit. Each stage was
run twice from the same input, in two processes and two checkout paths at
8 threads, and the two build folders were compared with
``make compare-builds`` (``flow/scripts/compare_builds.py``), which writes
each stage's database as DEF and Verilog and compares them, with the SPEF
files that the stages extract, apart from the SPEF's date line.

Mirroring
---------

The first stage that differed between runs of one commit was the bank's
detailed placement: ``optimize_mirroring`` mirrored 7,765, 7,766 or 7,767
cells of the same ``resize.odb`` (runs/signoff_clean_2.rst,
runs/rebuild_release_1_1.rst). The tool sorts nets by the length of their
box starting from a map keyed on memory addresses, so nets of equal length
are visited in an order that changes from one process to the next.
``flow/scripts/detail_place.tcl`` now mirrors the cells itself: each
movable cell, in name order, flips about its vertical axis when that
narrows the boxes of its nets (nets of more than 64 pins aside). It reads
only the database, so the order and the result are fixed.

Both versions were run on the ``resize.odb`` of release 1.1
(runs/signoff_clean_3.rst) in two processes and two folders each:

=====  ============================  ===============  =============  ===================
level  version                       mirrored cells   HPWL after     the two processes
=====  ============================  ===============  =============  ===================
bank   ``optimize_mirroring``        7,766            103,647.4 um   not compared
bank   name order                    6,084            103,654.4 um   same DEF and netlist
top    ``optimize_mirroring``        14,108           470,293.1 um   not compared
top    name order                    12,237           470,240.3 um   same DEF and netlist
=====  ============================  ===============  =============  ===================

Both start from 104,810.6 um (bank) and 473,357.6 um (top) after
legalization. The cost is 7.0 um of HPWL in the bank (0.007%), and the top
gains 52.8 um; the timing of the later stages was not compared.

Stages
------

Bank, flow of commit 2d52207 (``optimize_mirroring``), from an empty
build/ in ``detC`` and ``detD``: every stage from synthesis to detailed
routing wrote the same DEF and netlist in both folders, and detailed
routing the same SPEF. Both placements mirrored 7,766 cells, so this pair
did not show the mirroring's difference. The detailed routing of ``detD``
was stopped by the machine running out of memory while both levels routed
side by side, and ran again from the same input; it took 6,890 s and
``detC``'s 9,056 s, against 3,576 s in release 1.1, since both shared the
machine with other routing, and both ended with 0 violations. In the ECO
both folders' round 1 buffered the same 10 nets, changed the same 85 cells
and stopped in detailed routing on the same pin, whose access point the new
cells had taken::

    [ERROR DRT-1231] Pin g_entry\[15\].g_present.u_entry/shadow\[41\]$_DFF_P_/SI does not have access point

The ECO's databases were not compared, since the runs did not end within
the session of this record.

Top, flow of commit e76f6e0 (name-order mirroring), from an empty build of
the top in ``detA`` and ``detB`` against the same bank views (those of
release 1.1): every stage from synthesis to global routing (synth, scan,
floorplan, pins, macros, tap, pdn, global_place, resize, placed, cts,
stitch, global_route) wrote the same DEF and netlist in both folders.

The script fails when a stage differs: run between ``detC`` and release
1.1's build folder, whose bank mirrored 7,765 cells, it printed::

    prf_bank  placed          differs
        def: -    - g_entry\[10\].g_present.u_entry/_134_ INVx1_ASAP7_75t_L + PLACED ( 2970 52920 ) FN ;
    prf_bank  cts             differs
        def: -    - clkbuf_2_3_0_g_entry\[13\].g_present.u_entry\/shadow_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 78786 55890 ) FS ;
        v: - wire \u_maint/net3515 ;
    compare_builds: 2 stages differ, 0 files missing

Other sources looked for
------------------------

The project's Tcl iterates over dicts, which keep their insertion order,
and over the database's own lists, and sorts with ``lsort``. The Python of
the layout stages (``def_tails.py``, ``view_slews.py``) iterates over no
set that reaches an output. New cells take names from the tools' counters,
which follow the database. No stage of the layout has a time-out.
