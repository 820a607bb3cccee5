# Global routing and repair with routed parasitics
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1
open_stage cts
set block [ord::get_db_block]

# Signals route on M2 to M7 and the trees on M4 to M7. M1 carries only the
# cells' pins and the rails, and M8 and M9 only the supply mesh. M2 and M3
# keep room for the cells' pins, and the upper layers carry the band's
# buses, for which the first runs' flat 25% held back too much.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# M7 over the tiles
# The tiles block M1 to M6, and their pins are on M5 at their edges. The
# global router planned nets between the rows of tiles straight over them
# on M7 but could not reach M7 from those pins, and left them on M5 over
# the tiles. An obstruction on M7 over each tile sends them through the
# channels instead. The final stage removes it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# channel buffers
# A net between two levels of the array (the band and the channels between
# the rows of tiles) whose pins lie over a tile column has only a straight
# path over the tiles, and the global router's detours reach only a few
# microns beyond a net's box, never the vertical channel 50 um away. Each
# such load gets a buffer in the nearest vertical channel, at its own
# height, so that both parts of the net can take an L through the channels.
set channels {}
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set columns [lsort -unique -integer -index 0 $columns]
for {set k 1} {$k < [llength $columns]} {incr k} {
    lappend channels [expr {([lindex $columns [expr {$k - 1}] 1] + [lindex $columns $k 0]) / 2}]
}
set west_channel [expr {[lindex $columns 0 0] - 4000}]
lappend channels $west_channel

proc over_column {x} {
    global columns
    foreach column $columns {
        if {$x > [lindex $column 0] - 2000 && $x < [lindex $column 1] + 2000} {
            return 1
        }
    }
    return 0
}

set crossings {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set point [list [$box xCenter] [$box yCenter] $iterm]
        if {[$iterm isOutputSignal]} {
            set driver $point
        } else {
            lappend loads $point
        }
    }
    if {$driver eq ""} {
        continue
    }
    foreach load $loads {
        lassign $load x y iterm
        if {abs($y - [lindex $driver 1]) > 20000 && [over_column $x]} {
            lappend crossings $load
        }
    }
}
set inserted 0
foreach load $crossings {
    lassign $load x y iterm
    set nearest [lindex $channels 0]
    foreach channel $channels {
        if {abs($channel - $x) < abs($nearest - $x)} {
            set nearest $channel
        }
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $nearest] [ord::dbu_to_microns $y]] -buffer_name channel_buffer
    incr inserted
}
detailed_placement
global_connect
utl::info FLW 75 "$inserted loads across the tiles buffered in the channels"

file mkdir $build/reports
pin_access
# ALLOW_CONGESTION=1 keeps a run that ends with overflow, for a trial of
# detailed routing; the stage then fails later, at the routing checks.
set congestion [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) eq "1" ? "-allow_congestion" : ""}]
# Routed without regard to resistance, the band's tree and long nets landed
# on resistive layers, and setup read -2.4 ns before repair. Resistance-aware
# routing, with the most critical 10% of nets on the upper layers, read
# -346 ps on the same database.
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose \
    -resistance_aware -critical_nets_percentage 10 {*}$congestion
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
report_design_area
global_connect

save_stage global_route
