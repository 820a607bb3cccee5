# Resistance-aware global routing of the array, saved as route guides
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
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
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

# Clock nets are left alone, whatever their signal type: most of the
# tree's nets are SIGNAL in the database, and the first runs put channel
# buffers on the clocks of band registers, 32 of which came up to 100 ps
# late. Loads in the band need no buffer unless their driver sits between
# the rows of tiles, since a driver in the band or the west strip reaches
# them around the tiles.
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
    set driver_pin [sta::find_pin "[[[lindex $driver 2] getInst] getName]/[[[lindex $driver 2] getMTerm] getName]"]
    if {$driver_pin ne "NULL" && [sta::is_clock $driver_pin]} {
        continue
    }
    lassign $driver driver_x driver_y
    set driver_between_rows [expr {$driver_y > $band_top && [over_column $driver_x]}]
    foreach load $loads {
        lassign $load x y iterm
        if {$y < $band_top && !$driver_between_rows} {
            continue
        }
        if {abs($y - $driver_y) > 20000 && [over_column $x]} {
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
utl::info FLW 75 "$inserted loads across the tiles buffered in the channels"

# repeaters on long wires
# Scan outputs of the top row of tiles run 300 um down a channel to the
# south edge, and one buffer on such a wire read 382 ps on the global routes
# (functional mode, 163 ps short of the status budget). Repair after global
# routing reroutes what it touches without regard to resistance, so the
# repeaters go in here, ahead of the resistance-aware routing. Where the
# band is full, the legalizer's default reach left 17 cells unplaced on the
# fenced placement, so it may go 100 um along a row and 20 um across.
repair_design -max_wire_length 80
source [file join [file dirname [info script]] array_padding.tcl]
pad_band_west
detailed_placement -max_displacement {100 20}
global_connect

file mkdir $build/reports
pin_access
# ALLOW_CONGESTION=1 keeps a run that ends with overflow, for a trial of
# detailed routing; the stage then fails later, at the routing checks.
set congestion [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) eq "1" ? "-allow_congestion" : ""}]
# Routed without regard to resistance, the band's tree and long nets landed
# on resistive layers, and setup read -2.4 ns before repair. Resistance-aware
# routing read -346 ps on the same database, and -164 ps once the clock nets
# were kept out of the channel buffers.
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose \
    -resistance_aware -critical_nets_percentage 10 {*}$congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

save_stage guides
