run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,result
stub,prf_bank,placed,417.0,0.0,18.5,-,-,3357,23239,flow brought up on a stub of the bank's ports in the build folder; not the design
bank-1,prf_bank,placed,149.1,0.0,28.7,-,-,3232,22970,floorplan check failed: SLVT 29.8% of cells
top-1,prf,synthesis,-,-,-,-,-,-,-,slang stopped: unknown module fakeregfile_64x64 in the bank's RTL
top-2,prf,synthesis,-,-,-,-,-,-,-,openroad could not read the netlist (STA-0171): parameters on the black-box banks
top-3,prf,pdn,-,-,-,-,-,-,-,global placement stopped: check_setup not clean
top-4,prf,placed,3.7,0.0,38.9,-,-,4318,38121,floorplan check failed: SLVT 29.7% of cells
bank-2,prf_bank,placed,140.0,0.0,28.7,-,-,3242,23023,all floorplan checks pass; SLVT 0.0%
top-5,prf,placed,0.6,0.0,38.7,-,-,4348,38476,all floorplan checks pass; SLVT 0.5%
ci-unconstrained,prf_bank,pdn,-,-,-,-,-,-,-,global placement refused: 198 unconstrained endpoints (bad SDC copy)
ci-nomatch,prf_bank,pdn,-,-,-,-,-,-,-,global placement refused: port 'mnt_swap_dta*' not found (bad SDC copy)
ci-macro,prf_bank,pdn,-,-,-,-,-,-,-,global placement refused: checkpoint macros overlap (edited database)
ci-supply,prf_bank,pdn,-,-,-,-,-,-,-,global placement refused: supply pin _09374_/VDD unconnected (edited database)
check-moved,prf_bank,placed,-,-,-,-,-,-,-,floorplan check failed 3 items on a copy with the east macro moved
ci-keepout,prf_bank,global_place,140.6,0.0,28.7,-,-,-,-,ci-flow check failed: 128 tie cells inside a macro halo before legalization
bank-route-1,prf_bank,detailed_route (stopped),73.4,0.0,6.1,0,10699,3497,-,"global route clean; detailed routing not converging after iteration 0 (10,699 violations), stopped"
bank-signoff-1,prf_bank,final,79.9,0.0,1.8,0,0,3496,24015,sign-off FAIL: Yosys stopped on the final netlist (macro clock buffer and net shared a name); timing drc lvs routing pass
bank-signoff-2,prf_bank,final,81.5,0.0,5.8,0,0,3573,25070,sign-off FAIL: IR drop 0.69% (limit 0.6) at the east macro; scan ports unstitched; BIST fault gatesim; stale pending rows
bank-signoff-3,prf_bank,final,75.4,0.0,-2.2,0,0,3608,25504,"sign-off FAIL: hold -2.2 ps FF (one shift path), 4 SI pins over slew, 3 unbuffered scan_out; IR 0.24%, gatesim, equiv, DRC, LVS pass"
bank-signoff-5,prf_bank,final,61.8,0.0,1.3,0,1,3783,27906,"sign-off FAIL: 1 M3 corner-spacing marker, 8 nets without parasitics (bracketed names), power and IR not run, 5 SI pins over slew; hold buffers 8.77%"
top-route-1,prf,detailed_route (stopped),-22.5,-46.0,-41.2,0,38,-,-,"global route clean but short of timing; detailed routing held 38 M5 spacing markers from iteration 4 to 21, stopped; rerun bounded at 8 iterations"
top-route-2,prf,detailed_route,8.4,-,-69.8,0,38,-,-,"detailed routing bounded at 8 iterations: 38 markers on M5 at the banks' north edge (signal to VDD); hold -69.8 ps at FF on scan_in[7]; ECO stage not finished"
top-cts-1,prf,cts,16.9,0.0,5.6,-,-,-,-,"tree on the top register clock only, bank clocks balanced (early bank views); scan-enable hold -478 ps before its multicycle; rd0_req_ready -24.2 ps before hold_young_reads was clocked early"
top-stitch-1,prf,stitch,1.9,0.0,16.8,-,-,-,-,"16 top segments with lockup latches; scan_in hold -470 ps at SS mended by HB4xp67 cells, 10 rounds"
capture-inputs,prf,detailed_route (analysis),8.8,-,-399.1,-,-,-,-,"capture-mode hold from functional inputs against the pin -399.1 ps at FF on every input endpoint; func input setup slack median +156 ps at SS, so no input delay closes both"
bank-signoff-6,prf_bank,final,79.5,0.0,4.3,0,0,3611,25521,"SIGNOFF PASS (recorded): ECO slew repair at 20% margin (9 buffers), 0 routing markers, IR 0.235%, power 12.81 mW; hold buffers 4.32%"
top-route-3,prf,detailed_route (refused),-64.9,-,-45.5,0,-,-,-,"global route on the new bank views below the floors (-62/-45 ps): swapin_valid into u_bank0 through a 204 um net at 734 ps slew; floors -70/-50, ECO repairs"
top-route-4,prf,final,-14.0,-,-623.1,0,0,4673,38971,"routed to GDS, 0 markers (M5 straps clear of the bank edge); one ECO round; sign-off in groups: layout, LVS, equiv, structure, crossings pass; shift/capture input hold -402 ps FF, func -14.0/-6.6 ps, 229 slew pins, generator registers without a tree"
top-trial-1,prf,detailed_route,-23.6,-72.0,-42.8,0,0,-,-,"exploratory run outside make on the previous bank views with the M5 straps clear of the bank edge: 0 routing violations in 7 iterations; its ECO with the setup branch reached +6.9 ps / +8.0 ps before rerouting, stopped"
top-route-5,prf,final,-2.8,-,-601.1,0,-,4738,39849,"ECO in three rounds with the test clock buffer (flow ECO -3.5/+8.7 ps); sign-off timing group: func setup -2.8 ps at SS, func hold +9.7 ps at FF, 16 slew pins, four lockup latches' clock slew; first whole run stopped after lvs gds/wires (two M2 end caps lost in streaming)"
top-eco-trial-1,prf,eco (stopped),-34.9,-,-62.1,0,-,-,-,"M8 straps and an extraction at the start of the ECO: router reported 1,483,641 markers in its first pass and stopped on SIGSEGV"
top-route-6,prf,final,-4.1,-,-601.5,0,32809,4738,39849,"M8 straps at fill, DEF end-cap tails dropped; first whole run SIGNOFF FAIL: 24 passed, routing and drc fail on patches lost to the ECO's in-session extraction; IR 1.545% over M9 stripes, 1.907% VDD at the bump points"
top-ir-1,prf,final (sign-off ir),-,-,-,-,-,-,-,"--only ir on the first top database (M8 at the bump pitch, fed over the M9 stripes): 3.224% VDD (22.6 mV at u_bank1), 2.511% VSS against 1.8%; power 73.63 mW; led to the M8 straps"
top-ir-bumps,prf,final (sign-off ir),-,-,-,-,-,-,-,"--only ir on the top with the M8 straps, fed at the 20 VDD and 30 VSS bump points: 1.907% VDD (13.3 mV at u_bank0), VSS within 1.8%; bump points now in signoff/prf.toml"
top-route-7,prf,final,-3.9,-,-601.6,0,0,4738,39846,"ECO with each round extracted in its own process (flow e021fad): whole run SIGNOFF OPEN, 25 passed, routing 0 violations, drc 0 markers; open slack, clocks (lockup latch slew 68.9 ps), electrical (16 slew pins), ir 1.907% VDD at the bump points; recorded"
top-route-8,prf,final,+18.4,-,-577.8,0,0,4627,38316,"rebuilt from the grid (flow b6bd749): M7 at 5.4 um over the banks, M8 and M9 every 5 um, lockup latch clock buffers, early hold_young_writes, ECO slew repair at midpoints; sign-off IR 1.259% VDD and 1.334% VSS at the bumps, clock slew 58.9 ps, 0 slew pins; only shift and capture hold stays open"
top-ir-trials-2,prf,final (scratch ir),-,-,-,-,-,-,-,"sign-off's solver in a scratch session on the recorded top: 16 um bump feed 1.67% VDD; M8 and M9 every 5 um 1.75%; M7 at 5.4 um over the banks 1.28% VDD 1.57% VSS; both 1.16% VDD 1.30% VSS; led to the grid of b6bd749"
top-signoff-7a,prf,final (sign-off),-3.9,-,-601.6,0,0,4738,39846,"first whole run on top-route-7: SIGNOFF FAIL only on the pending rows of routing, drc and record with nothing left under them; rows removed and the run repeated with --record"
top-route-8-stitch,prf,stitch (stopped),-,-,-,-,-,-,-,"lockup latch clock buffers inserted without a fresh parasitic estimate: EST-0104 inconsistent parasitics state; an estimate_parasitics ahead of them fixed it, checked in a scratch session to the end of the latch step"
top-signoff-8a,prf,final (sign-off),+18.4,-,-577.8,0,0,4627,38316,"first whole run on top-route-8: ir, clocks and electrical pass, so SIGNOFF FAIL on their pending rows; rows removed and the run repeated with --record: SIGNOFF OPEN, 28 passed"
bank-views-7,prf_bank,final (views),-,-,-,-,-,-,-,"views written again from the routed bank (flow be9d016): setup times over 10 to 320 ps of input slew, 320 ps input and 40 fF output limits; wr_data[50] at SS -57.3 ps at 10 ps to +0.1 ps at 320 ps"
bank-signoff-7,prf_bank,final,79.5,0.0,4.3,0,0,3611,25521,"sign-off repeated with the bench of 378be34 (test-mode input checks): SIGNOFF PASS, 27 passed, recorded"
top-route-9a,prf,eco (stopped),-79.2,-,-42.7,0,0,-,-,"top rebuilt from synthesis (RTL 13bde17, views be9d016): global route -34.7/-37.0 ps after repair, detailed route -79.2 ps SS (write_block into u_bank0/wr_data[62] at 125 ps slew), ECO round 1 +8.2 ps SS/-27.8 ps FF; round 2 stopped on DRT-1231 whose handler stripped the escapes from the instance name"
top-route-9b,prf,eco (stopped),-79.2,-,-42.7,0,212,-,-,"ECO again with the escaped-name fix (30e62df): round 1 repeated (+8.2 ps SS, -27.8 ps FF hold); in round 2 the DRT-1231 net was routed again but the retry ended at 212 markers in the band north of the banks (x 150 to 350 um), so the stage stopped; no routed top with RTL 13bde17 yet"
top-eco-trial-2,prf,eco round 2 (scratch),+8.8,-,-0.9,0,0,-,-,"scratch session from the saved round-1 ECO database with a handler that would destroy every wire of the round on DRT-1231: the second round's repair (320 cells, 625 nets) routed to 0 markers in four iterations without DRT-1231; 2 slew misses left; not the flow"
top-route-10-try,prf,eco (stopped),-79.2,-,-42.7,0,0,-,-,"first ECO run of ace7ec0: stopped three minutes in, reading the slew report, because the whole pin name was escaped and bank pins such as u_bank0/wr_data[62] keep bare brackets; only the instance part is escaped now"
top-route-10,prf,final,+8.8,0.0,+9.0,0,0,4985,42910,"ECO from the saved detailed routing of top-route-9 with one OpenROAD process a round (ace7ec0): four rounds, each routed to 0 markers, +8.8 ps SS and +9.0 ps FF hold; 6,803 hold buffers (10.00%), shift_clk[2] unbuffered (411 ps slew), shift skew 143.6 ps"
top-signoff-10a,prf,final (sign-off),+8.8,-,+9.0,0,1,4985,42910,"first whole run on top-route-10: slack passes in all 72 items; lvs and drc fail on one M2 tail that def_tails.py reduced to a point, electrical on shift_clk[2]'s slew, clocks on test_clk's slew at TT: SIGNOFF FAIL, 25 passed, recorded"
top-signoff-10b,prf,final (sign-off),+8.8,-,+9.0,0,0,4985,42910,"repeated after def_tails.py keeps such tails (fb70e68) and the final stage ran again, with prf:electrical and prf:clocks pending: SIGNOFF OPEN, 27 passed, recorded"
top-route-11-try,prf,stitch (stopped),+12.5,-,+11.1,-,-,-,-,"first rebuild with e438feb: the tree ran (632 s), stitching stopped with EST-0104 after moving the lockup latches' clock pins without a new estimate; the stage now estimates again"
top-route-11,prf,final,+17.4,0.0,+8.1,0,0,4828,40699,"rebuilt from the tree with a buffer at each shift clock gate, test_clk registers beside their gates and lockup latch buffers fed above the leaf (e438feb): global route -32.0/-41.6 ps after repair, detailed route -17.1 ps SS; ECO in two rounds, 0 markers; hold buffers 4,660 (7.09%); shift skew 129.5 ps; flat hold -5.0 ps at FF"
top-signoff-11,prf,final (sign-off),+17.4,-,+8.1,0,0,4828,40699,"whole run on top-route-11 with the slew rows of top-route-10 taken out: slack passes in all 72 items; electrical fails on 4 to 6 bank outputs over the views' 40 fF (the ECO's round test left capacitance out), clocks on one leaf at 113.65 ps at TT: SIGNOFF FAIL, 27 passed, recorded"
top-route-12-try,prf,global_route (stopped),+10.1,-,+11.3,0,-,-,-,"d0a974d: tree balanced on the mean of SS and FF errors; stitching with each bank's latch buffer beside the driver of a tree net read bank 0's latches 146 to 155 ps after the top's mean at every level; global routing crashed in insert_buffer (detailed placer pointOffMacro) on its first clock buffer"
top-route-12,prf,final,+27.4,-,+7.3,0,0,-,-,"323afe0: latches as sinks of the leaf nearest their bank, banks balanced again on the global routes (1 to 3 buffers a bank), ECO buffers drivers over their capacitance limit; ECO in two rounds, 0 markers; hold buffers 3,267 (5.05%); shift skew 94.0 ps; flat hold -2.8 ps at FF; chains fail on four resized latches; sign-off stopped after lvs (runs/top_route_9.rst)"
top-route-13-try,prf,stitch (stopped),-,-,-,-,-,-,-,"8db9c71: lockup latches made dont_touch at creation; stitching stopped at once with ODB-0369 on connecting their pins; taken back (7a85213 writes the chain description last instead)"
top-route-13,prf,final,-11.4,-,+8.6,0,0,4735,39486,"cca9846: rebuilt from stitching; ECO splits clknet_leaf_13 (two clusters) and gives inputs under 20 ps of hold a port buffer (157, 47 and 3 in three rounds), which took wr2_addr[4]'s setup to -11.4 ps; hold buffers 5.60% with the flow's own delay cells; shift skew 69.5 ps; chains and scan shift pass; flat setup -25.0 ps (runs/top_route_10.rst)"
top-signoff-13,prf,final (sign-off),-10.8,-,+8.6,0,0,4735,39486,"whole run on top-route-13 with prf:electrical and prf:clocks of top-route-11 taken out: clocks, drc and lvs pass; slack fails on wr2_addr[4] at SS, electrical on one bank output 0.02 to 0.43 fF over 40 fF: SIGNOFF FAIL, 27 passed, recorded"
bank-signoff-8,prf_bank,final,79.5,0.0,4.3,0,0,3611,25521,"sign-off repeated with the bench of 4b227b7, power and IR on the checkpoint peak window: SIGNOFF PASS, 28 passed, recorded; power 13.58 mW, IR 0.239% (runs/power_peak.rst)"
top-route-14,prf,final,+15.9,0.0,+1.0,0,0,4752,39336,"fb69b17: rebuilt from placement with 454 repeaters beside bank outputs, margins at global-route repair, ECO port hold delay at the register inputs (147, one round, 1,255 s); global route -8.2/-6.4 ps after repair, detailed route -60.3 ps SS; bank outputs at most 28.0 fF (runs/top_route_11.rst)"
top-signoff-14,prf,final (sign-off),+15.9,-,+0.96,0,0,4752,39336,"whole run on top-route-14: slack and electrical fail only on their pending rows (nothing under them), SIGNOFF FAIL, 27 passed, recorded; power 80.96 mW, IR 1.420%; project checks pass except flat timing (hold -2.8 ps at FF, wr1_data[32])"
bank-clean-1,prf_bank,final (sign-off),+79.0,0.0,+2.7,0,0,3615,25584,"251e6c5 from an empty build folder at 6 threads: route-bank 10,652 s (detailed route 6,018 s, ECO 4,148 s), views 108 s, sign-off 455 s: SIGNOFF PASS, 28 passed, not recorded (runs/bank_clean_build.rst)"
top-route-15,prf,final,+16.0,0.0,+0.9,0,0,4755,39373,"5bd7dc9: ECO again from top-route-14's detailed routing; port hold delay sized to the deficit at the pin nearest the register with setup room, and rounds while inputs stay under the margin (150, 25 and 2 buffers in three rounds, 3,668 s); all project checks pass, flat setup +1.5 ps, hold +1.0 ps (runs/top_route_11.rst)"
top-signoff-15,prf,final (sign-off),+16.0,-,+1.0,0,0,4755,39373,"whole run on top-route-15 with prf:slack and prf:electrical taken out of pending: SIGNOFF PASS, 29 passed, recorded; power 80.97 mW, IR 1.420% on the checkpoint peak; stamps renewed by hand, so not the clean make signoff"
power-peak-1,both,power and IR (windows),-,-,-,-,-,-,-,"bench of 4b227b7 on the builds of top-route-13 and bank-signoff-7: peak windows background 7.91/3.69, foreground 7.45/1.95, checkpoint 7.0/3.5 reads/writes a cycle with a checkpoint every 16 cycles; top 77.53 mW on the checkpoint window with banks at 12.81 mW, IR 1.341%; bank 13.58 mW, IR 0.239%; function checks pass (runs/power_peak.rst)"
netlist-sims-1,both,netlist simulations,-,-,-,-,-,-,-,"bist_netlist and scan_shift SCAN_EN=random on the final netlists of top-route-13 and the bank: both PASS (BIST 131 s, six runs, exactly the two planted macros fail; random scan_en 4,180 frames, 8,362 changes, 434 s); each FAILs on a planted defect (runs/netlist_sims.rst)"
handoff-1,both,hand-off views,-,-,-,-,-,-,-,"first make handoff, on top-route-13 and the bank of bank-signoff-7: 990 s at 4 threads, every check passes, functional IR at 1.25 times power 1.669% top; each check FAILs on a bad input (runs/handoff_1.rst)"
handoff-2,both,hand-off views,-,-,-,-,-,-,-,"make handoff on top-route-15 and the bank of bank-signoff-8 at 36753e4: 51 views in 981 s, view check, LEF, chains and IR maps pass; functional IR at 1.25 times power 1.775% top, 0.299% bank (runs/handoff_2.rst)"
signoff-clean-1,both,final (sign-off),+7.8,0,+8.2,0,0,4724,38958,"clean make signoff of d1d2db8 from an empty build/ at 8 threads in 4 h 10 min: SIGNOFF PASS at prf_bank (setup +79.2 ps, hold +7.6 ps, 13.58 mW, IR 0.240%, 25,518 cells) and prf (setup +7.8 ps, hold +8.2 ps, 80.84 mW, IR 1.418%), recorded in 194ca6a; project checks 10 of 11 pass, flat_timing FAIL -12.3 ps from its reference over the banks' registers (runs/signoff_clean_1.rst)"
flat-timing-fix-1,both,final (flat),+7.8,-,+7.5,-,-,-,-,"flat_timing with the reference chosen over the top's registers (flat_design.tcl after d1d2db8), on the files of signoff-clean-1: PASS, sign-off's reference at SS; shift_skew 62.6 ps unchanged; fails on a netlist with a context macro renamed (runs/signoff_clean_1.rst)"
handoff-3,both,hand-off views,-,-,-,-,-,-,-,"make handoff on signoff-clean-1 at 194ca6a, tree clean: 51 views in 1,058 s, view check, LEF, chains and IR maps pass; functional IR at 1.25 times power 1.772% top, 0.299% bank (runs/signoff_clean_1.rst)"
release-trial-1,both,final (sign-off --release),-,-,-,-,-,-,-,"signoff run --release -j 3 on the working build of top-route-15 and bank-signoff-8, before the clean run ended, to see the release bars: SIGNOFF PASS at prf_bank (29 passed) and prf (30 passed)"
release-1,both,final (sign-off --release),+7.8,0,+8.2,0,0,4724,38958,"signoff run --release on the files of signoff-clean-1 with its record: SIGNOFF PASS at prf_bank (28 passed) and prf (29 passed), record within 2% (runs/signoff_clean_1.rst)"
flat-timing-fix-2,both,final (flat),+7.8,-,+7.5,-,-,-,-,"flat_timing tightened (each bank clock net must reach a cell, no reference inside a bank, one SPEF reader) on the files of signoff-clean-1: same eight figures, PASS; shift_skew 62.6 ps; fails on a bank netlist whose clk reaches no cell (tests/cases/bank_clock_cut.sh) and on a renamed context macro (runs/signoff_clean_1.rst)"
signoff-clean-2,both,top ECO (stopped),-36.4,-,-31.1,0,193,-,-,"clean make signoff of a7360d4 from an empty build/ at 8 threads: bank SIGNOFF PASS (setup +77.0 ps, hold +8.0 ps, 13.58 mW, IR 0.239%, 25,584 cells; --release also PASS, record 56 of 56 within 2%); the top's ECO round 1 met DRT-1231 on u_swap_engine/swapin_data[97] SE, its in-session router retry left 193 markers and the stage stopped; top not signed off, project checks not run; layout differs from signoff-clean-1 from the bank's optimize_mirroring on (runs/signoff_clean_2.rst)"
eco-retry-1,prf,final (sign-off on a copy),+12.3,0,+8.2,0,0,-,39063,"eco.tcl that runs a round again in a new process after DRT-1231, by hand on a copy of signoff-clean-2's top build: round 1 stopped on the same pin, ran again with net11503 routed too and routed to 0 markers; rounds 2 and 3 to 0 (flow: +12.3 ps SS, +6.6 ps FF); fill and final by hand; signoff run: 27 passed, setup +12.3 ps, hold +8.2 ps, failed levels and record because the copy lacked the bank's sign-off folder (top power 26.55 mW without the banks) (runs/signoff_clean_2.rst)"
signoff-clean-3,both,final (sign-off),+12.3,0,+8.2,0,0,4721,39063,"clean make signoff of 55702fa from an empty build/ at 8 threads in 4 h 36 min: 16 steps passed, 0 failed; SIGNOFF PASS at prf_bank (setup +77.0 ps, hold +8.0 ps, 13.58 mW, IR 0.239%, 25,584 cells) and prf (setup +12.3 ps, hold +8.2 ps, 80.88 mW, IR 1.417%), recorded in c338080; every project check passed (flat timing +10.3 ps, +7.3 ps; shift skew 70.8 ps); the top's ECO round 1 met DRT-1231 and ran again in a new process to 0 markers; same layout as signoff-clean-2 (runs/signoff_clean_3.rst)"
handoff-4,both,hand-off views,-,-,-,-,-,-,-,"make handoff on signoff-clean-3 at c338080, tree clean: 51 views in 1,029 s, view check (clock-to-output up to 27.4 ps, 4.4%, early at SS), LEF, chains and IR maps pass; functional IR at 1.25 times power 1.772% top, 0.299% bank (runs/signoff_clean_3.rst)"
release-2,both,final (sign-off --release),+12.3,0,+8.2,0,0,4721,39063,"signoff run --release on the files of signoff-clean-3 with its record: SIGNOFF PASS at prf_bank (28 passed) and prf (29 passed), record within 2% (56 and 58 items) (runs/signoff_clean_3.rst)"
rebuild-1,both,final (sign-off),+5.4,-,+1.5,0,0,-,-,"clean make signoff of 2d52207 (release 1.1) from an empty build/ at 8 threads in 5 h 44 min: 14 steps passed, 2 failed; bank SIGNOFF PASS (setup +82.0 ps, hold +1.5 ps); prf SIGNOFF FAIL on clocks (ready_enable 73.6 ps after the port mean, limit 62.5 ps), setup +5.4 ps, hold +8.2 ps; shift_skew failed (106.5 ps); flat timing +5.6 ps, +1.5 ps; bank mirrored 7,766 cells against 7,765 in release 1.1, so the layout differed (runs/rebuild_release_1_1.rst)"
eco-route-1,prf_bank,eco (copy),+77.6,0.0,+8.1,-,0,-,-,"eco.tcl of this change on a copy of the bank of signoff-clean-3 at 4 threads: 75 cells and 170 nets (146 and 24 that end on a pin at a gcell line), router 10:06 in six iterations (636, 56, 25, 4, 4, 0 markers) against 1:24:24 in five (833, 335, 315, 3, 0) for the script of 2d52207 on the same input, stage 897 s against 5,361 s; the top was not run through the stage (runs/eco_route_1.rst)"
eco-route-1-top,prf,eco (copy),+11.3,0.0,+6.2,-,0,-,-,"eco.tcl of this change on a copy of the top of signoff-clean-3 at 4 threads: two rounds in 4,957 s without DRT-1231 (831 and 115 nets routed again, 29 and 21 of them for a wire end on a pin at a gcell line), router 30:43 and 29:42; the old script was not run on the top at 4 threads (runs/eco_route_1.rst)"
repeat-1-bank,prf_bank,detailed_route (x2),-,-,-,0,0,-,-,"flow of 2d52207 from empty build folders in two paths at 8 threads: every stage from synthesis to detailed routing wrote the same DEF, netlist and SPEF (both placements mirrored 7,766 cells); both ECOs stopped on DRT-1231 at the same pin and were stopped unfinished; one detailed route ran again after the machine ran out of memory (runs/repeat_1.rst)"
repeat-1-top,prf,global_route (x2),-,-,-,0,-,-,-,"flow of e76f6e0 (name-order mirroring) from empty top build folders in two paths at 8 threads against release 1.1 bank views: every stage from synthesis to global routing wrote the same DEF and netlist; both detailed routes were stopped by the machine running out of memory and not compared (runs/repeat_1.rst)"
eco-guard-1,prf_bank,eco (copy),+79.2,0.0,+14.0,-,0,-,-,"eco.tcl of dfd8467 (guard bands, clock guard, routing change) on repeat-1-bank's detailed routing at 8 threads: two rounds in 23 min (894 and 28 cells), hold -7.3 to +14.0 ps at FF, no DRT-1231, clock guard worst 15.0 ps of 50; hold buffers 6.13% of cell area (runs/eco_route_1.rst)"
gating-bank-1,prf_bank,cts,5.9,0.0,6.9,-,-,-,-,"gated RTL at 5 threads; clock guard 17.8 ps SS, 13.3 ps FF; worst setup from rst_n into gate enables (runs/clock_gating_1.rst)"
gating-top-1,prf,cts (stopped),-23.1,-,11.6,-,-,-,-,"clock guard failed: -clk_nets leaves the 88 gated clocks unbalanced, port registers 77.0 ps, group 4 133.3 ps at SS (runs/clock_gating_1.rst)"
gating-top-2,prf,cts (stopped),-14.3,-,11.3,-,-,-,-,"clock guard failed with -balance_levels: 90.5 ps, 147.0 ps (runs/clock_gating_1.rst)"
gating-top-3,prf,cts (stopped),-59.8,-,11.3,-,-,-,-,"clock guard failed with gates moved up by lateness: 114.9 ps, 172.7 ps (runs/clock_gating_1.rst)"
gating-top-4,prf,cts (stopped),-18.4,-,11.9,-,-,-,-,"clock guard failed with the tree on its own clock at the multiplexer: 55.5 ps, 103.4 ps (runs/clock_gating_1.rst)"
gating-top-5,prf,cts (stopped),5.5,-,11.8,-,-,-,-,"clock guard failed after balance_gated_clocks: 54.1 ps (hold_young_reads), 94.4 ps (runs/clock_gating_1.rst)"
gating-top-6,prf,cts,5.7,-,11.8,-,-,-,-,"clock guard passes: 40.4 ps SS, 46.8 ps FF, group 4 65.0 and 59.1 ps; repeated with the same figures (runs/clock_gating_1.rst)"
gated-clean-1,prf_bank,global_route,-311.5,-,-266.4,0,-,4360,-,"first clean make signoff of the gated design (6de3f52, 11 threads): detailed routing refused; global routing demand 59.7% against 51.5% for the previous RTL, detours gave 136 to 484 ps of wire delay; bank synthesis 25,275 cells against 22,486 (runs/clock_gating_1.rst)"
gated-clean-2,prf_bank,global_route (stopped),-,-,-,-,-,4019,-,"second clean make signoff of the gated design (92d9168, AND-OR read, 11 threads): bank global routing still removing overflow after 34 min (previous RTL under 3 min), stopped; clock HPWL +34%, signal +13% at stitching (runs/clock_gating_1.rst)"
gated-grx-1,prf_bank,global_route (scratch),-,-,-,267,-,-,-,"global routing alone on 92d9168's stitched bank, ten congestion iterations: over 17 min unfinished as the flow has it; 60 s and 267 overflow without the clock nets' spacing rules, 128 s and 247 with them on the free tree only, 557 s and 0 with M2 and M3 at 0.5 and 0.35; previous RTL 15 s, 0 (runs/clock_gating_1.rst)"
gated-bank-gr-1,prf_bank,global_route,21.2,0.0,-1.9,0,-,-,-,"RTL of 92d9168 with the spacing rule off 148 nets below clock gates and M2/M3 adjusted 0.5/0.35 (6024736), 12 threads: global routing stage 178 s, no overflow; before repair -0.3 ps setup SS, -7.1 ps hold FF (runs/clock_gating_1.rst)"
gated-bank-dr-1,prf_bank,detailed_route,16.7,0.0,0.5,0,0,4033,-,"gated-bank-gr-1 through detailed routing at 12 threads: 961 s, 0 violations, setup +16.7 ps SS, hold +0.5 ps FF before the ECO (runs/clock_gating_1.rst, doc/images/clock_gates_1_prf_bank_detailed_route.png)"
gated-top-cts-1,prf,cts,12.3,-,11.8,-,-,-,-,"2d821c5 (AND-OR bank 101.95 x 69.39 um, block 492.53 um, rule off 136 nets below gates) at 12 threads with the bank's tree-stage views: clock guard 26.7 ps SS, 33.2 ps FF, group 4 60.0 and 51.9 ps (runs/clock_gating_1.rst)"
signoff-clean-4-bank,prf_bank,signoff,16.5,0.0,10.8,0,0,3608,25962,"clean make signoff of de93bbf at 8 threads (4 beside): bank layout 2,700 s, ECO in two rounds to +15.9/+10.8 ps, SIGNOFF PASS (27 passed), power 5.21 mW in the checkpoint window against 13.58 before gating, IR 0.396% VDD (runs/signoff_clean_4.rst)"
signoff-clean-4-top,prf,eco,-16.2,-,10.5,0,0,-,-,"same run: top detailed routing 0 violations at -1.9 ps setup SS / -62.8 ps hold FF; ECO round 2 left wr0_addr[2] into g_port[0].waiting at -16.2 ps against a gated reference register 80 ps after it, round 3 changed 5 cells; stopped, not signed off (runs/signoff_clean_4.rst)"
eco-margin-only,prf,eco,-18.9,-,-0.3,0,0,-,-,"rerun of signoff-clean-4's top ECO from its detailed routing at 7 threads with hold repair's 15 ps setup margin alone, in the old order: the same 1,264 hold buffers, hold16318 again behind the test-mode gate of wr1_addr[6], round 1 at -18.9 ps SS; stopped in round 2, so the order became the fix (runs/signoff_5.rst)"
signoff-5-top-787af2f,prf,signoff,14.9,0.0,13.5,0,0,4733,39083,"sign-off of the same top at 787af2f in make signoff: SIGNOFF FAIL on slack (the pending row of signoff-clean-4 with nothing under it) and constrained (38 scan inputs of flops untimed in shift and capture, scan_in[9] to [12] cut); flat_timing and shift_skew FAIL with 388 registers unclocked behind gates whose ENA test mode holds at 0; mended by 219ebb4, cadbef8 and 4a83b2d (runs/signoff_5.rst)"
signoff-5-bank,prf_bank,signoff,16.5,0.0,10.8,0,0,3608,25962,"make signoff of 787af2f on the build of signoff-clean-4 at 8 threads: bank ECO again in two rounds (1,375 s) to the same database byte for byte; SIGNOFF PASS at 4a83b2d (27 passed), 5.21 mW in the checkpoint window (runs/signoff_5.rst)"
signoff-5-top,prf,signoff,14.9,0.0,13.5,0,0,4733,39083,"same run: top ECO from signoff-clean-4's detailed routing in three rounds (4,106 s) to +13.4/+12.6 ps with the port hold step ahead of hold repair; SIGNOFF PASS at 4a83b2d (28 passed), 43.18 mW in the checkpoint window against 80.59 before gating, IR 0.953% VDD on the 50 um array; every project check passed (runs/signoff_5.rst)"
