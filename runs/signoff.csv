name,figure,value
buchu_smu,bench_cycles,3252
buchu_smu,bench_diverted_latency_peak,0
buchu_smu,bench_l2_outstanding_peak,8
buchu_smu,bench_stores_per_cycle,1
buchu_smu,bench_workload_end_ns,2162.3
buchu_smu,bench_workload_start_ns,496.3
buchu_smu,cell_area_um2,6989.08
buchu_smu,core_area_um2,90183.1
buchu_smu,die_area_um2,90890.6
buchu_smu,excepted_endpoints,814
buchu_smu,exceptions,16
buchu_smu,hold_slack_ns,0.010008
buchu_smu,max_delays_ns,0.833
buchu_smu,period_ns,0.833
buchu_smu,power_mw,112.591
buchu_smu,setup_slack_ns,0.047918
buchu_smu,synth_cells,29413
buchu_smu,timed_endpoints,47291
buchu_smu,wire_length_um,943581
smu_bank,bench_cycles,3252
smu_bank,bench_diverted_latency_peak,0
smu_bank,bench_l2_outstanding_peak,8
smu_bank,bench_stores_per_cycle,1
smu_bank,bench_workload_end_ns,2162.3
smu_bank,bench_workload_start_ns,496.3
smu_bank,cell_area_um2,3099.56
smu_bank,core_area_um2,8503.06
smu_bank,die_area_um2,12829.1
smu_bank,excepted_endpoints,0
smu_bank,exceptions,2
smu_bank,hold_slack_ns,0.010307
smu_bank,period_ns,0.833
smu_bank,power_mw,23.3667
smu_bank,setup_slack_ns,0.016026
smu_bank,synth_cells,17162
smu_bank,timed_endpoints,19415
smu_bank,wire_length_um,115408
