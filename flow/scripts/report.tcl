# Timing, area and cell counts after placement
source [file join [file dirname [info script]] open.tcl]
open_stage placed

if {$level eq "sce_tile"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
estimate_parasitics -placement
file mkdir $build/reports

# setup at SS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $build/reports/setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $build/reports/setup_endpoints.rpt
report_worst_slack -max
report_tns
report_design_area
check_setup -verbose

# cells by kind
set counts [dict create cells 0 scan_flops 0 clock_gates 0 buffers 0 LVT 0 SLVT 0 RVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    dict incr counts cells
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[string match BUF* $name]} { dict incr counts buffers }
    if {[string match *_SL $name]} { dict incr counts SLVT } elseif {[string match *_L $name]} { dict incr counts LVT } else { dict incr counts RVT }
}
dict for {kind count} $counts {
    puts [format "%-12s %d" $kind $count]
}
puts [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
