name,figure,value
dtc,bench_cycles,5664
dtc,bench_due_hits_beats_per_cycle,1
dtc,bench_hit_beats_per_cycle,1
dtc,bench_hit_latency_cycles,11
dtc,bench_hit_latency_loaded_cycles,18
dtc,bench_hit_latency_loaded_mixed_cycles,14
dtc,bench_hit_latency_loaded_reads_cycles,18
dtc,bench_hit_latency_workload_cycles,16
dtc,bench_idle_end_ns,3908.25
dtc,bench_idle_start_ns,1181.25
dtc,bench_owed_hits_beats_per_cycle,1
dtc,bench_row2_share_lead,1
dtc,bench_row_hit_beats_per_cycle,1
dtc,bench_short_reset_late_writes,0
dtc,bench_short_reset_longest_access_pclk,8
dtc,bench_workload_end_ns,3808.26
dtc,bench_workload_start_ns,2718.36
dtc,cell_area_um2,11942.1
dtc,core_area_um2,276613
dtc,die_area_um2,277901
dtc,excepted_endpoints,19914
dtc,exceptions,13
dtc,hold_slack_ns,0.008504
dtc,max_delays_ns,2.727
dtc,period_ns,0.909
dtc,power_mw,296.718
dtc,setup_slack_ns,0.000765
dtc,synth_cells,35721
dtc,timed_endpoints,66930
dtc,wire_length_um,2.37883e+06
dtc_eco,bench_cycles,5664
dtc_eco,bench_due_hits_beats_per_cycle,1
dtc_eco,bench_hit_beats_per_cycle,1
dtc_eco,bench_hit_latency_cycles,11
dtc_eco,bench_hit_latency_loaded_cycles,18
dtc_eco,bench_hit_latency_loaded_mixed_cycles,14
dtc_eco,bench_hit_latency_loaded_reads_cycles,18
dtc_eco,bench_hit_latency_workload_cycles,16
dtc_eco,bench_idle_end_ns,3908.25
dtc_eco,bench_idle_start_ns,1181.25
dtc_eco,bench_owed_hits_beats_per_cycle,1
dtc_eco,bench_row2_share_lead,1
dtc_eco,bench_row_hit_beats_per_cycle,1
dtc_eco,bench_short_reset_late_writes,0
dtc_eco,bench_short_reset_longest_access_pclk,8
dtc_eco,bench_workload_end_ns,3808.26
dtc_eco,bench_workload_start_ns,2718.36
dtc_eco,cell_area_um2,11966.8
dtc_eco,core_area_um2,276613
dtc_eco,die_area_um2,277901
dtc_eco,excepted_endpoints,19914
dtc_eco,exceptions,13
dtc_eco,hold_slack_ns,0.009773
dtc_eco,max_delays_ns,2.727
dtc_eco,period_ns,0.909
dtc_eco,power_mw,297.244
dtc_eco,setup_slack_ns,0.006528
dtc_eco,synth_cells,35721
dtc_eco,timed_endpoints,66930
dtc_eco,wire_length_um,2.44303e+06
dtc_slice,bench_cycles,5664
dtc_slice,bench_due_hits_beats_per_cycle,1
dtc_slice,bench_hit_beats_per_cycle,1
dtc_slice,bench_hit_latency_cycles,11
dtc_slice,bench_hit_latency_loaded_cycles,18
dtc_slice,bench_hit_latency_loaded_mixed_cycles,14
dtc_slice,bench_hit_latency_loaded_reads_cycles,18
dtc_slice,bench_hit_latency_workload_cycles,16
dtc_slice,bench_idle_end_ns,3908.25
dtc_slice,bench_idle_start_ns,1181.25
dtc_slice,bench_owed_hits_beats_per_cycle,1
dtc_slice,bench_row2_share_lead,1
dtc_slice,bench_row_hit_beats_per_cycle,1
dtc_slice,bench_short_reset_late_writes,0
dtc_slice,bench_short_reset_longest_access_pclk,8
dtc_slice,bench_workload_end_ns,3808.26
dtc_slice,bench_workload_start_ns,2718.36
dtc_slice,cell_area_um2,7049.82
dtc_slice,core_area_um2,22697.9
dtc_slice,die_area_um2,23031.3
dtc_slice,excepted_endpoints,0
dtc_slice,exceptions,2
dtc_slice,hold_slack_ns,0.002188
dtc_slice,period_ns,0.909
dtc_slice,power_mw,32.2827
dtc_slice,setup_slack_ns,0.033568
dtc_slice,synth_cells,27955
dtc_slice,timed_endpoints,53708
dtc_slice,wire_length_um,470735
