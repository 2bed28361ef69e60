Hand-off views of the signed-off top
====================================

``make handoff NUM_CORES=4`` ran on the build of ``runs/top_route_11.rst``
(route 15, SIGNOFF PASS) with the bank of ``runs/bank_signoff_4.rst`` and
their sign-off reports (``bank-signoff-8`` and ``top-signoff-15`` in
``runs/runs.csv``), at commit 36753e4 with a clean tree. It took 981 s and
wrote 51 views from 23 final files::

    handoff_manifest: 51 views from 23 final files, commit 36753e408d30, tree clean

Every check of the target passed. The top's Liberty views agree with the
routed block's own timing on setup and hold, and read clock-to-output early
by at most 3.7% (``rd4_rsp_data[37]``), within the SDC's 5% derate::

    view_check: ss      clock_to_output   1160     +22.6 (+3.7%)   rd4_rsp_data[37] rise         0
    view_check: ff      clock_to_output   1160     +13.7 (+3.6%)   rd4_rsp_data[37] rise         0

The block's chains trace as 16 chains of 1,377 to 1,378 cells (22,046 in
all, 3,966 in the top and 4 x 4,520 in the banks) with 16 lockup latches, in
agreement with both descriptions. The IR maps at 1.25 times the power of
each workload:

=====  ==========  ========  ========  ======
level  workload    VDD       VSS       share
=====  ==========  ========  ========  ======
top    functional  1.678%    1.775%    2.25%
top    shift       0.486%    0.505%    2.25%
bank   functional  0.299%    0.280%    0.75%
bank   shift       0.052%    0.057%    0.75%
=====  ==========  ========  ========  ======

The functional maps scale sign-off's solved drop on the checkpoint peak
window by 1.25, and the bank's uses its sign-off on that window (13.58 mW).
The pictures in ``doc/images/`` (``make handoff-pictures``) were written
from this run. The views come from a build whose stamps were renewed by
hand (``runs/top_route_11.rst``), not from a clean ``make signoff``.
