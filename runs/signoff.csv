name,figure,value
ising_core,bench_corrections_per_trial,8
ising_core,bench_cycles_per_trial,9
ising_core,bench_workload_end_ns,313717
ising_core,bench_workload_start_ns,304679
ising_core,cell_area_um2,2810.75
ising_core,core_area_um2,142884
ising_core,die_area_um2,146169
ising_core,excepted_endpoints,150
ising_core,exceptions,14
ising_core,hold_slack_ns,0.002209
ising_core,max_delays_ns,1
ising_core,period_ns,1
ising_core,power_mw,211.974
ising_core,setup_slack_ns,0.010274
ising_core,synth_cells,18374
ising_core,timed_endpoints,12749
ising_core,wire_length_um,189329
ising_core_eco1,bench_corrections_per_trial,8
ising_core_eco1,bench_cycles_per_trial,9
ising_core_eco1,bench_workload_end_ns,313717
ising_core_eco1,bench_workload_start_ns,304679
ising_core_eco1,cell_area_um2,2817.64
ising_core_eco1,core_area_um2,142884
ising_core_eco1,die_area_um2,146169
ising_core_eco1,excepted_endpoints,150
ising_core_eco1,exceptions,14
ising_core_eco1,hold_slack_ns,0.002209
ising_core_eco1,max_delays_ns,1
ising_core_eco1,period_ns,1
ising_core_eco1,power_mw,211.974
ising_core_eco1,setup_slack_ns,0.010274
ising_core_eco1,synth_cells,18475
ising_core_eco1,timed_endpoints,12749
ising_core_eco1,wire_length_um,189592
ising_core_eco2,bench_corrections_per_trial,8
ising_core_eco2,bench_cycles_per_trial,9
ising_core_eco2,bench_workload_end_ns,313717
ising_core_eco2,bench_workload_start_ns,304679
ising_core_eco2,cell_area_um2,2817.64
ising_core_eco2,core_area_um2,142884
ising_core_eco2,die_area_um2,146169
ising_core_eco2,excepted_endpoints,150
ising_core_eco2,exceptions,14
ising_core_eco2,hold_slack_ns,0.002209
ising_core_eco2,max_delays_ns,1
ising_core_eco2,period_ns,1
ising_core_eco2,power_mw,211.974
ising_core_eco2,setup_slack_ns,0.010274
ising_core_eco2,synth_cells,18475
ising_core_eco2,timed_endpoints,12749
ising_core_eco2,wire_length_um,189592
ising_core_eco3,bench_corrections_per_trial,8
ising_core_eco3,bench_cycles_per_trial,9
ising_core_eco3,bench_workload_end_ns,313717
ising_core_eco3,bench_workload_start_ns,304679
ising_core_eco3,cell_area_um2,2816.35
ising_core_eco3,core_area_um2,142884
ising_core_eco3,die_area_um2,146169
ising_core_eco3,excepted_endpoints,156
ising_core_eco3,exceptions,14
ising_core_eco3,hold_slack_ns,0.000656
ising_core_eco3,max_delays_ns,1
ising_core_eco3,period_ns,1
ising_core_eco3,power_mw,211.946
ising_core_eco3,setup_slack_ns,0.006078
ising_core_eco3,synth_cells,18307
ising_core_eco3,timed_endpoints,12704
ising_core_eco3,wire_length_um,189147
ising_core_eco4,bench_corrections_per_trial,8
ising_core_eco4,bench_cycles_per_trial,9
ising_core_eco4,bench_workload_end_ns,313717
ising_core_eco4,bench_workload_start_ns,304679
ising_core_eco4,cell_area_um2,2806.3
ising_core_eco4,core_area_um2,142884
ising_core_eco4,die_area_um2,146169
ising_core_eco4,excepted_endpoints,156
ising_core_eco4,exceptions,14
ising_core_eco4,hold_slack_ns,0.007147
ising_core_eco4,max_delays_ns,1
ising_core_eco4,period_ns,1
ising_core_eco4,power_mw,211.955
ising_core_eco4,setup_slack_ns,0.001829
ising_core_eco4,synth_cells,18322
ising_core_eco4,timed_endpoints,12720
ising_core_eco4,wire_length_um,187571
ising_core_eco5,bench_corrections_per_trial,8
ising_core_eco5,bench_cycles_per_trial,9
ising_core_eco5,bench_workload_end_ns,313717
ising_core_eco5,bench_workload_start_ns,304679
ising_core_eco5,cell_area_um2,2786.03
ising_core_eco5,core_area_um2,142884
ising_core_eco5,die_area_um2,146169
ising_core_eco5,excepted_endpoints,156
ising_core_eco5,exceptions,14
ising_core_eco5,hold_slack_ns,3.4e-05
ising_core_eco5,max_delays_ns,1
ising_core_eco5,period_ns,1
ising_core_eco5,power_mw,211.93
ising_core_eco5,setup_slack_ns,6.1e-05
ising_core_eco5,synth_cells,18321
ising_core_eco5,timed_endpoints,12720
ising_core_eco5,wire_length_um,187214
spin_tile,bench_corrections_per_trial,8
spin_tile,bench_cycles_per_trial,9
spin_tile,bench_workload_end_ns,313717
spin_tile,bench_workload_start_ns,304679
spin_tile,cell_area_um2,5875.2
spin_tile,core_area_um2,21730
spin_tile,die_area_um2,23028
spin_tile,excepted_endpoints,0
spin_tile,exceptions,2
spin_tile,hold_slack_ns,0.007041
spin_tile,period_ns,1
spin_tile,power_mw,48.2535
spin_tile,setup_slack_ns,0.008615
spin_tile,synth_cells,46630
spin_tile,timed_endpoints,15916
spin_tile,wire_length_um,362772
