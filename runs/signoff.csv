name,figure,value
boyle_dir,bench_hit_latency_cycles,7
boyle_dir,bench_miss_requests_per_kcycle,1011
boyle_dir,bench_owned_writes_per_kcycle,408
boyle_dir,bench_random_bank_requests_per_kcycle,1836
boyle_dir,bench_requests_per_kcycle,2000
boyle_dir,cell_area_um2,3850.29
boyle_dir,core_area_um2,197517
boyle_dir,die_area_um2,198504
boyle_dir,excepted_endpoints,3121
boyle_dir,exceptions,22
boyle_dir,hold_slack_ns,0.010878
boyle_dir,max_delays_ns,12.7725
boyle_dir,period_ns,1.25
boyle_dir,power_mw,248.431
boyle_dir,setup_slack_ns,0.047572
boyle_dir,synth_cells,15544
boyle_dir,timed_endpoints,20999
boyle_dir,wire_length_um,611183
boyle_dir_900,bench_hit_latency_cycles,7
boyle_dir_900,bench_miss_requests_per_kcycle,1007
boyle_dir_900,bench_owned_writes_per_kcycle,408
boyle_dir_900,bench_random_bank_requests_per_kcycle,1836
boyle_dir_900,bench_requests_per_kcycle,2000
boyle_dir_900,cell_area_um2,3789.66
boyle_dir_900,core_area_um2,197517
boyle_dir_900,die_area_um2,198504
boyle_dir_900,excepted_endpoints,3121
boyle_dir_900,exceptions,22
boyle_dir_900,hold_slack_ns,0.006064
boyle_dir_900,max_delays_ns,12.4598
boyle_dir_900,period_ns,1.111
boyle_dir_900,power_mw,277.708
boyle_dir_900,setup_slack_ns,0.006789
boyle_dir_900,synth_cells,15753
boyle_dir_900,timed_endpoints,21148
boyle_dir_900,wire_length_um,606344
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
dir_bank,bench_miss_requests_per_kcycle,1011
dir_bank,bench_owned_writes_per_kcycle,408
dir_bank,bench_random_bank_requests_per_kcycle,1836
dir_bank,bench_requests_per_kcycle,2000
dir_bank,cell_area_um2,3826.23
dir_bank,core_area_um2,10248.9
dir_bank,die_area_um2,13411.9
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.011681
dir_bank,period_ns,1.25
dir_bank,power_mw,29.3721
dir_bank,setup_slack_ns,0.032884
dir_bank,synth_cells,19686
dir_bank,timed_endpoints,20016
dir_bank,wire_length_um,258978
dir_bank_900,bench_hit_latency_cycles,7
dir_bank_900,bench_miss_requests_per_kcycle,1007
dir_bank_900,bench_owned_writes_per_kcycle,408
dir_bank_900,bench_random_bank_requests_per_kcycle,1836
dir_bank_900,bench_requests_per_kcycle,2000
dir_bank_900,cell_area_um2,3900.35
dir_bank_900,core_area_um2,10248.9
dir_bank_900,die_area_um2,13411.9
dir_bank_900,excepted_endpoints,0
dir_bank_900,exceptions,1
dir_bank_900,hold_slack_ns,0.011704
dir_bank_900,period_ns,1.111
dir_bank_900,power_mw,32.9291
dir_bank_900,setup_slack_ns,0.028718
dir_bank_900,synth_cells,20734
dir_bank_900,timed_endpoints,20016
dir_bank_900,wire_length_um,246410
