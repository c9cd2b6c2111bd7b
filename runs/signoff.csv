name,figure,value
boyle_dir,bench_hit_latency_cycles,7
boyle_dir,bench_miss_requests_per_kcycle,999
boyle_dir,bench_owned_writes_per_kcycle,408
boyle_dir,bench_random_bank_requests_per_kcycle,1836
boyle_dir,bench_requests_per_kcycle,2000
boyle_dir,cell_area_um2,3871.05
boyle_dir,core_area_um2,197517
boyle_dir,die_area_um2,198504
boyle_dir,excepted_endpoints,3126
boyle_dir,exceptions,22
boyle_dir,hold_slack_ns,0.009077
boyle_dir,max_delays_ns,12.7725
boyle_dir,period_ns,1.25
boyle_dir,power_mw,243.846
boyle_dir,setup_slack_ns,0.114964
boyle_dir,synth_cells,16133
boyle_dir,timed_endpoints,21202
boyle_dir,wire_length_um,626463
boyle_dir_900,bench_hit_latency_cycles,7
boyle_dir_900,bench_miss_requests_per_kcycle,1003
boyle_dir_900,bench_owned_writes_per_kcycle,408
boyle_dir_900,bench_random_bank_requests_per_kcycle,1836
boyle_dir_900,bench_requests_per_kcycle,2000
boyle_dir_900,cell_area_um2,3867.91
boyle_dir_900,core_area_um2,197517
boyle_dir_900,die_area_um2,198504
boyle_dir_900,excepted_endpoints,3132
boyle_dir_900,exceptions,22
boyle_dir_900,hold_slack_ns,0.010985
boyle_dir_900,max_delays_ns,12.4598
boyle_dir_900,period_ns,1.111
boyle_dir_900,power_mw,277.735
boyle_dir_900,setup_slack_ns,0.006054
boyle_dir_900,synth_cells,16303
boyle_dir_900,timed_endpoints,21212
boyle_dir_900,wire_length_um,619409
boyle_dir_eco,bench_hit_latency_cycles,7
boyle_dir_eco,bench_miss_requests_per_kcycle,1011
boyle_dir_eco,bench_owned_writes_per_kcycle,408
boyle_dir_eco,bench_random_bank_requests_per_kcycle,1836
boyle_dir_eco,bench_requests_per_kcycle,2000
boyle_dir_eco,cell_area_um2,3890.95
boyle_dir_eco,core_area_um2,197517
boyle_dir_eco,die_area_um2,198504
boyle_dir_eco,excepted_endpoints,3121
boyle_dir_eco,exceptions,22
boyle_dir_eco,hold_slack_ns,0.012865
boyle_dir_eco,max_delays_ns,12.7725
boyle_dir_eco,period_ns,1.25
boyle_dir_eco,power_mw,248.489
boyle_dir_eco,setup_slack_ns,0.045667
boyle_dir_eco,synth_cells,15771
boyle_dir_eco,timed_endpoints,21135
boyle_dir_eco,wire_length_um,621674
boyle_dir_eco2,bench_hit_latency_cycles,7
boyle_dir_eco2,bench_miss_requests_per_kcycle,1006
boyle_dir_eco2,bench_owned_writes_per_kcycle,408
boyle_dir_eco2,bench_random_bank_requests_per_kcycle,1836
boyle_dir_eco2,bench_requests_per_kcycle,2000
boyle_dir_eco2,cell_area_um2,3894.73
boyle_dir_eco2,core_area_um2,197517
boyle_dir_eco2,die_area_um2,198504
boyle_dir_eco2,excepted_endpoints,3121
boyle_dir_eco2,exceptions,22
boyle_dir_eco2,hold_slack_ns,0.012865
boyle_dir_eco2,max_delays_ns,12.7725
boyle_dir_eco2,period_ns,1.25
boyle_dir_eco2,power_mw,248.465
boyle_dir_eco2,setup_slack_ns,0.04567
boyle_dir_eco2,synth_cells,15758
boyle_dir_eco2,timed_endpoints,21148
boyle_dir_eco2,wire_length_um,621909
dir_bank,bench_hit_latency_cycles,7
dir_bank,bench_miss_requests_per_kcycle,999
dir_bank,bench_owned_writes_per_kcycle,408
dir_bank,bench_random_bank_requests_per_kcycle,1836
dir_bank,bench_requests_per_kcycle,2000
dir_bank,cell_area_um2,3921.33
dir_bank,core_area_um2,10248.9
dir_bank,die_area_um2,13411.9
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.012395
dir_bank,period_ns,1.25
dir_bank,power_mw,29.0358
dir_bank,setup_slack_ns,0.0334
dir_bank,synth_cells,20336
dir_bank,timed_endpoints,20100
dir_bank,wire_length_um,257389
dir_bank_900,bench_hit_latency_cycles,7
dir_bank_900,bench_miss_requests_per_kcycle,1003
dir_bank_900,bench_owned_writes_per_kcycle,408
dir_bank_900,bench_random_bank_requests_per_kcycle,1836
dir_bank_900,bench_requests_per_kcycle,2000
dir_bank_900,cell_area_um2,4106.98
dir_bank_900,core_area_um2,10248.9
dir_bank_900,die_area_um2,13411.9
dir_bank_900,excepted_endpoints,0
dir_bank_900,exceptions,1
dir_bank_900,hold_slack_ns,0.012296
dir_bank_900,period_ns,1.111
dir_bank_900,power_mw,33.18
dir_bank_900,setup_slack_ns,0.022077
dir_bank_900,synth_cells,20870
dir_bank_900,timed_endpoints,20100
dir_bank_900,wire_length_um,293368
