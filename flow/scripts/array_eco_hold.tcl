# Last setup misses at clock-gate enables and hold misses of the
# functional ECO, on its routed database
# Runs in the ECO's workspace on the database that a first pass of the trim
# stage has swapped (pretrim), with the functional stage's extraction, whose
# wires the swaps keep. A clock gate whose enable is still short of
# setup_target there takes clock buffers up to skew_aim (eco_skew.tcl), as
# no swap can mend it; each endpoint then short of hold_target gets delay
# cells at its pin, sized as in the functional stage. The new cells are
# legalized with every other cell locked, and only the nets whose pins
# changed are routed again; the trim stage then runs again on the result. A
# database with no miss passes unchanged, with no routing.
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1

# The SDC is read after the parasitics, as sign-off reads it (see the
# release's ECO round).
read_db $build/pretrim.odb
foreach corner $corners {
    read_spef -corner $corner $build/functional.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# Targets in ps: the trim stage's setup and hold targets, the setup that
# the clock buffers aim at, and the hold slack that the delay cells aim at,
# as the functional stage's endpoint chains do. A trial on a database
# without misses may raise the targets (SETUP_TARGET, HOLD_TARGET) to run
# the insertion and the reroute.
set setup_target [expr {[info exists ::env(SETUP_TARGET)] ? $::env(SETUP_TARGET) : 3.0}]
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 2.0}]
set skew_aim [expr {$setup_target + 12.0}]
set hold_aim 10.0
set max_cells 3

set late_enables 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup_target} {
        utl::info FLW 250 [format "%s: enable %.1f ps" [get_full_name $pin] $slack]
        incr late_enables
    }
}
utl::info FLW 251 "$late_enables clock-gate enables short of $setup_target ps of setup"

proc hold_misses {target} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $target] {
        lappend misses [get_full_name [[$path vertex] pin]]
    }
    return $misses
}
set misses [hold_misses $hold_target]
utl::info FLW 234 "[llength $misses] endpoints short of $hold_target ps of hold"
source [file join [file dirname [info script]] eco_skew.tcl]
if {$late_enables == 0 && [llength $misses] == 0} {
    write_skewed_gates $build/eco_skewed_hold.txt
    save_stage hold
    exit
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
if {$late_enables > 0} {
    source [file join [file dirname [info script]] early.tcl]
    set early_set [dict create]
    foreach name [early_registers $block] {
        dict set early_set $name 1
    }
    utl::info FLW 252 "[skew_gates $setup_target "" $skew_aim] clock buffers at clock-gate enables short of $setup_target ps"
    set misses [hold_misses $hold_target]
    utl::info FLW 253 "[llength $misses] endpoints short of $hold_target ps of hold after the clock buffers"
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
set cells 0
set short {}
foreach name $misses {
    # an end may be a port, which get_pins does not find
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 254 "hold end $name is not found"
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set count [expr {min(int(ceil(($hold_aim - $hold) / 33.0)), $max_cells)}]
    if {$setup ne "INF"} {
        set count [expr {min($count, int(floor(($setup - 40) / 62.0)))}]
    }
    if {$count <= 0} {
        utl::warn FLW 235 [format "%s: hold %.1f ps, setup %.1f ps, no room for a delay cell" $name $hold $setup]
        lappend short $name
        continue
    }
    if {[$pin is_top_level_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    } else {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -load_pins [list $pin] -buffer_cell HB4xp67_ASAP7_75t_SL \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_eco -net_name hold_eco_net
        incr cells
    }
    utl::info FLW 236 [format "%s: hold %.1f ps, setup %.1f ps, %d delay cells" $name $hold $setup $count]
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
utl::info FLW 237 "$cells delay cells at [expr {[llength $misses] - [llength $short]}] endpoints"

# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Wires of the nets whose pins changed go; every other net keeps its
# routes. A pin that the router then finds without an access point
# (DRT-1231, which stopped partial reroutes of the release's own ECO round
# and of the ECO's seventh run) has the wires of its cell's nets destroyed
# too, and the route runs again, at most three times in all.
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
set edited {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend edited $net
    }
}
utl::info FLW 238 "wires of [destroy_wires $edited] of [llength $edited] nets with changed pins destroyed"

file mkdir $build/reports
for {set attempt 1} {1} {incr attempt} {
    set route_command [list detailed_route -output_drc $build/reports/hold_drc.rpt \
                           -drc_report_iter_step 5 -verbose 1]
    if {![catch {tee -variable route_output $route_command} message]} {
        break
    }
    set cause $message
    set pin_name ""
    if {[info exists route_output]} {
        foreach line [split $route_output "\n"] {
            if {[string match {\[ERROR*} $line]} {
                set cause $line
                regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
            }
        }
    }
    if {$pin_name eq "" || $attempt >= 3} {
        utl::error FLW 239 "the router stopped: $cause"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {"\\" ""} $pin_name]]
    }
    if {$iterm eq "NULL"} {
        utl::error FLW 240 "the router stopped on $pin_name, which is not in the database: $cause"
    }
    set nets [lmap other [[$iterm getInst] getITerms] {$other getNet}]
    utl::warn FLW 241 "$cause: wires of [destroy_wires $nets] nets of [[$iterm getInst] getName] destroyed, route $attempt of 3 again"
}
global_connect
check_antennas -report_file $build/reports/antennas_hold.rpt
if {![design_is_routed]} {
    utl::error FLW 242 "the hold stage left unrouted nets"
}
foreach name $short {
    utl::warn FLW 243 "$name: short of hold with no room for a delay cell"
}
write_skewed_gates $build/eco_skewed_hold.txt
save_stage hold
