# Last timing repair on the routed tile
source [file join [file dirname [info script]] corners.tcl]
set clock_tree_built 1
open_stage route
set block [ord::get_db_block]

# Shift mode times the chain and scan inputs from the mean clock arrival
# itself, 20 ps earlier than the functional mode does, so hold is repaired
# against that arrival.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {instr_in[*] block_in[*] result_in[*] rst_n scan_in[*]}]

# extracted parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
report_worst_slack -max
report_worst_slack -min

# A round runs only where setup or hold fails. It repairs with small
# margins, so that the patch and the routing it disturbs stay small.
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -fields {slew cap} -digits 1
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup >= 0 && $hold >= 0} {
    utl::info FLW 40 "setup and hold are met, the routed tile is kept"
} else {
    # Each cell's master and place, to find the nets that the round touches.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    set_routing_layers -signal M2-M6 -clock M4-M6
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -verbose
    repair_timing -hold -hold_margin 3 -verbose

    # Only new and resized cells move in legalization.
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr changed
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net on a new, resized or moved cell are redone, and
    # those of its neighbours in the row. A neighbour kept its old wires can
    # lose its pin access beside a new cell and stop the router (DRT-1231).
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend touched $inst
        }
    }
    set reach [ord::microns_to_dbu 0.5]
    set zones {}
    foreach inst $touched {
        set box [$inst getBBox]
        lappend zones [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone left bottom right top
            if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend touched $inst
                break
            }
        }
    }
    set rerouted 0
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    utl::info FLW 42 "$rerouted nets are routed again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 43 "the patched tile has unrouted nets"
    }
    global_connect
    utl::info FLW 41 "$changed cells added or resized"
}

save_stage eco
