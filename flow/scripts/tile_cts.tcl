# Clock tree and timing repair at SS and FF
source [file join [file dirname [info script]] corners.tcl]
open_stage placed

set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# tree
# The tree is routed on M4 to M6, and corners.tcl rates clock wires at M5's
# 19 ohm/um instead of the platform's 51. LVT BUFx12 buffers hold the
# insertion delay under the 350 ps that the array's budget leaves the tile.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# port budgets
# The constraints are read again with the tree in place, so that the clock
# is propagated and the port delays count from the registers' mean arrival.
set clock_tree_built 1
read_constraints
foreach corner $corners {
    report_clock_latency -scenes $corner
}

# Shift mode times the chain and scan inputs from the mean clock arrival
# itself, 20 ps earlier than the functional mode does, so hold is repaired
# against that arrival.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {instr_in[*] block_in[*] result_in[*] rst_n scan_in[*]}]

# timing repair
# Hold is repaired with 10 ps of margin, for the 4 to 6 ps that a block's
# hold loses in flat timing at the array.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results at SS and FF
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
global_connect

save_stage cts
