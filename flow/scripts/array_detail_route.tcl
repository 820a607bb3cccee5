# Detailed routing
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1
open_stage global_route

set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports
# A run can end the router after a given number of iterations
# (ROUTE_END_ITER), whatever violations remain.
set end_iteration {}
if {[info exists ::env(ROUTE_END_ITER)]} {
    set end_iteration [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$end_iteration
check_antennas -report_file $build/reports/antennas_detail_route.rpt
if {![design_is_routed]} {
    utl::error FLW 62 "the array has unrouted nets"
}
report_design_area

save_stage route
