# SanJoaquin-PRF

SanJoaquin-PRF is the checkpointed integer register file of a two-thread server core. It holds 128 physical 64-bit registers in four banks, serves eight reads and four writes a cycle, takes a one-cycle checkpoint or abort of a thread, spills older checkpoints to two 64x64 register-file macros in each bank, and parks whole thread contexts in two 64x256 macros at the top. It is built in the ASAP7 PDK for 800 MHz at SS (0.63 V, 100 C), with staggered scan shift on a 625 MHz test clock. The bank `prf_bank` is hardened once and placed four times (`u_bank0` to `u_bank3`) under the top level `prf`.

![routed top level](doc/images/prf_final.png)

The picture shows the top level routed to GDS (RTL of commit 13bde17, flow of commit cca9846, runs/top_route_10.rst): the four banks (blue) along the south edge, the two context macros (red) at the east end, and the top's own cells in the band above, flops in green. The routed bank is in doc/images/prf_bank_final.png.

**Status: the bank is signed off, the top is open.** `signoff run signoff/prf_bank.toml` ends in SIGNOFF PASS on the bank built with the flow of commit 0030e68, last repeated with the bench of commit 378be34 and recorded in runs/signoff.csv (runs/bank_signoff_4.rst, runs/top_route_6.rst). The top, with the RTL that holds every functional input at 0 in test mode (commit 13bde17) and the bank's slew-indexed timing views (commit be9d016), is built with the flow of commit cca9846: the banks' clock pins balanced on the mean of their SS and FF errors at the tree and again on the global routes, the lockup latches as sinks of the leaf nearest their bank, and a routed ECO that buffers drivers over their capacitance limit, gives registers over a clock slew limit a leaf of their own and puts delay buffers at inputs short of hold. Its recorded sign-off is SIGNOFF FAIL, 27 passed (runs/top_route_10.rst): clocks, drc, lvs and the rest pass; slack fails on -10.8 ps of setup at SS from `wr2_addr[4]`, which the ECO's port hold buffers made (commit 4f9802e limits them to inputs with setup room, not yet run), and electrical on one bank output 0.02 to 0.43 fF over the views' 40 fF. The project's checks pass on that top except flat timing (setup -25.0 ps at SS, the same input). The previous build is runs/top_route_9.rst. `signoff/pending` lists every open item.

## Targets and measured results

Bank figures are from `signoff run signoff/prf_bank.toml` on the bank built with the flow of commit 0030e68 (runs/bank_signoff_4.rst). Top figures are from the whole run `signoff run signoff/prf.toml --record` on the top built with the RTL of commit 13bde17 and the flow of commit cca9846 (runs/top_route_10.rst), and the project's checks ran on that top with that bank. Bench figures are from the bench of commit 378be34, whose throughput and latency figures equal those of commit e0e7691.

| target | specification | measured | run |
|---|---|---|---|
| reads per cycle, spread evenly | at least 7.99 | 8.000 | bench `+test=workload` |
| writes per cycle, spread evenly | at least 3.99 | 4.000 | bench `+test=workload` |
| edge-to-edge read, no contention | at most 5 cycles | 4 | bench `+test=latency` |
| checkpoint restore, no contention | at most 14 cycles | 13 | bench `+test=latency` |
| setup, all modes, SS, 5% OCV | slack at least 0 | bank +79.5 ps (sign-off); top -10.8 ps in func and bist from `wr2_addr[4]`, missed (the ECO's port hold buffers), +39.1 ps in shift, +461.8 ps in capture (sign-off); flat -25.0 ps, missed, the same input | runs/bank_signoff_4.rst; runs/top_route_10.rst |
| hold at SS and FF | slack at least 0 | bank +4.3 ps at FF (sign-off); top +8.6 ps at FF in every mode (sign-off); flat +4.3 ps at FF in shift and capture, +8.6 ps in func and bist | runs/bank_signoff_4.rst; runs/top_route_10.rst |
| port budgets (500/680/440 in, 560/440 out, scan 3.2 of 8 ns) | as stated | in the SDC of every mode; sign-off's `sdc` passes at both levels; scan_out keeps 100 ps of the core cycle in func and bist | runs/bank_signoff_4.rst; runs/top_route_10.rst |
| SLVT share at each level | at most 25% | bank 0.5%, top 1.8% (final) | `flow/checks/slvt_share.sh`; runs/top_route_10.rst |
| skew within each shift group | at most 100 ps | 69.5 ps worst (group 4 at SS), 48.2 ps at FF; the banks' groups 35.6 ps (final netlists, extracted) | `flow/checks/shift_skew.sh`; runs/top_route_10.rst |
| hold buffers at each level | under 8% of cell area | bank 4.32%, top 5.60% with the flow's own delay cells for hold (3,590 cells; 5.03% for repair_timing's alone) (final) | `flow/checks/hold_buffers.sh`; runs/top_route_10.rst |
| static IR drop, functional workload | bank 0.6%, top 1.8% at 1.0 times power | bank 0.235% (sign-off); top 1.335% (sign-off) | runs/bank_signoff_4.rst; runs/top_route_10.rst |
| static IR drop, shift workload | bank 0.75%, top 2.25% at 1.25 times power | bank 0.057%, top 0.582% at the bump points (final databases and SPEF, M8 and M9 at the flow's resistances) | `flow/checks/shift_ir.sh`; runs/top_route_10.rst |
| scan chains | 16, within 5%, lockup latch at each crossing | 16 chains of 1,377 or 1,378 cells (0.07%), a lockup latch at each of the 16 crossings (12 DLLx1, and 4 DLLx2 on bank 0's chains, as stitching's repairs sized them; the chain description names each) (final netlists) | `flow/checks/chains.sh`; runs/top_route_10.rst |
| scan shift simulation, 16 chains | passes | passes on the final netlists of both levels (4,142 frames, 44,210 scan_out bits, 110,230 cell checks) | `flow/checks/scan_shift.sh`; runs/top_route_10.rst |
| BIST on all ten macros | passes on the final netlist | the bank's final netlist passes every bench run, BIST with faults included (gatesim, runs/bank_signoff_4.rst); the top's final netlist passes gatesim | runs/bank_signoff_4.rst; runs/top_route_10.rst |
| bank cells | about 24,000 planned | 22,482 at synthesis, 25,521 placed | runs/bank_signoff_4.rst |
| top cells of its own | about 16,000 planned | 32,753 at synthesis of the RTL of cb16f9d (13,872 in the response buffers) and 33,179 of that of 13bde17, 39,486 placed cells in the final database, 112,636 over both levels (sign-off) | runs/top_synthesis.rst; runs/top_route_10.rst |
| bank outline | 3:2 at 54% | 103.95 x 70.74 um (7,353 um2), 62.0% utilization at sign-off | runs/bank_signoff_4.rst |
| block outline | wide rectangle, channels at most 12 um | 499.72 x 129.60 um (64,764 um2), channels 10.10 um | runs/placement.rst |

RTL freeze is declared at the commit that adds this line: the RTL in `rtl/` is that of commit cb16f9d, which no run of the back end has called to change. After freeze an RTL change needs a reason from a report, a review finding or a failing test, written in its commit. One change has been made since: commit 13bde17 holds the functional inputs at 0 in test mode, for the top's shift and capture hold miss of runs/top_route_5.rst.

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
