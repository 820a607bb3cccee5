# Last setup and hold misses on the routed array, by threshold-voltage swaps
# A swap between the kit's RVT, LVT and SLVT flavours of a cell keeps its
# outline and pins, so the routes and the extracted parasitics stay valid
# and no routing runs. The stage reads the ECO round's database with its
# own extraction, swaps cells on the failing paths one at a time, and keeps
# a swap only where the path gains and setup, hold and slew elsewhere stay
# within the targets below. A database with no miss passes unchanged.
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1
set stage_in [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "eco"}]

# The SDC counts the scan outputs' functional budget from the register
# nearest the clock's mean arrival, chosen when it is read, so it is read
# after the parasitics, as sign-off reads it (see the ECO round).
read_db $build/$stage_in.odb
foreach corner $corners {
    read_spef -corner $corner $build/$stage_in.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Targets in ps. Sign-off times each corner in a session of its own, with
# the same extraction; a swap changes only pin capacitance, so small
# targets serve.
set setup_target 3.0
set hold_target 2.0
set slew_limit 300.0
set max_swaps 200

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}
proc worst {side} {
    return [ps [sta::worst_slack_cmd $side]]
}

# A cell's flavours from the fastest: SLVT, LVT, RVT.
set flavours {SL L R}
proc flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

# The cells of a path's data part, from its end back to the port, register
# or macro that launches it, the capturing and launching registers
# included. The pins before that are the launch clock's, and no clock
# network cell is swapped.
proc path_cells {path_end} {
    set cells {}
    set first 1
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            break
        }
        set inst [$pin instance]
        set cell [get_cells [get_full_name $inst]]
        set master [get_property $cell ref_name]
        if {$first} {
            # the end's own register, whose setup and hold times count too
            set first 0
            if {[regexp {^(DFF|SDF)} $master] && [flavour_of $master] ne ""} {
                lappend cells $cell
            }
            continue
        }
        if {[flavour_of $master] eq "" || [regexp {^(ICG|DHL|DLL)} $master]} {
            break
        }
        if {[regexp {^(DFF|SDF)} $master]} {
            # the launching register, whose clock-to-output counts too
            lappend cells $cell
            break
        }
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    return $cells
}

proc output_slew_ok {cell} {
    global slew_limit
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            if {[get_property $load slew_max] > $slew_limit} {
                return 0
            }
        }
    }
    return 1
}

# Tries each cell of a path, one flavour step in the given direction, and
# keeps the swap that raises the path's end slack most while setup, hold
# and slew elsewhere hold. The path's end, slack and cells are read first:
# a path found before a timing update is not read after it.
proc try_path {end_pin before cells side} {
    global flavours setup_target hold_target
    set other [expr {$side eq "max" ? "min" : "max"}]
    set other_floor [expr {$side eq "max" ? min($hold_target, [worst min]) : min($setup_target, [worst max])}]
    set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
    set best ""
    set best_slack [expr {$before + 0.1}]
    foreach cell $cells {
        set master [get_property $cell ref_name]
        lassign [flavour_of $master] base flavour
        set index [lsearch -exact $flavours $flavour]
        set index [expr {$side eq "max" ? $index - 1 : $index + 1}]
        if {$index < 0 || $index >= [llength $flavours]} {
            continue
        }
        set candidate $base[lindex $flavours $index]
        if {[get_lib_cells */$candidate] eq ""} {
            continue
        }
        replace_cell $cell $candidate
        set after [get_property [get_pins $end_pin] $property]
        if {$after > $best_slack && [worst $other] >= $other_floor && [output_slew_ok $cell]} {
            set best [list $cell $master $candidate]
            set best_slack $after
        }
        replace_cell $cell $master
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best cell master candidate
    replace_cell $cell $candidate
    utl::info FLW 101 [format "%s: %s -> %s, %s slack at %s %.1f -> %.1f ps" [get_full_name $cell] $master \
        $candidate [expr {$side eq "max" ? "setup" : "hold"}] $end_pin $before $best_slack]
    return 1
}

proc trim {side target} {
    global max_swaps
    set swaps 0
    set stuck {}
    while {$swaps < $max_swaps} {
        set next {}
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 \
                              -slack_max $target] {
            set end_pin [get_full_name [[$path_end vertex] pin]]
            if {[lsearch -exact $stuck $end_pin] < 0} {
                set next [list $end_pin [ps [$path_end slack]] [path_cells $path_end]]
                break
            }
        }
        if {$next eq ""} {
            break
        }
        if {[try_path {*}$next $side]} {
            incr swaps
        } else {
            lappend stuck [lindex $next 0]
        }
    }
    return [list $swaps $stuck]
}

set setup_before [worst max]
set hold_before [worst min]
utl::info FLW 102 [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
lassign [trim max $setup_target] setup_swaps setup_stuck
lassign [trim min $hold_target] hold_swaps hold_stuck

# slew
# Sign-off holds every pin to its Liberty limit (320 ps at SS). In the
# seventh pass two inputs of the ECO round's slow-net buffers read 362.1
# and 349.4 ps. The driver of each pin over the limit steps to a faster
# flavour while the net's worst slew falls and setup and hold hold.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -no_line_splits
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set slew_swaps 0
set slew_stuck {}
set slew_over [llength [slew_violators]]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach pin_name [slew_violators] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "" || $pin eq "NULL" || $pin_name in $slew_stuck} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            lappend slew_stuck $pin_name
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        lassign [flavour_of $master] base flavour
        set index [lsearch -exact $flavours $flavour]
        if {$base eq "" || $index <= 0} {
            lappend slew_stuck $pin_name
            continue
        }
        set before [net_slew $net]
        set setup_floor [expr {min($setup_target, [worst max])}]
        set hold_floor [expr {min($hold_target, [worst min])}]
        set candidate $base[lindex $flavours [expr {$index - 1}]]
        replace_cell $cell $candidate
        set after [net_slew $net]
        if {$after < $before && [worst max] >= $setup_floor && [worst min] >= $hold_floor} {
            utl::info FLW 126 [format "%s: %s -> %s, slew at %s %.1f -> %.1f ps" [get_full_name $cell] $master \
                $candidate $pin_name $before $after]
            incr slew_swaps
            incr changed
        } else {
            replace_cell $cell $master
            lappend slew_stuck $pin_name
        }
    }
    if {$changed == 0} {
        break
    }
}
utl::info FLW 127 [format "slew: %d pins over their limit, %d swaps, %d pins over after" \
    $slew_over $slew_swaps [llength [slew_violators]]]

set setup_after [worst max]
set hold_after [worst min]
utl::info FLW 103 [format "after %d setup, %d hold and %d slew swaps: setup %.1f ps, hold %.1f ps" \
    $setup_swaps $hold_swaps $slew_swaps $setup_after $hold_after]
foreach end_pin [concat $setup_stuck $hold_stuck] {
    utl::warn FLW 104 "$end_pin: no swap on its worst path helps"
}
save_stage trim
