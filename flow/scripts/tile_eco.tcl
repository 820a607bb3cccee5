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

# A round runs only where setup or hold fails, with the margins of the
# earlier repairs.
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
    repair_timing -setup -setup_margin 5 -verbose
    repair_timing -hold -hold_margin 10 -verbose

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

    # The wires of every net on a new, resized or moved cell are redone.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    global_connect
    utl::info FLW 41 "$changed cells added or resized"
}

save_stage eco
