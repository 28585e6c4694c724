name,figure,value
dtc,bench_cycles,5730
dtc,bench_hit_beats_per_cycle,1
dtc,bench_hit_latency_cycles,11
dtc,bench_hit_latency_loaded_cycles,17
dtc,bench_idle_end_ns,3908.25
dtc,bench_idle_start_ns,1181.25
dtc,bench_short_reset_late_writes,0
dtc,bench_short_reset_longest_access_pclk,8
dtc,bench_workload_end_ns,3869.16
dtc,bench_workload_start_ns,2778.36
dtc,cell_area_um2,12688.9
dtc,core_area_um2,276613
dtc,die_area_um2,277901
dtc,excepted_endpoints,19886
dtc,exceptions,13
dtc,hold_slack_ns,0.010525
dtc,max_delays_ns,2.727
dtc,period_ns,0.909
dtc,power_mw,300.109
dtc,setup_slack_ns,0.054467
dtc,synth_cells,35608
dtc,timed_endpoints,66848
dtc,wire_length_um,2.36307e+06
