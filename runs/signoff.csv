name,figure,value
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
