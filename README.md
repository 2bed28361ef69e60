# SanJoaquin-PRF

SanJoaquin-PRF is the checkpointed integer register file of a two-thread server core. It holds 128 physical 64-bit registers in four banks, serves eight reads and four writes a cycle, takes a one-cycle checkpoint or abort of a thread, spills older checkpoints to two 64x64 register-file macros in each bank, and parks whole thread contexts in two 64x256 macros at the top. It is built in the ASAP7 PDK for 800 MHz at SS (0.63 V, 100 C), with staggered scan shift on a 625 MHz test clock. The bank `prf_bank` is hardened once and placed four times (`u_bank0` to `u_bank3`) under the top level `prf`.

![placed top level](doc/images/prf_placed.png)

The picture shows the top level after placement (commit b1513f7): the four banks (blue) along the south edge, the two context macros (red) at the east end, and the top's own cells in the band above, flops in green.

**Status: not signed off.** The RTL, the bench and both levels' placement exist, and the bank has its clock tree and global route. Detailed routing, GDS, the top's back end, scan stitching and every whole sign-off run are still to come, and each open item stands in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| reads per cycle, spread evenly | at least 7.99 | 8.000 | bench `+test=workload`, commit d56e7a2 |
| writes per cycle, spread evenly | at least 3.99 | 4.000 | bench `+test=workload`, commit d56e7a2 |
| edge-to-edge read, no contention | at most 5 cycles | 4 | bench `+test=latency`, commit d56e7a2 |
| checkpoint restore, no contention | at most 14 cycles | 13 | bench `+test=latency`, commit d56e7a2 |
| setup, all modes, SS, 5% OCV | slack at least 0 | `impl` mode only: bank +73.4 ps after clock tree and global route (estimated parasitics); top +0.6 ps at placement (ideal clocks) | bank: flow log of global_route, commit b37657a; top: runs/placement.rst, commit b1513f7 |
| hold at SS and FF | slack at least 0 | bank after global route: +6.1 ps worst over SS and FF (559 hold buffers); top at placement, SS, ideal clocks: +38.7 ps | bank: commit b37657a; top: runs/placement.rst |
| port budgets (500/680/440 in, 560/440 out, scan 3.2 of 8 ns) | as stated | in the SDC of every mode; early sign-off passes `sdc`, `constrained`, `exceptions` at both levels | `signoff --early`, commit 0d70e97 |
| SLVT share at each level | at most 25% | bank 0.0%, top 0.5% (placed) | runs/vt_share.rst |
| skew within each shift group | at most 100 ps | not measured across the hierarchy; the bank's own tree reports 180 ps of skew after the clock tree | open |
| hold buffers at each level | under 8% of cell area | bank after global route: 1.49% (715 buffers); top: no hold repair yet | `make hold-buffers` script on build/prf_bank/global_route.odb, commit b37657a |
| static IR drop, both workloads | within 3% at 1.25 times power | not run | open |
| scan shift simulation, 16 chains, final netlist | passes | not run: chains not stitched | open |
| BIST on all ten macros | passes on the final netlist | passes on the RTL (649 cycles); netlist not run | bench `+test=bist` |
| bank cells | about 24,000 planned | 22,484 at synthesis | runs/bank_cell_count.rst |
| top cells of its own | about 16,000 planned | 32,753 at synthesis (13,872 in the response buffers) | runs/top_synthesis.rst |
| bank outline | 3:2 at 54% | 103.95 x 70.74 um die, 54.2% placed | runs/placement.rst |
| block outline | wide rectangle, channels at most 12 um | 499.72 x 129.60 um, channels 10.10 um | runs/placement.rst |

RTL freeze has not been declared.

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command, configured in `signoff/`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the bank's flow with its floorplan check, and early sign-off of both levels; it ends with a line of passed and failed steps |
| `make` | synthesis and placement of both levels, with the floorplan check of each |
| `make place-bank`, `make views-bank`, `make place-top` | single levels and the bank's abstract and timing views |
| `make band-tracks` | east-west tracks against demand at cuts through the top's band |
| `make pictures` | the layout pictures in `doc/images/` |
| `make checks` | the project's own checks: four-state reset simulation, hold-buffer share, flat timing across the hierarchy, and the generator's proofs |
| `make signoff` | not implemented yet: the top's flow ends at placement and the bank's at routing |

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
