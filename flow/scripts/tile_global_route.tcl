# Global routing and repair with routed parasitics
source [file join [file dirname [info script]] corners.tcl]
set clock_tree_built 1
open_stage cts

# Shift mode times the chain and scan inputs from the mean clock arrival
# itself, 20 ps earlier than the functional mode does. Hold is repaired here
# against an arrival 20 ps earlier still, because the estimate gives the
# long nets behind the ports about twice their extracted capacitance, which
# made those paths 15 ps faster once routed.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {instr_in[*] block_in[*] result_in[*] rst_n scan_in[*]}]

# Signals route on M2 to M6 and the tree on M4 to M6. M1 carries only the
# cells' pins and the rails.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
file mkdir $build/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# electrical repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

# timing repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose

# antennas
# The kit's technology LEF has no antenna rules and its library no diode,
# so this only confirms that nothing needs repair.
check_antennas -report_file $build/reports/antennas_global_route.rpt

# results at SS and FF
estimate_parasitics -global_routing
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_design_area
global_connect

save_stage global_route
