# SanJoaquin-PRF

SanJoaquin-PRF is the checkpointed integer register file of a two-thread server core. It holds 128 physical 64-bit registers in four banks, serves eight reads and four writes a cycle, takes a one-cycle checkpoint or abort of a thread, spills older checkpoints to two 64x64 register-file macros in each bank, and parks whole thread contexts in two 64x256 macros at the top. It is built in the ASAP7 PDK for 800 MHz at SS (0.63 V, 100 C), with staggered scan shift on a 625 MHz test clock. The bank `prf_bank` is hardened once and placed four times (`u_bank0` to `u_bank3`) under the top level `prf`.

![placed top level](doc/images/prf_placed.png)

The picture shows the top level after placement (commit b1513f7): the four banks (blue) along the south edge, the two context macros (red) at the east end, and the top's own cells in the band above, flops in green. The routed bank is in doc/images/prf_bank_final.png.

**Status: not signed off.** Both levels have scan chains, clock trees and global routes without overflow, and the bank is routed to GDS with its views (runs/bank_signoff_3.rst). The bank's sign-off fails on the rows in `signoff/pending`. The top's detailed routing ended with 38 M5 markers where its supply wiring meets the wires into the bank pins (runs/top_route_1.rst), and its ECO, GDS and sign-off are the open work. Each miss stands in `signoff/pending` with its figure.

## Targets and measured results

Bank figures are from `signoff run signoff/prf_bank.toml` on the routed bank built with the flow of commit 546e54c (runs/bank_signoff_3.rst; IR from the build of commit c94eb81, runs/bank_signoff_2.rst). Top figures are from the flow's own reports with the bank's timing views: the tree at commit eab1231, routing at commit 7f84991 (runs/top_clock_tree.rst, runs/top_route_1.rst). Chain, shift, SLVT and IR checks ran at commits 9d8b12e and 91824af on the databases named in the table. Bench figures are from commit e0e7691 and unchanged since.

| target | specification | measured | run |
|---|---|---|---|
| reads per cycle, spread evenly | at least 7.99 | 8.000 | bench `+test=workload` |
| writes per cycle, spread evenly | at least 3.99 | 4.000 | bench `+test=workload` |
| edge-to-edge read, no contention | at most 5 cycles | 4 | bench `+test=latency` |
| checkpoint restore, no contention | at most 14 cycles | 13 | bench `+test=latency` |
| setup, all modes, SS, 5% OCV | slack at least 0 | bank +61.8 ps in func and bist, more in shift and capture (sign-off); top +8.4 ps at SS after detailed routing (flow, `impl` mode, extracted) | runs/bank_signoff_3.rst; runs/top_route_1.rst |
| hold at SS and FF | slack at least 0 | bank +1.3 ps at FF (sign-off); top -69.8 ps at FF after detailed routing (flow; scan_in to its chain, -17.3 ps on functional paths); functional inputs in shift and capture about -535 ps at SS against the pin (flat timing before routing) | runs/bank_signoff_3.rst; runs/top_route_1.rst |
| port budgets (500/680/440 in, 560/440 out, scan 3.2 of 8 ns) | as stated | in the SDC of every mode; early sign-off passes `sdc`, `constrained`, `exceptions` at both levels | CI, `signoff --early` |
| SLVT share at each level | at most 25% | bank 0.5% (final), top 1.5% (after the tree) | `flow/checks/slvt_share.sh` |
| skew within each shift group | at most 100 ps | groups 0 to 3: 24.8 ps at SS; group 4: 125.0 ps before the lockup latches moved to their nearest leaf net, not yet measured after | `flow/checks/shift_skew.sh`, doc/checks.rst |
| hold buffers at each level | under 8% of cell area | bank 8.77% (4,552 buffers; the chains' extra margin, since removed); top not measured | `flow/checks/hold_buffers.sh` |
| static IR drop, functional workload | bank 0.6%, top 1.8% at 1.0 times power | bank 0.24% (runs/bank_signoff_2.rst; not analysed on the last build, whose SPEF lacks four nets); top not run | runs/bank_signoff_3.rst |
| static IR drop, shift workload | bank 0.75%, top 2.25% at 1.25 times power | bank 0.057%, top 1.071% (after the trees, placement parasitics) | `flow/checks/shift_ir.sh` |
| scan chains | 16, within 5%, lockup latch at each crossing | 16 chains of 1,377 or 1,378 cells (0.07%), 16 DLLx1 crossings | `flow/checks/chains.sh` on the bank's final netlist and the top's stitched one |
| scan shift simulation, 16 chains | passes | passes on the bank's final netlist and the top's stitched one (4,142 frames, 44,210 scan_out bits, 110,230 cell checks); the top's final netlist not run | `flow/checks/scan_shift.sh` |
| BIST on all ten macros | passes on the final netlist | the bank's final netlist passes every bench run, BIST with faults included (gatesim); the top's not run | runs/bank_signoff_3.rst |
| bank cells | about 24,000 planned | 22,482 at synthesis, 27,906 placed | runs/bank_signoff_3.rst |
| top cells of its own | about 16,000 planned | 32,753 at synthesis (13,872 in the response buffers) | runs/top_synthesis.rst |
| bank outline | 3:2 at 54% | 103.95 x 70.74 um (7,353 um2), 64.6% utilization at sign-off | runs/bank_signoff_3.rst |
| block outline | wide rectangle, channels at most 12 um | 499.72 x 129.60 um (64,764 um2), channels 10.10 um | runs/placement.rst |

RTL freeze is declared at the commit that adds this line: the RTL in `rtl/` is that of commit cb16f9d, which no run of the back end has called to change. After freeze an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command, configured in `signoff/`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the bank's flow with its floorplan check, and early sign-off of both levels; it ends with a line of passed and failed steps |
| `make` | synthesis and placement of both levels, with the floorplan check of each |
| `make route-bank`, `make views-bank`, `make route-top` | single levels to GDS, and the bank's abstract, timing views and layout for the top |
| `make band-tracks` | east-west tracks against demand at cuts through the top's band |
| `make pictures` | the layout pictures in `doc/images/` |
| `make checks` | the project's own checks: four-state reset simulation, hold-buffer share, flat timing across the hierarchy, and the generator's proofs |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each level and every project check (`flow/scripts/signoff.sh`); hours, outside CI |

Build results go to `build/`, which may be a link to a cache folder. Every stage keeps a database and reruns only when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `prf_pkg.sv` holds the sizes and codes |
| `models/` | behavioural models of the two macro types |
| `tb/` | the reference model, the top-level bench and its test plan |
| `tests/` | the proofs of the shift-clock generator (`tests/formal/`) and inputs of the project's checks (`tests/cases/`) |
| `constraints/` | the SDC of each level, one file read once per mode |
| `flow/` | synthesis settings, the stage scripts, the floorplan check and the project's own checks (`flow/checks/`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, bank partition, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
