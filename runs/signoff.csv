name,figure,value
spin_tile,bench_corrections_per_trial,8
spin_tile,bench_cycles_per_trial,9
spin_tile,bench_workload_end_ns,313717
spin_tile,bench_workload_start_ns,304679
spin_tile,cell_area_um2,5893.8
spin_tile,core_area_um2,21730
spin_tile,die_area_um2,23028
spin_tile,excepted_endpoints,0
spin_tile,exceptions,2
spin_tile,hold_slack_ns,0.007594
spin_tile,period_ns,1
spin_tile,power_mw,48.2086
spin_tile,setup_slack_ns,0.004767
spin_tile,synth_cells,46630
spin_tile,timed_endpoints,15916
spin_tile,wire_length_um,366347
