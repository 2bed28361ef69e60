Flow checks on bad inputs
=========================

The global placement stage stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply, and the
floorplan check stops on a database that breaks the floorplan. Each was shown
once on a broken copy in ``build/flow_ci/``, with the bank's scripts
unchanged.

===================================== ===================================================================== ======
input                                 message                                                                status
===================================== ===================================================================== ======
SDC with every set_output_delay cut   ``check_setup: not accepted: There are 198 unconstrained endpoints.``   1
SDC with a false path to mnt_swap_dta ``[WARNING STA-0366] port 'mnt_swap_dta*' not found.``                  1
east macro moved onto the west one    ``macros u_ckpt_ram0/u_regfile and u_ckpt_ram1/u_regfile overlap``      1
VDD pin of one cell disconnected      ``1 supply pins unconnected, such as _09374_/VDD``                      1
placed copy, east macro lifted 10 um  ``3 floorplan checks failed on build/flow_ci/check/moved_macro.odb``    1
and mirrored
===================================== ===================================================================== ======

The floorplan check listed these items on the moved macro::

    FAIL: u_ckpt_ram1/u_regfile in the core's south east corner
    FAIL: u_ckpt_ram1/u_regfile pins face west, to the entry array
    FAIL: no cell within 2.16 um of a macro (456 found)

The check also failed on the good databases at first, on the SLVT share (see
the record of the SLVT share) and twice on itself: a buffered scan enable
counted as many nets, and a self-looped SI behind a repair buffer counted as
stitched. Both now trace through buffers to the driving pin.

Keep-outs before legalization
-----------------------------

``make ci-flow`` checks the bank's global placement, and failed there::

    FAIL: no cell within 2.16 um of a macro (139 found)

Of these, 128 were the ties on the macros' write masks, which
``repair_tie_fanout`` places beside their pins. Placement blockages over each
macro and its halo changed nothing, because the global placer treats a
blockage as density and leaves small cells in it. Detailed placement moves
them out along the cut rows, and the placed bank has none. The check now
holds a global placement to the keep-out itself (a blockage over every macro
and halo, and no row inside one) and judges cell positions only after
legalization. It says so in its output::

    skip: cells in a halo, not judged before legalization

``make ci-flow`` then passes in about three minutes from an empty build
folder (synthesis 36 s, the stages to global placement 117 s, the check 20 s).
