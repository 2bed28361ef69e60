SLVT share at placement
=======================

Synthesis maps with ``ASAP7_USE_VT = LVT RVT SLVT``, and abc chose SLVT for
36.7% of the bank's cells and 42.7% of the top's. Many of them were buffers,
which the flow removes before placement, and the first placed databases still
failed the floorplan check at both levels::

    FAIL: SLVT 6850 of 22970 cells, 29.8%, at most 25%
    FAIL: SLVT 11331 of 38121 cells, 29.7%, at most 25%

Timing did not need them, because the bank had 149 ps of slack. The global
placement stage now swaps every SLVT cell to its LVT twin (same footprint, so
``swapMaster`` serves) and keeps SLVT out of the placer's and
``repair_design``'s buffering. ``repair_timing`` in the resize stage may use
SLVT again where a path needs it.

========== ============ =========== ============ ===========
level      SLVT before  WNS before  SLVT after   WNS after
========== ============ =========== ============ ===========
prf_bank   29.8%        +149.1 ps   0.0%         +140.0 ps
prf        29.7%        +3.7 ps     0.5%         +0.6 ps
========== ============ =========== ============ ===========

At the top ``repair_timing`` resized 224 cells by Vt, which left 210 SLVT
cells. Hold was not changed (+28.7 ps and +38.7 ps with ideal clocks).
