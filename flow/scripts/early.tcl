# Port registers on the early clock branch
#
# The stream ports, irq and status are timed from the clock edge at the
# array's pin. Their registers are found from the netlist: the flop behind
# each of these outputs, through buffers and inverters, and every flop and
# clock gate that an input reaches through logic alone. A flop clocked by
# such a gate joins them, since it sees the gate's clock.

set early_outputs {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast irq status*}
set early_inputs {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}

# The input FIFO's read pointer selects its head. It joins the branch, so
# that the head leaves the branch as one word and its hold delay stands on
# the head's nets, off every path from the band.
set early_extra {u_stream_in.read_pointer*}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_register {master} {
    return [expr {[string match SDF* $master] || [string match *DFF* $master]}]
}

proc is_gate {master} {
    return [string match ICG* $master]
}

proc port_nets {block patterns} {
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[matches $patterns [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

# Registers and clock gates that a net reaches through logic, and the
# registers behind an output net through buffers and inverters.
proc reached_from {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_register $master]} {
                if {$pin ni {SI SE}} {
                    lappend found $inst
                }
            } elseif {[is_gate $master]} {
                if {$pin eq "ENA"} {
                    lappend found $inst
                }
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc driven_by {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master]} {
            return [list $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            return [driven_by [[$inst findITerm A] getNet]]
        }
        utl::error FLW 110 "[$net getName] is driven by [$inst getName] ($master), not by a register"
    }
    utl::error FLW 111 "[$net getName] has no driver"
}

# Returns the early registers and clock gates, by name, sorted. Gates are
# followed to the flops they clock, and the gate that clocks an early flop
# joins too, so that the branch holds whole gated groups.
proc early_registers {block} {
    global early_outputs early_inputs early_extra
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[matches $early_extra [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    foreach net [port_nets $block $early_outputs] {
        foreach inst [driven_by $net] {
            dict set found [$inst getName] $inst
        }
    }
    foreach net [port_nets $block $early_inputs] {
        foreach inst [reached_from $net] {
            dict set found [$inst getName] $inst
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $found {
            set master [[$inst getMaster] getName]
            if {[is_gate $master]} {
                foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                    set sink [$iterm getInst]
                    if {[$iterm isInputSignal] && ![dict exists $found [$sink getName]]} {
                        dict set found [$sink getName] $sink
                        set changed 1
                    }
                }
            } else {
                set driver ""
                foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver ne "" && [is_gate [[$driver getMaster] getName]] && ![dict exists $found [$driver getName]]} {
                    dict set found [$driver getName] $driver
                    set changed 1
                }
            }
        }
    }
    return [lsort [dict keys $found]]
}

# The sign-off configuration lists the early registers by name pattern
# under [[timing.offset]]. Every early flop must match a pattern, and every
# flop that matches must be early.
proc check_offsets {block names configuration} {
    set stream [open $configuration]
    set text [read $stream]
    close $stream
    if {![regexp {\[\[timing\.offset\]\]\s*name\s*=\s*\[([^\]]*)\]} $text -> list]} {
        utl::error FLW 112 "$configuration has no \[\[timing.offset\]\] name list"
    }
    set patterns [regexp -all -inline {"[^"]*"} $list]
    set patterns [lmap pattern $patterns {string trim $pattern "\""}]
    set early [dict create]
    foreach name $names {
        dict set early $name 1
    }
    set misses 0
    foreach inst [$block getInsts] {
        if {![is_register [[$inst getMaster] getName]]} {
            continue
        }
        set listed [matches $patterns [$inst getName]]
        set found [dict exists $early [$inst getName]]
        if {$listed != $found} {
            puts "[expr {$found ? "early but not listed" : "listed but not early"}]: [$inst getName]"
            incr misses
        }
    }
    if {$misses > 0} {
        utl::error FLW 113 "$misses registers differ between the early set and $configuration"
    }
    utl::info FLW 114 "[llength $names] early registers and gates, every flop among them listed in $configuration"
}
