# Repair with the parasitics of the global routes
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1
open_stage guides

# The guides are read back from the database, and nets that repair changes
# are routed again incrementally, without regard to resistance. Rerouted in
# the routing session itself, with resistance-aware routing on, repair
# stopped on GRT-0183 (heap underflow in 3D maze routing) at nets from the
# tiles' south pins to the band and from the west strip to the band.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
file mkdir $build/reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] array_padding.tcl]

# electrical repair
# The SDC holds scan_en at 0 in functional mode, so repair would leave its
# net alone. On the routed array of the fourth pass the clock-gate copies'
# test enables read up to 1.33 ns of slew, so the case is lifted here.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
pad_band_west
detailed_placement -max_displacement {100 20}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

# timing repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -verbose
# Delay cells take the bulk of hold. Where one would break setup at SS,
# as at the stream FIFO's inputs after the tree, plain buffers take the
# last picoseconds.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
pad_band_west
detailed_placement -max_displacement {100 20}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# second round
# The incremental reroutes ignore resistance, so nets that repair touched
# can land on M2 and M3 and lose what repair gained. After the first round
# four clock-gate enables fell from +5.6 to -35.3 ps that way. Setup repair
# then left the stream FIFO's inputs 13 ps short of hold, so hold follows.
# The band's long nets read up to 69 ps worse once routed and extracted
# than on the global routes (fourth pass), so this round keeps 20 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 10 -verbose
source [file join [file dirname [info script]] hold_chains.tcl]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
utl::info FLW 117 "[endpoint_chains 20] delay cells at endpoints left short of hold"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
global_route -start_incremental
pad_band_west
detailed_placement -max_displacement {100 20}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_setup.rpt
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
report_design_area
global_connect

save_stage global_route
