The bank from an empty build folder
===================================

The bank was built and signed off from a clean checkout of commit 251e6c5
with an empty ``build/`` and no stage stamp carried over, at 6 threads,
while the top was worked on beside it::

    make route-bank NUM_CORES=6
    make views-bank build/prf_bank/final.png NUM_CORES=6
    signoff run signoff/prf_bank.toml -j 6 --out build/signoff/prf_bank

All three steps passed. The sign-off ended in SIGNOFF PASS, 28 passed (the
lock check does not apply outside the project's own folder). Its figures
against the bank built step by step and signed off in the working build
(``runs/bank_signoff_4.rst``, repeated with the bench of commit 4b227b7 as
``bank-signoff-8`` in ``runs/runs.csv``):

==================  ===================  =====================
figure              clean, 6 threads     working build, 8
==================  ===================  =====================
setup, SS           +79.0 ps             +79.5 ps
hold, FF            +2.7 ps              +4.3 ps
placed cells        25,584               25,521
cell area           3,614.8 um2          3,611.0 um2
wire length         212,938 um           213,176 um
power               12.81 mW             13.58 mW
IR drop             0.235%               0.239%
==================  ===================  =====================

The router's results depend on the thread count, so the two databases
differ slightly. The power differs because the working build's sign-off
judges the checkpoint peak window of the later bench (``runs/power_peak.rst``)
and the clean one the whole workload run of commit 251e6c5.

The stage times show where a clean ``make signoff`` spends its hours. The
bank's detailed routing took 6,018 s and its ECO 4,148 s, of which 65
minutes were the router's passes over the whole bank after 15 cells had
changed for slew (iteration 0 found 602 markers, iteration 6 none). Every
other stage took under 4 minutes, the views about 100 s and the sign-off
455 s. At 8 threads the bank's detailed routing took 82 minutes in
``runs/bank_signoff_4.rst``.

==================  ==========
step                time
==================  ==========
synthesis to tree   under 4 min
global route        194 s
detailed route      6,018 s
ECO                 4,148 s
fill and final      41 s
views               108 s
sign-off            455 s
==================  ==========
