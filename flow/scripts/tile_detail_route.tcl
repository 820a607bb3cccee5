# Detailed routing
source [file join [file dirname [info script]] corners.tcl]
set clock_tree_built 1
open_stage global_route

set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/antennas_detail_route.rpt
if {![design_is_routed]} {
    utl::error FLW 31 "the tile has unrouted nets"
}
report_design_area

save_stage route
