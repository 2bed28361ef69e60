Power and IR drop on the functional peak
========================================

Neither configuration set a ``[power]`` window, so power and IR drop averaged the whole ``+test=workload`` run, which also holds the even spread, the ramps between phases and the final read of every register. The peak phases themselves fell short of the specification. Their random addresses met in banks, and the last recorded peak (``runs/top_route_10.rst``) accepted 5.13 reads and 1.22 writes a cycle in foreground priority, with 19 checkpoints in 600 cycles.

Fix
---

The peak phases now spread each cycle's new requests so that every bank has two reads and one write, counting the requests still waiting, with random thread, entry and data. A read avoids registers with a write in flight and a write those with a read in flight, so no request waits on the scoreboard and the ports stay in step. The two phases with restores alternate a checkpoint and a restore of a valid slot as before. A third phase, ``checkpoint``, issues a checkpoint every 16 cycles and no restore, and fails the run if one comes later. Every phase prints its mean and longest checkpoint interval.

With restores the peak cannot reach the specification's checkpoint rate. One command runs at a time, and a spill holds ``cmd_ready`` low until 14 cycles after its checkpoint's acceptance. A foreground restore then takes 15 cycles to the next command, so checkpoints come every 29 cycles. In background priority each restore word waits 16 cycles behind the writes, and checkpoints come every 151 cycles. Each checkpoint also holds the reads and writes accepted in its cycle for two cycles. The specification's power section now states these limits and the third window, and the RTL is unchanged.

``signoff/prf.toml`` and ``signoff/prf_bank.toml`` now set ``[power] workload``, ``from_ns`` and ``to_ns`` on the FIGURE lines of the window named by ``[vars] peak``. Both files name ``checkpoint``, the window with the highest power of the block. The other two windows ran with ``-D peak=background`` and ``-D peak=foreground``.

Macro power
-----------

In every window Liberty gives each ``fakeregfile_64x64`` 4.43 mW, 4.30 mW from its two clock pins, which toggle in every cycle, and 0.13 mW of leakage (``instances.tsv`` of ``build/h_power/bank_pw_*``). That is above the specification's 2.0 mW. It gives each ``fakeram7_64x256`` 2.28 mW the same way, below the 3.5 mW of a macro accessed every cycle, so ``signoff/prf.toml`` now adds 1.22 mW to each through ``power.macro_mw``. The peak parks no context, so this counts both context macros as busy when they are idle.

At the top each ``prf_bank`` counts with 12.81 mW, the whole-run figure of its last complete sign-off (``runs/bank_signoff_4.rst``), because sign-off takes a hardened block's power from the newest complete report on its GDS. Its peak is 13.58 mW. A scratch configuration, ``build/h_power/prf_bank_peak.toml``, includes ``signoff/prf.toml`` and adds ``power.macro_mw.prf_bank = 13.58`` to measure the block with the banks at their peak. Nothing in the project uses it.

Runs
----

All runs are at commit 251e6c5 with the changes above. The top's runs read ``build/prf/final.*`` of ``runs/top_route_10.rst``, written at 16:49 and 16:50 on the day of the runs, and the bank's read the build of ``runs/bank_signoff_4.rst``::

    signoff run signoff/prf.toml --only bench -j 3 --out build/h_power/bench
    signoff run signoff/prf_bank.toml --only bench -j 3 --out build/h_power/bank_bench
    signoff run signoff/prf.toml --only power,ir -j 1 -D peak=WINDOW --out build/h_power/prf_pw_WINDOW
    signoff run signoff/prf_bank.toml --only power,ir -j 1 -D peak=WINDOW --out build/h_power/bank_pw_WINDOW
    signoff run signoff/prf.toml --only power,ir -j 2 --out build/h_power/prf_pw
    signoff run signoff/prf_bank.toml --only power,ir -j 1 --out build/h_power/bank_pw
    signoff run build/h_power/prf_bank_peak.toml --only power,ir -j 3 --out build/h_power/prf_pw_bank_peak
    signoff run signoff/prf.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h_power/function

The three windows of each level ran side by side, one thread each, and the two runs without ``-D`` repeated the ``checkpoint`` window as the files name it. From the top's run on the signed-off window::

    PASS  power        4 of 4 items passed
            note: activity is counted from 2905.9 to 3655.9 ns of the run's 3695.94
            note: each prf_bank counts with the 12.81 mW of its own run
    PASS  ir           2 of 2 items passed
    figures: power_mw=77.53

and from the bank's::

    drop/VDD  0.23929 % (at most 0.6), 1.67 mV at u_ckpt_ram0/macro_clock_buffer3218 (14.904, 34.29)
    figures: power_mw=13.577

Peak phases, from the bench on the RTL. The final netlists give the same figures in the power runs.

===========================  ==========  ==========  ==========  ==========  ==========
figure                       background              foreground              checkpoint
---------------------------  ----------------------  ----------------------  ----------
\                            before      after       before      after       after
===========================  ==========  ==========  ==========  ==========  ==========
reads a cycle                5.572       7.907       5.130       7.453       7.000
writes a cycle               2.323       3.687       1.222       1.953       3.500
checkpoints in 600 cycles    11          4           19          21          38
restores                     10          4           20          21          0
checkpoint interval, cycles  54.5        150.7       31.6        28.9        16.0
===========================  ==========  ==========  ==========  ==========  ==========

The intervals before are 600 cycles over the count, since the bench did not print them.

Power and IR drop at TT. "Before" is the whole run of ``runs/top_route_10.rst`` and ``runs/bank_signoff_4.rst``, and the block's power with the banks at their own window is the top's own power plus four times the bank's.

=========================================  ==========  ==========  ==========  ==========  ==================
figure                                     whole run   background  foreground  checkpoint  checkpoint, banks
                                           (before)                                        at 13.58 mW
=========================================  ==========  ==========  ==========  ==========  ==================
top power, banks at 12.81 mW               73.86 mW    78.03 mW    76.32 mW    77.53 mW    80.61 mW
top IR drop, VDD                           1.266%      1.273%      1.268%      1.271%      1.342%
top IR drop, VSS                           1.335%      1.341%      1.340%      1.341%      1.420%
bank power                                 12.81 mW    13.12 mW    13.21 mW    13.58 mW
bank IR drop, VDD                          0.235%      0.236%      0.238%      0.239%
bank IR drop, VSS                          0.221%      0.221%      0.223%      0.224%
block, banks at their own window                       79.28 mW    77.92 mW    80.59 mW
each ``prf_bank`` at the top               12.81 mW    12.81 mW    12.81 mW    12.81 mW    13.58 mW
each ``fakeram7_64x256``                   2.28 mW     3.50 mW     3.50 mW     3.50 mW     3.50 mW
each ``fakeregfile_64x64``                 4.43 mW     4.43 mW     4.44 mW     4.43 mW
=========================================  ==========  ==========  ==========  ==========  ==================

Of the 3.67 mW that the top gained on the signed-off window, 2.44 mW is the context macros' added power. The top's IR drop barely moves between windows, because the banks carry most of the current and count with the same 12.81 mW in each.

With the banks at 12.81 mW, ``background`` gives the top 0.50 mW more than ``checkpoint``, from its extra writes. With each bank at its own window's power, ``checkpoint`` is the highest by 1.31 mW, so both levels name it, and the top takes the bank's peak from its own run once the bank is signed off again.

Function checks
---------------

The function checks as CI runs them all passed (``build/h_power/function``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        15 of 15 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 232 s

Coverage stayed at 99.845% of lines and 99.681% of branches, and the mutants at 28 of 30 and 19 of 20 caught, as in the run of ``runs/top_route_10.rst``. The survivors are again 4, 16 and 95, which ``tb/plan.rst`` lists as not observable at the pins, so not every mutant is killed. The eleven runs of the bench take 1.5 s of simulation together, and the workload run 0.41 s of it.

Open
----

- The top's sign-off figure still counts each bank at 12.81 mW. A complete sign-off of the bank with the new window gives the top 13.58 mW a bank, and with it 80.61 mW and 1.420%, within the 1.8% limit.
- The new top build that replaces ``build/prf/final.*`` was not analysed. These figures are for the database of ``runs/top_route_10.rst``.
- Only power, IR drop, the bench and the function checks ran. Gate-level simulation and the rest of sign-off did not run with the new bench, although each power run passed the workload on its final netlist.
- Glitch power is left out, as sign-off notes, and the context macros count as busy in a window that parks no context.
