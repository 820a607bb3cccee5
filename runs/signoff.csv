name,figure,value
sce_array,bench_aes_batch_cycles,42
sce_array,bench_workload_end_ns,4668.8
sce_array,bench_workload_start_ns,3146.2
sce_array,cell_area_um2,3212.43
sce_array,core_area_um2,185878
sce_array,die_area_um2,187776
sce_array,excepted_endpoints,0
sce_array,exceptions,2
sce_array,hold_slack_ns,0.004683
sce_array,period_ns,1.25
sce_array,power_mw,115.462
sce_array,setup_slack_ns,0.004481
sce_array,synth_cells,11561
sce_array,timed_endpoints,27832
sce_array,wire_length_um,420840
sce_array_eco,bench_aes_batch_cycles,42
sce_array_eco,bench_workload_end_ns,4668.8
sce_array_eco,bench_workload_start_ns,3146.2
sce_array_eco,cell_area_um2,3267.33
sce_array_eco,core_area_um2,185878
sce_array_eco,die_area_um2,187776
sce_array_eco,excepted_endpoints,0
sce_array_eco,exceptions,2
sce_array_eco,hold_slack_ns,0.002119
sce_array_eco,period_ns,1.25
sce_array_eco,power_mw,115.579
sce_array_eco,setup_slack_ns,0.00483
sce_array_eco,synth_cells,11796
sce_array_eco,timed_endpoints,27908
sce_array_eco,wire_length_um,437397
sce_tile,cell_area_um2,5204.8
sce_tile,core_area_um2,8634.28
sce_tile,die_area_um2,9048.35
sce_tile,excepted_endpoints,8
sce_tile,exceptions,6
sce_tile,hold_slack_ns,0.00597
sce_tile,max_delays_ns,11.25
sce_tile,period_ns,1.25
sce_tile,power_mw,6.4881
sce_tile,setup_slack_ns,0.145142
sce_tile,synth_cells,34110
sce_tile,timed_endpoints,17630
sce_tile,wire_length_um,221109
