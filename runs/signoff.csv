name,figure,value
prf,bench_bist_cycles,649
prf,bench_checked_reads,19572
prf,bench_cycles,2956
prf,bench_one_bank_reads_per_cycle,2
prf,bench_peak_background_checkpoint_interval_cycles,150.7
prf,bench_peak_background_checkpoint_interval_max_cycles,151
prf,bench_peak_background_checkpoints,4
prf,bench_peak_background_end_ns,2123.4
prf,bench_peak_background_reads_per_cycle,7.907
prf,bench_peak_background_restores,4
prf,bench_peak_background_start_ns,1373.4
prf,bench_peak_background_writes_per_cycle,3.687
prf,bench_peak_checkpoint_checkpoint_interval_cycles,16
prf,bench_peak_checkpoint_checkpoint_interval_max_cycles,16
prf,bench_peak_checkpoint_checkpoints,38
prf,bench_peak_checkpoint_end_ns,3655.9
prf,bench_peak_checkpoint_reads_per_cycle,7
prf,bench_peak_checkpoint_restores,0
prf,bench_peak_checkpoint_start_ns,2905.9
prf,bench_peak_checkpoint_writes_per_cycle,3.5
prf,bench_peak_foreground_checkpoint_interval_cycles,28.9
prf,bench_peak_foreground_checkpoint_interval_max_cycles,29
prf,bench_peak_foreground_checkpoints,21
prf,bench_peak_foreground_end_ns,2887.2
prf,bench_peak_foreground_reads_per_cycle,7.453
prf,bench_peak_foreground_restores,21
prf,bench_peak_foreground_start_ns,2137.2
prf,bench_peak_foreground_writes_per_cycle,1.953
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
prf,bench_unchecked_reads,2292
prf,bench_writes_per_cycle,4
prf,cell_area_um2,4733.41
prf,core_area_um2,61163.4
prf,die_area_um2,63832.4
prf,excepted_endpoints,12045
prf,exceptions,18
prf,hold_slack_ns,0.013542
prf,max_delays_ns,2.85
prf,multicycles,17
prf,period_ns,1.25
prf,power_mw,43.1799
prf,setup_slack_ns,0.014914
prf,synth_cells,30083
prf,timed_endpoints,33684
prf,wire_length_um,609481
prf_bank,bench_bist_cycles,649
prf_bank,bench_checked_reads,19572
prf_bank,bench_cycles,2956
prf_bank,bench_one_bank_reads_per_cycle,2
prf_bank,bench_peak_background_checkpoint_interval_cycles,150.7
prf_bank,bench_peak_background_checkpoint_interval_max_cycles,151
prf_bank,bench_peak_background_checkpoints,4
prf_bank,bench_peak_background_end_ns,2123.4
prf_bank,bench_peak_background_reads_per_cycle,7.907
prf_bank,bench_peak_background_restores,4
prf_bank,bench_peak_background_start_ns,1373.4
prf_bank,bench_peak_background_writes_per_cycle,3.687
prf_bank,bench_peak_checkpoint_checkpoint_interval_cycles,16
prf_bank,bench_peak_checkpoint_checkpoint_interval_max_cycles,16
prf_bank,bench_peak_checkpoint_checkpoints,38
prf_bank,bench_peak_checkpoint_end_ns,3655.9
prf_bank,bench_peak_checkpoint_reads_per_cycle,7
prf_bank,bench_peak_checkpoint_restores,0
prf_bank,bench_peak_checkpoint_start_ns,2905.9
prf_bank,bench_peak_checkpoint_writes_per_cycle,3.5
prf_bank,bench_peak_foreground_checkpoint_interval_cycles,28.9
prf_bank,bench_peak_foreground_checkpoint_interval_max_cycles,29
prf_bank,bench_peak_foreground_checkpoints,21
prf_bank,bench_peak_foreground_end_ns,2887.2
prf_bank,bench_peak_foreground_reads_per_cycle,7.453
prf_bank,bench_peak_foreground_restores,21
prf_bank,bench_peak_foreground_start_ns,2137.2
prf_bank,bench_peak_foreground_writes_per_cycle,1.953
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
prf_bank,bench_unchecked_reads,2292
prf_bank,bench_writes_per_cycle,4
prf_bank,cell_area_um2,3607.92
prf_bank,core_area_um2,6352.91
prf_bank,die_area_um2,7074.45
prf_bank,excepted_endpoints,0
prf_bank,exceptions,3
prf_bank,hold_slack_ns,0.010825
prf_bank,period_ns,1.25
prf_bank,power_mw,5.20639
prf_bank,setup_slack_ns,0.016545
prf_bank,synth_cells,21433
prf_bank,timed_endpoints,42676
prf_bank,wire_length_um,250712
