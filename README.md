# SanJoaquin-PRF

SanJoaquin-PRF is the checkpointed integer register file of a two-thread server core. It holds 128 physical 64-bit registers in four banks, serves eight reads and four writes a cycle, takes a one-cycle checkpoint or abort of a thread, spills older checkpoints to two 64x64 register-file macros in each bank, and parks whole thread contexts in two 64x256 macros at the top. It is built in the ASAP7 PDK for 800 MHz at SS (0.63 V, 100 C), with staggered scan shift on a 625 MHz test clock. The bank `prf_bank` is hardened once and placed four times (`u_bank0` to `u_bank3`) under the top level `prf`.

![routed top level](doc/images/prf_final.png)

The picture shows the top level routed to GDS by the clean `make signoff` of commit d1d2db8 (runs/signoff_clean_1.rst): the four banks (blue) along the south edge, the two context macros (red) at the east end, and the top's own cells in the band above, flops in green. The routed bank is in doc/images/prf_bank_final.png.

**Status: SIGNOFF PASS at both levels from one clean `make signoff`; one project check failed in that run.** `make signoff` ran on a fresh clone of commit d1d2db8 with an empty build/ and no stage stamp renewed, at 8 threads, in 4 h 10 min (runs/signoff_clean_1.rst). `signoff run signoff/prf_bank.toml` and `signoff run signoff/prf.toml` both end in SIGNOFF PASS and are recorded in runs/signoff.csv (commit 194ca6a), and `signoff run --release` passes at both levels on that run's files. Every project check of the run passed except `flat_timing`, which read -12.3 ps at SS on the output `rd2_req_ready` because it counted the port budgets from a reference chosen over the banks' registers too, 20 ps earlier than the port registers' mean that the specification and sign-off use. The check was corrected afterwards (`flow/checks/flat_design.tcl`, commit 365797e and the one after it) and passes on the same final files (setup +7.8 ps, hold +7.5 ps), but that pass is not part of one `make signoff`: a clean `make signoff` that passes every check has not run yet. A second clean `make signoff`, of commit a7360d4 with that correction, passed the bank's sign-off (setup +77.0 ps, hold +8.0 ps) and stopped in the top's ECO, whose retry of the router inside one session left 193 routing markers after a pin lost its access point (runs/signoff_clean_2.rst). The ECO now runs such a round again in a new process; on a copy of that run's top it then routed to 0 markers, and sign-off of the copy read setup +12.3 ps and hold +8.2 ps (its `levels` and `record` failed because the copy lacked the bank's sign-off folder). `signoff/pending` is empty.

## Release 1.0

Release 1.0 is the design of the clean `make signoff` of commit d1d2db8 (RTL of commit 13bde17, flow and constraints of commit d1d2db8), with its sign-off record in commit 194ca6a and its hand-off views built from it at commit 194ca6a (runs/signoff_clean_1.rst). The figures below are from that run. Open items of the release:

- `flat_timing` failed in the release run (-12.3 ps, the check's reference); it passes only as corrected after the run, on the same files.
- Hold at FF is +8.2 ps at the top and +7.6 ps in the bank in sign-off; flat hold is +7.5 ps in shift at FF.
- The hand-off SPEF is one nominal corner (the kit's extraction rules hold one).

## Targets and measured results

All figures are from the clean `make signoff` of commit d1d2db8 (runs/signoff_clean_1.rst, rows signoff-clean-1 and following in runs/runs.csv): sign-off of each level with `--record`, and the project's checks on the final files of both levels. The flat timing figures are from the corrected check of commits 365797e and the one after it, run on those files (flat-timing-fix-1 and flat-timing-fix-2 in runs/runs.csv). Bench figures are from the bench of commit 4b227b7, which that commit holds.

| target | specification | measured | run |
|---|---|---|---|
| reads per cycle, spread evenly | at least 7.99 | 8.000 | bench `+test=workload` |
| writes per cycle, spread evenly | at least 3.99 | 4.000 | bench `+test=workload` |
| edge-to-edge read, no contention | at most 5 cycles | 4 | bench `+test=latency` |
| checkpoint restore, no contention | at most 14 cycles | 13 | bench `+test=latency` |
| setup, all modes, SS, 5% OCV | slack at least 0 | bank +79.2 ps (sign-off); top +7.8 ps in func and bist (output `rd2_req_ready`), +103.2 ps in shift, +401.8 ps in capture (sign-off); flat +7.8 ps (corrected check after 365797e; -12.3 ps with the check of d1d2db8 in the run) | runs/signoff_clean_1.rst |
| hold at SS and FF | slack at least 0 | bank +7.6 ps at FF (sign-off); top +8.2 ps at FF in every mode (sign-off); flat +7.5 ps at FF | runs/signoff_clean_1.rst |
| port budgets (500/680/440 in, 560/440 out, scan 3.2 of 8 ns) | as stated | in the SDC of every mode; sign-off's `sdc` passes at both levels; scan_out keeps 100 ps of the core cycle in func and bist | runs/signoff_clean_1.rst |
| capacitance and slew | the views' and the kit's limits | sign-off's `electrical` passes at both levels (top worst 19.7 fF of 23.0 fF, slew 0.29 of 0.32 ns); the ECO found no bank output over its 38 fF budget | runs/signoff_clean_1.rst |
| SLVT share at each level | at most 25% | bank 0.5%, top 1.9% | `flow/checks/slvt_share.sh`; runs/signoff_clean_1.rst |
| skew within each shift group | at most 100 ps | 62.6 ps worst (group 4 at SS) | `flow/checks/shift_skew.sh`; runs/signoff_clean_1.rst |
| hold buffers at each level | under 8% of cell area | bank 4.33% (2,142 cells), top 3.96% (2,519 cells) | `flow/checks/hold_buffers.sh`; runs/signoff_clean_1.rst |
| static IR drop, functional peak | bank 0.6%, top 1.8% at 1.0 times power | bank 0.240% at 13.58 mW; top 1.418% at 80.84 mW (sign-off, checkpoint window, context macros at 3.5 mW) | runs/signoff_clean_1.rst; runs/power_peak.rst |
| static IR drop, shift workload | bank 0.75%, top 2.25% at 1.25 times power | bank 0.057%, top 0.520% at the bump points | `flow/checks/shift_ir.sh`; runs/signoff_clean_1.rst |
| scan chains | 16, within 5%, lockup latch at each crossing | 16 chains of 1,377 or 1,378 cells (0.07%), a lockup latch at each of the 16 crossings | `flow/checks/chains.sh`; runs/signoff_clean_1.rst |
| staggered shift simulation, 16 chains | passes on the final netlist | passes on the final netlists of both levels, with planned `scan_en` (4,142 frames, 44,210 scan_out bits, 110,230 cell checks) and with `scan_en` changing at random points of every frame (4,180 frames, 8,362 changes) | `flow/checks/scan_shift.sh`; runs/signoff_clean_1.rst |
| BIST on all ten macros | passes on the final netlist | passes on the final netlists of both levels at once in six runs, and with a fault planted in `u_bank0.u_ckpt_ram0` and one in `u_ctx_ram1` reports exactly those two macros failed | `flow/checks/bist_netlist.sh`; runs/signoff_clean_1.rst |
| bank cells | about 24,000 planned | 22,482 at synthesis, 25,518 placed | runs/signoff_clean_1.rst |
| top cells of its own | about 33,000 at synthesis | 33,179 at synthesis, 38,958 placed; the block's planning figure is about 140,000 placed cells (doc/specification.rst, Cell budget) | runs/top_synthesis.rst; runs/signoff_clean_1.rst |
| bank outline | 3:2 at 54%, at most 7,360 um2 | 103.95 x 70.74 um (7,353 um2) | runs/signoff_clean_1.rst |
| block outline | wide rectangle, channels at most 12 um, at most 64,800 um2 | 499.72 x 129.60 um (64,764 um2), channels 10.10 um | runs/placement.rst; runs/signoff_clean_1.rst |

RTL freeze is declared at the commit that adds this line: the RTL in `rtl/` is that of commit cb16f9d, which no run of the back end has called to change. After freeze an RTL change needs a reason from a report, a review finding or a failing test, written in its commit. One change has been made since: commit 13bde17 holds the functional inputs at 0 in test mode, for the top's shift and capture hold miss of runs/top_route_5.rst.

## Hand-off

`make handoff` builds the views of both levels from their final databases into `build/handoff/`, with a manifest of every file and the commit it comes from: GDS, the LEF abstract, Liberty at SS, TT and FF with a check against the routed block's own timing, the netlist with and without physical cells, SPEF, the SDC of each mode, the chain description of each level and the block's 16 chains, and the IR maps of both workloads at 1.25 times their power. doc/integration.rst lists the views and what the chip must provide. The views of release 1.0 were built from the clean `make signoff` of commit d1d2db8, at commit 194ca6a with a clean tree, in 1,058 s: 51 views, and every check of the target passes (runs/signoff_clean_1.rst). The committed IR pictures in `doc/images/` come from that run: at 1.25 times the power the functional peak drops 1.772% at the top and 0.299% in the bank, the shift workload 0.520% and 0.057%.

## Open items

- `flat_timing` failed in the clean `make signoff` of commit d1d2db8 (-12.3 ps at SS on `rd2_req_ready`), because its reference for the port budgets averaged over the banks' registers too. The corrected check passes on that run's files (+7.8 ps), but a clean `make signoff` that passes every project check in one run has not been made (runs/signoff_clean_1.rst). Such a run takes about 4 h 10 min at 8 threads.
- The second clean `make signoff` (commit a7360d4) stopped in the top's ECO (runs/signoff_clean_2.rst); the corrected ECO has not yet run inside a clean `make signoff`.
- The flow does not repeat its layout exactly from run to run: OpenROAD's `optimize_mirroring` in the installed version orders nets of equal wire length by their memory addresses, so the detailed placement of the same input differs between processes (7,765 to 7,768 mirrored cells in the bank) and every later stage with it (runs/signoff_clean_2.rst). A run's figures are those of that run.
- At FF the corrected flat check picks a reference register next to sign-off's (`g_port[0].data[52]` against `g_port[0].data[31]`), not the same one.
- The bank's ECO spends about 40 minutes of router passes over the whole bank for a few dozen changed cells.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each level and every project check (`flow/scripts/signoff.sh`), the bank's sign-off beside the top's layout and the checks beside the top's sign-off; 4 h 10 min at 8 threads from an empty build/ (runs/signoff_clean_1.rst) |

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
