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

proc is_sequential {master} {
    return [expr {[string match SDF* $master] || [string match *DFF* $master] || [string match ICG* $master]
        || [string match DLL* $master] || [string match DHL* $master]}]
}

# Nets of the early cone: the outputs of the early registers, of tie cells,
# and of every gate whose inputs all lie in the cone. A path from an early
# register to the band leaves the cone at exactly one load pin, where the
# early cone meets a band signal (a multiplexer of the sequencer's chain
# word, where the SRAM's read data joins the input FIFO's head) or a band
# register's input. Returns those pins, by the net that they leave from.
proc early_boundary {block early_set} {
    set cone [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]
                || ([dict exists $early_set [$inst getName]] && [is_sequential $master] && ![string match ICG* $master])} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set cone [[$iterm getNet] getName] 1
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    for {set k 0} {$k < [llength $queue]} {incr k} {
        foreach iterm [[lindex $queue $k] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_sequential [[$inst getMaster] getName]]} {
                continue
            }
            set inside 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![dict exists $cone [[$input getNet] getName]]} {
                    set inside 0
                    break
                }
            }
            if {!$inside} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $cone [[$output getNet] getName]]} {
                    dict set cone [[$output getNet] getName] 1
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set boundary [dict create]
    foreach net $queue {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict lappend boundary [$net getName] $iterm
            } elseif {[is_sequential [$master getName]]} {
                if {![dict exists $early_set [$inst getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                    dict lappend boundary [$net getName] $iterm
                }
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $cone [[$output getNet] getName]]} {
                        dict lappend boundary [$net getName] $iterm
                        break
                    }
                }
            }
        }
    }
    return $boundary
}

# Chains at the loads that leave the early cone, sized like the chains above
# from the worst hold and setup slack through those pins, and standing at
# the net's driver. The band and the SRAM's read data reach the same gates
# through their other inputs, so the delay stays off their paths. Every
# path crosses one such pin only, so the chains are sized first, all on the
# same timing, and inserted after.
proc boundary_chains {block boundary} {
    set plan {}
    dict for {name iterms} $boundary {
        set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set hold INF
        set setup INF
        foreach pin $pins {
            foreach {kind value} [list hold [get_property $pin slack_min] setup [get_property $pin slack_max]] {
                if {$value ne "INF" && ([set $kind] eq "INF" || $value < [set $kind])} {
                    set $kind $value
                }
            }
        }
        if {$hold eq "INF" || $hold >= 15 || $setup eq "INF"} {
            continue
        }
        set count [expr {min(int(ceil((15 - $hold) / 33.0)), int(floor(($setup - 40) / 62.0)))}]
        if {$count > 0} {
            lappend plan $name $pins $count
        }
    }
    set cells 0
    foreach {name pins count} $plan {
        set location {}
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
            }
        }
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -load_pins $pins -buffer_cell HB4xp67_ASAP7_75t_SL -location $location -buffer_name early_hold
        }
        incr cells $count
    }
    return [list [expr {[llength $plan] / 3}] $cells]
}
