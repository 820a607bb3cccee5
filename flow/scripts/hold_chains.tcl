# Delay chains for hold, at the start of a net or at one endpoint

# A chain of HB4xp67 SLVT delay cells at the start of a net, as many as the
# net's hold miss at FF needs and its setup slack at SS allows, at about
# 33 ps at FF and 62 ps at SS a cell whose load is the next cell. Every cell
# stands at the net's driver.
proc hold_chain {net pin x y} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold >= 15} {
        return 0
    }
    set count [expr {min(int(ceil((15 - $hold) / 33.0)), int(floor(($setup - 40) / 62.0)))}]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -net $net -buffer_cell HB4xp67_ASAP7_75t_SL \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_chain
    }
    return [expr {max($count, 0)}]
}

# A chain at each endpoint still short of hold, right at its pin, as many
# cells as its miss needs and its own setup slack allows, at most limit.
proc endpoint_chains {limit} {
    set cells 0
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5] {
        lappend pins [get_property $path endpoint]
    }
    foreach pin $pins {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $hold >= 5} {
            continue
        }
        set count [expr {min(int(ceil((10 - $hold) / 33.0)), int(floor(($setup - 40) / 62.0)), $limit)}]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -load_pins [list $pin] -buffer_cell HB4xp67_ASAP7_75t_SL \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name endpoint_hold
            incr cells
        }
    }
    return $cells
}
