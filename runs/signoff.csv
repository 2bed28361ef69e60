name,figure,value
prf,bench_bist_cycles,649
prf,bench_checked_reads,13234
prf,bench_cycles,2370
prf,bench_one_bank_reads_per_cycle,2
prf,bench_peak_background_checkpoints,11
prf,bench_peak_background_end_ns,2123.4
prf,bench_peak_background_reads_per_cycle,5.572
prf,bench_peak_background_restores,10
prf,bench_peak_background_start_ns,1373.4
prf,bench_peak_background_writes_per_cycle,2.323
prf,bench_peak_foreground_checkpoints,19
prf,bench_peak_foreground_end_ns,2902.2
prf,bench_peak_foreground_reads_per_cycle,5.13
prf,bench_peak_foreground_restores,20
prf,bench_peak_foreground_start_ns,2152.2
prf,bench_peak_foreground_writes_per_cycle,1.222
prf,bench_random_commands,256
prf,bench_random_reads,8491
prf,bench_random_writes,3495
prf,bench_read_latency_after_write_cycles,7
prf,bench_read_latency_cycles,4
prf,bench_read_latency_one_bank_cycles,7
prf,bench_reads_per_cycle,8
prf,bench_restore_contended_cycles,139
prf,bench_restore_cycles,13
prf,bench_restore_foreground_contended_cycles,15
prf,bench_scan_frame_cycles,228
prf,bench_test_mode_samples,382
prf,bench_unchecked_reads,1638
prf,bench_writes_per_cycle,4
prf,cell_area_um2,4734.62
prf,core_area_um2,62063.2
prf,die_area_um2,64763.2
prf,excepted_endpoints,11955
prf,exceptions,17
prf,hold_slack_ns,0.008567
prf,max_delays_ns,2.85
prf,multicycles,17
prf,period_ns,1.25
prf,power_mw,73.8629
prf,setup_slack_ns,-0.010849
prf,synth_cells,33179
prf,timed_endpoints,34085
prf,wire_length_um,629564
prf_bank,bench_bist_cycles,649
prf_bank,bench_checked_reads,13234
prf_bank,bench_cycles,2370
prf_bank,bench_one_bank_reads_per_cycle,2
prf_bank,bench_peak_background_checkpoints,11
prf_bank,bench_peak_background_end_ns,2123.4
prf_bank,bench_peak_background_reads_per_cycle,5.572
prf_bank,bench_peak_background_restores,10
prf_bank,bench_peak_background_start_ns,1373.4
prf_bank,bench_peak_background_writes_per_cycle,2.323
prf_bank,bench_peak_foreground_checkpoints,19
prf_bank,bench_peak_foreground_end_ns,2902.2
prf_bank,bench_peak_foreground_reads_per_cycle,5.13
prf_bank,bench_peak_foreground_restores,20
prf_bank,bench_peak_foreground_start_ns,2152.2
prf_bank,bench_peak_foreground_writes_per_cycle,1.222
prf_bank,bench_random_commands,256
prf_bank,bench_random_reads,8491
prf_bank,bench_random_writes,3495
prf_bank,bench_read_latency_after_write_cycles,7
prf_bank,bench_read_latency_cycles,4
prf_bank,bench_read_latency_one_bank_cycles,7
prf_bank,bench_reads_per_cycle,8
prf_bank,bench_restore_contended_cycles,139
prf_bank,bench_restore_cycles,13
prf_bank,bench_restore_foreground_contended_cycles,15
prf_bank,bench_scan_frame_cycles,228
prf_bank,bench_test_mode_samples,382
prf_bank,bench_unchecked_reads,1638
prf_bank,bench_writes_per_cycle,4
prf_bank,cell_area_um2,3610.96
prf_bank,core_area_um2,6617.42
prf_bank,die_area_um2,7353.42
prf_bank,excepted_endpoints,0
prf_bank,exceptions,3
prf_bank,hold_slack_ns,0.00429
prf_bank,period_ns,1.25
prf_bank,power_mw,12.8107
prf_bank,setup_slack_ns,0.079469
prf_bank,synth_cells,22482
prf_bank,timed_endpoints,42431
prf_bank,wire_length_um,213176
