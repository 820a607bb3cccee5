# Last timing repair on the routed array
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1
open_stage route
set block [ord::get_db_block]

# extracted parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
report_worst_slack -max
report_worst_slack -min

# A round runs only where setup or hold fails, with the margins of the
# earlier repairs.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup >= 0 && $hold >= 0} {
    utl::info FLW 63 "setup and hold are met, the routed array is kept"
    save_stage eco
    return
}

# A round ends in a detailed route of the whole array. ECO_ROUND=0 skips it.
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "0"} {
    utl::info FLW 65 "setup or hold fails, the routed array is kept without a round"
    save_stage eco
    return
}

# Each cell's master and place, to find the nets that the round touches.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin 5 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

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
utl::info FLW 64 "$changed cells added or resized"

save_stage eco
