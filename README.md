# SanJoaquin-PRF

SanJoaquin-PRF is the checkpointed integer register file of a two-thread server core. It holds 128 physical 64-bit registers in four banks, serves eight reads and four writes a cycle, takes a one-cycle checkpoint or abort of a thread, spills older checkpoints to two 64x64 register-file macros in each bank, and parks whole thread contexts in two 64x256 macros at the top. It is built in the ASAP7 PDK for 800 MHz at SS (0.63 V, 100 C), with staggered scan shift on a 625 MHz test clock. The bank `prf_bank` is hardened once and placed four times (`u_bank0` to `u_bank3`) under the top level `prf`.

![routed top level](doc/images/prf_final.png)

The picture shows the top level routed to GDS (RTL of commit 13bde17, flow of commit 5bd7dc9, runs/top_route_11.rst): the four banks (blue) along the south edge, the two context macros (red) at the east end, and the top's own cells in the band above, flops in green. The routed bank is in doc/images/prf_bank_final.png.

**Status: not signed off.** The bank passes sign-off: `signoff run signoff/prf_bank.toml` ends in SIGNOFF PASS on the bank built with the flow of commit 0030e68, last repeated with the bench of commit 4b227b7 and recorded in runs/signoff.csv (runs/bank_signoff_4.rst, bank-signoff-8 in runs/runs.csv), and a bank built from an empty build folder at commit 251e6c5 passed too (runs/bank_clean_build.rst). The top, built with the RTL of commit 13bde17 and the flow of commit 5bd7dc9, ends in SIGNOFF PASS, 29 passed, recorded in runs/signoff.csv, and every project check passes on it (runs/top_route_11.rst). That top was built step by step with stage stamps renewed by hand where a change could not alter a stage, so it is not the one clean `make signoff` run that signs the block off, which has not been made yet. `signoff/pending` is empty.

## Targets and measured results

Bank figures are from `signoff run signoff/prf_bank.toml --record` on the bank built with the flow of commit 0030e68 (runs/bank_signoff_4.rst), repeated with the bench of commit 4b227b7, which judges power on the functional peak (bank-signoff-8 in runs/runs.csv). Top figures are from `signoff run signoff/prf.toml --record` on the top built with the RTL of commit 13bde17 and the flow of commit 5bd7dc9 (top-route-15 and top-signoff-15 in runs/runs.csv, runs/top_route_11.rst), and the project's checks ran on that top with that bank. Bench figures are from the bench of commit 4b227b7.

| target | specification | measured | run |
|---|---|---|---|
| reads per cycle, spread evenly | at least 7.99 | 8.000 | bench `+test=workload` |
| writes per cycle, spread evenly | at least 3.99 | 4.000 | bench `+test=workload` |
| edge-to-edge read, no contention | at most 5 cycles | 4 | bench `+test=latency` |
| checkpoint restore, no contention | at most 14 cycles | 13 | bench `+test=latency` |
| setup, all modes, SS, 5% OCV | slack at least 0 | bank +79.5 ps (sign-off); top +16.0 ps in func and bist, +48.7 ps in shift, +446.9 ps in capture (sign-off); flat +1.5 ps | runs/bank_signoff_4.rst; runs/top_route_11.rst |
| hold at SS and FF | slack at least 0 | bank +4.3 ps at FF (sign-off); top +1.0 ps at FF in every mode (sign-off); flat +1.0 ps at FF | runs/bank_signoff_4.rst; runs/top_route_11.rst |
| port budgets (500/680/440 in, 560/440 out, scan 3.2 of 8 ns) | as stated | in the SDC of every mode; sign-off's `sdc` passes at both levels; scan_out keeps 100 ps of the core cycle in func and bist | runs/bank_signoff_4.rst; runs/top_route_11.rst |
| capacitance and slew | the views' and the kit's limits | sign-off's `electrical` passes at both levels; the largest bank output load at the top is 27.8 fF (`u_bank3/scan_out[0]`, flow's extraction of route 15) against 40 fF | runs/top_route_11.rst |
| SLVT share at each level | at most 25% | bank 0.5%, top 1.9% (final) | `flow/checks/slvt_share.sh`; runs/top_route_11.rst |
| skew within each shift group | at most 100 ps | 70.9 ps worst (group 4 at SS) (final netlists, extracted) | `flow/checks/shift_skew.sh`; runs/top_route_11.rst |
| hold buffers at each level | under 8% of cell area | bank 4.32%, top 4.64% with the flow's own delay cells for hold (2,981 cells) (final) | `flow/checks/hold_buffers.sh`; runs/top_route_11.rst |
| static IR drop, functional peak | bank 0.6%, top 1.8% at 1.0 times power | bank 0.239% at 13.58 mW (sign-off, checkpoint window); top 1.420% at 80.97 mW (sign-off, checkpoint window, context macros at 3.5 mW) | runs/power_peak.rst; runs/top_route_11.rst |
| static IR drop, shift workload | bank 0.75%, top 2.25% at 1.25 times power | bank 0.057%, top 0.505% at the bump points (final databases and SPEF, M8 and M9 at the flow's resistances) | `flow/checks/shift_ir.sh`; runs/top_route_11.rst |
| scan chains | 16, within 5%, lockup latch at each crossing | 16 chains of 1,377 or 1,378 cells (0.07%), a lockup latch at each of the 16 crossings (final netlists) | `flow/checks/chains.sh`; runs/top_route_11.rst |
| staggered shift simulation, 16 chains | passes on the final netlist | passes on the final netlists of both levels, with planned `scan_en` (4,142 frames, 44,210 scan_out bits, 110,230 cell checks) and with `scan_en` changing at random points of every frame (4,180 frames, 8,362 changes) | `flow/checks/scan_shift.sh`; runs/top_route_11.rst |
| BIST on all ten macros | passes on the final netlist | passes on the final netlists of both levels at once in six runs, and with a fault planted in `u_bank0.u_ckpt_ram0` and one in `u_ctx_ram1` reports exactly those two macros failed | `flow/checks/bist_netlist.sh`; runs/top_route_11.rst |
| bank cells | about 24,000 planned | 22,482 at synthesis, 25,521 placed | runs/bank_signoff_4.rst |
| top cells of its own | about 33,000 at synthesis | 33,179 at synthesis of the RTL of 13bde17, 39,373 placed; the block's planning figure is about 140,000 placed cells (doc/specification.rst, Cell budget) | runs/top_synthesis.rst; runs/top_route_11.rst |
| bank outline | 3:2 at 54%, at most 7,360 um2 | 103.95 x 70.74 um (7,353 um2), 62.0% utilization at sign-off | runs/bank_signoff_4.rst |
| block outline | wide rectangle, channels at most 12 um, at most 64,800 um2 | 499.72 x 129.60 um (64,764 um2), channels 10.10 um | runs/placement.rst |

RTL freeze is declared at the commit that adds this line: the RTL in `rtl/` is that of commit cb16f9d, which no run of the back end has called to change. After freeze an RTL change needs a reason from a report, a review finding or a failing test, written in its commit. One change has been made since: commit 13bde17 holds the functional inputs at 0 in test mode, for the top's shift and capture hold miss of runs/top_route_5.rst.

## Hand-off

`make handoff` builds the views of both levels from their final databases into `build/handoff/`, with a manifest of every file and the commit it comes from: GDS, the LEF abstract, Liberty at SS, TT and FF with a check against the routed block's own timing, the netlist with and without physical cells, SPEF, the SDC of each mode, the chain description of each level and the block's 16 chains, and the IR maps of both workloads at 1.25 times their power. doc/integration.rst lists the views and what the chip must provide. The views of the top in the status above were built at commit 36753e4 in 981 s and pass every check of the target, and the committed IR pictures in `doc/images/` come from that run (runs/handoff_2.rst): at 1.25 times the power the functional peak drops 1.775% at the top and 0.299% in the bank, the shift workload 0.505% and 0.057%.

## Open items

- One `make signoff` from a clean checkout with an empty build/ has not run. The bank alone took about three hours at 6 threads from an empty build folder (runs/bank_clean_build.rst), most of it in detailed routing and in the ECO's router passes.
- The hold margin at FF is +1.0 ps at the top in sign-off and in flat timing (runs/top_route_11.rst).
- The hand-off views have been written from the top of the status above, not yet from a clean `make signoff` (runs/handoff_2.rst).
- Release 1.0 is not marked.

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
| `make bist-netlist`, `make scan-shift-random` | BIST on the final netlists of both levels with and without planted faults, and the shift simulation with `scan_en` changing within frames |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, after `make signoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each level and every project check (`flow/scripts/signoff.sh`), the bank's sign-off beside the top's layout and the checks beside the top's sign-off; hours outside CI (the bank alone took about three hours at 6 threads, runs/bank_clean_build.rst) |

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
