Bank clock tree and routing, first pass
=======================================

The bank went from ``placed.odb`` through the new stages ``cts``, ``global_route`` and ``detailed_route`` (commit b37657a, 8 threads). Timing is at SS and FF with the SDC's 5% derates and propagated clocks, on estimated parasitics.

The clock tree left hold misses before repair, which repair closed with 559 buffers::

    cts_built ss: setup 106.4 ps, hold -13.1 ps
    cts_built ff: setup 227.4 ps, hold -19.4 ps
    [INFO RSZ-0032] Inserted 559 hold buffers.
    cts ss: setup 77.7 ps, hold 25.0 ps
    cts ff: setup 224.0 ps, hold 4.8 ps

The tree's report gives 180 ps of skew across the bank's sinks, above the 100 ps that the specification allows within a shift group across the hierarchy. That figure has not yet been measured the way the target counts it (bank and top together), and it is the first thing to look at in the tree.

Global routing on M2 to M6 ended with no overflow after its extra iterations, at 32.4% of the resources (M2 52%, M3 44%, M4 36%), and left setup at +73.4 ps and hold at +6.1 ps. The hold buffers are 1.49% of the standard-cell area (715 buffers, ``flow/checks/hold_buffers.sh``).

Detailed routing did not converge. The first pass ended with 10,699 violations, most of them shorts and spacing faults on the lower layers, and the first optimization iteration then stood at 20% for over 40 minutes, so the run was stopped::

    [INFO DRT-0199]   Number of violations = 10699.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 10699 violations.

Global routing found the layers far from full, so the faults are local: pin access in the dense rows at 54% utilization and at the two checkpoint macros, whose 200 pins each lie along one edge on M4. The next run needs the violation map by region read before any setting changes.

==================== ============ ============ ============
figure               placed       clock tree   global route
==================== ============ ============ ============
setup, worst (ps)    +140.0       +77.7        +73.4
hold, worst (ps)     +28.7 (SS)   +4.8 (FF)    +6.1
overflow             -            -            0
DRC after routing    -            -            10,699 (not converged)
==================== ============ ============ ============

Not run: fill, GDS, the views from the final database and the whole sign-off of the bank.
