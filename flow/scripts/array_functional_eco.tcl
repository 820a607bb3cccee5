# Functional ECO of release 1.1 on the released array's final database
# Runs in the ECO's workspace, where build/released is the released array's
# folder and build/sce_array the ECO's. The edits come from
# flow/scripts/eco_cones.py: the patched netlist's cones of every register
# and clock-gate enable whose function changed, and its new registers.
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1

# A trial can start from another stage of the release (ECO_FROM) and stop
# after the edits or after the repair (ECO_TRIAL = edits or repair).
set start_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
read_db build/released/$start_stage.odb
if {[file exists build/released/$start_stage.spef]} {
    foreach corner $corners {
        read_spef -corner $corner build/released/$start_stage.spef
    }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
report_worst_slack -max
report_worst_slack -min

source $build/eco_edits.tcl
source [file join [file dirname [info script]] early.tcl]
source [file join [file dirname [info script]] groups.tcl]
set early_set [dict create]
foreach name [early_registers $block] {
    dict set early_set $name 1
}

# Fill goes, so that the new cells find free sites. The final stage fills
# again.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
utl::info FLW 200 "$fillers fill cells removed"

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# M7 over the tiles is closed again for the router, as in the guides stage,
# and the final stage opens it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# nets of the edits
# The database keeps the netlist's escaped names, with each bracket of an
# instance name behind a backslash.
proc db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 201 "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set tie_count 0
proc token_net {token} {
    global block db new_registers tie_count
    lassign $token kind first second
    switch $kind {
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
            return $net
        }
        register - macro {
            set inst [$block findInst [db_name $first]]
            if {$inst eq "NULL"} {
                utl::error FLW 202 "$first is not in the released database"
            }
            return [output_net $inst $second]
        }
        new {
            return [output_net [dict get $new_registers [db_name $first]] $second]
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} {
                utl::error FLW 203 "port $first is not in the released database"
            }
            return [$bterm getNet]
        }
        const {
            set master [expr {$first eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set pin [expr {$first eq "1" ? "H" : "L"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[incr tie_count]"]
            set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
            [$tie findITerm $pin] connect $net
            return $net
        }
    }
    utl::error FLW 204 "edit token not understood: $token"
}

# new registers
# Each is a scan flop of the patched netlist's size and threshold voltage,
# as the scan stage makes every flop.
set new_registers [dict create]
foreach register $eco_registers {
    lassign $register name master clock
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
        utl::error FLW 205 "new register $name is a $master, which has no scan twin"
    }
    set name [db_name $name]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict set new_registers $name $inst
}

# new cells
set new_cells {}
set cell_count 0
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_[incr cell_count]"]
    if {$inst eq "NULL"} {
        utl::error FLW 206 "cell $name: master $master not found"
    }
    foreach connection $pins {
        lassign $connection pin token
        [$inst findITerm $pin] connect [token_net $token]
    }
    lappend new_cells $inst
}
foreach register $eco_registers {
    lassign $register name master clock data
    [[dict get $new_registers [db_name $name]] findITerm D] connect [token_net $data]
}

# cone ends
# A register's data pin, or the enable of every copy of a clock gate, found
# by the registers that its gated clock reaches through the tree's buffers.
proc gated_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [$inst getName]
        } elseif {[string match BUF* $master]} {
            lappend registers {*}[gated_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $registers
}

set gate_copies [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach register [gated_registers [[$inst findITerm GCLK] getNet]] {
            dict lappend gate_copies $register $inst
        }
    }
}

set old_nets {}
set gates_moved 0
foreach end $eco_ends {
    if {[lindex $end 0] eq "register"} {
        lassign $end kind name pin token
        set iterm [[$block findInst [db_name $name]] findITerm $pin]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [token_net $token]
        continue
    }
    lassign $end kind registers token
    set registers [lmap register $registers {db_name $register}]
    set copies {}
    foreach register $registers {
        if {![dict exists $gate_copies $register]} {
            utl::error FLW 207 "$register is gated in the patched netlist but by no clock gate here"
        }
        foreach copy [dict get $gate_copies $register] {
            if {[lsearch -exact $copies $copy] < 0} {
                lappend copies $copy
            }
        }
    }
    set net [token_net $token]
    foreach copy $copies {
        foreach other [gated_registers [[$copy findITerm GCLK] getNet]] {
            if {[lsearch -exact $registers $other] < 0} {
                utl::error FLW 208 "[$copy getName] also gates $other, which the patched netlist gates apart"
            }
        }
        set iterm [$copy findITerm ENA]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
        incr gates_moved
    }
}
utl::info FLW 209 "[llength $eco_ends] cone ends reconnected, $gates_moved clock-gate copies among them"

# dead gates
# Every cell left driving nothing on the old cones' nets goes, back to the
# registers, gates and ports.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![regexp {^(SDFH|DFF|ICG|DLL|TAP|FILL|DECAP)} [$master getName]]}]
}

set removed {}
while {[llength $old_nets] > 0} {
    set next {}
    foreach name $old_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || ![is_logic $driver]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [[$iterm getNet] getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set old_nets [lsort -unique $next]
}
utl::info FLW 210 "[llength $removed] dead cells removed"
set stream [open $build/eco_removed.txt w]
puts $stream [join [lsort $removed] "\n"]
close $stream

# clocks of the new registers
# Each takes the clock of the nearest free flop of its own clock in the band,
# off the early branch, so it hangs on a leaf of the band tree beside it.
proc clock_root {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A leaf of a clock gate, or of the copies that hold the port registers at
# the registers' mean arrival (port_gate_*), takes no new register.
proc free_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            return [expr {![string match ICG* [[$driver getMaster] getName]]
                          && ![string match port_gate_* [$driver getName]]}]
        }
    }
    return 0
}

set band_flops {clk {} lite_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]
            || [dict exists $early_set [$inst getName]] || [string match core_rst_n* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {[dict exists $band_flops $root]} {
        dict lappend band_flops $root [list $inst [free_clock_driver $clock_net]]
    }
}

# placement of the new cells
# A new cell starts at the mean of the placed cells that it connects to. A
# cell that reaches only new cells takes their places in a later pass.
proc neighbours_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
                lassign [dict get $placed [$neighbour getName]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
set pending [concat $new_cells [dict values $new_registers]]
foreach inst [$block getInsts] {
    if {[string match eco_tie_* [$inst getName]]} {
        lappend pending $inst
    }
}
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
    set left {}
    foreach inst $pending {
        set centre [neighbours_centre $inst $placed]
        if {$centre eq ""} {
            lappend left $inst
            continue
        }
        dict set placed [$inst getName] $centre
    }
    foreach inst $pending {
        if {[dict exists $placed [$inst getName]]} {
            $inst setLocation {*}[dict get $placed [$inst getName]]
            $inst setPlacementStatus PLACED
        }
    }
    set pending $left
}
if {[llength $pending] > 0} {
    utl::error FLW 211 "[llength $pending] new cells connect to nothing placed"
}

# clock and scan of the new registers
# A new register takes the clock net of the nearest free band flop of its
# clock, and joins that flop's chain right before it: the new register's
# scan input takes what fed the flop's, and the flop's takes the new
# register's output.
set scan_enable [$block findNet scan_en]
foreach register $eco_registers {
    lassign $register name master clock
    set name [db_name $name]
    set inst [dict get $new_registers $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach entry [dict get $band_flops $clock] {
        lassign $entry flop free
        if {!$free} {
            continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 212 "no free $clock flop in the band for $name"
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]

    set scan_input [$best findITerm SI]
    [$inst findITerm SI] connect [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [output_net $inst QN]
    dict lappend band_flops $clock [list $inst 1]
    utl::info FLW 214 [format "%s: clock and chain before %s, %.1f um away" $name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
global_connect

# legal places
# Only the new cells move in legalization.
proc legalize {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
utl::info FLW 215 "[llength $new_cells] cells, [dict size $new_registers] registers and $tie_count tie cells added"
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "edits"} {
    report_worst_slack -max
    report_worst_slack -min
    save_stage trial
    exit
}

# repair
# Start cells keep their places: repair swaps them only for cells of the
# same footprint (another threshold voltage), removes none of their
# buffers and clones none of their gates, and otherwise works by new
# buffers and the new cells' sizes. The margins are those of the release's
# own ECO round.
set keep_places {-match_cell_footprint -skip_buffer_removal -skip_gate_cloning}

# The new and reconnected nets have no parasitics in the release's
# extraction, so the repair works on placement estimates for every net, as
# the release's own stages before routing do. The first run on the final
# database kept the extraction, saw no wire on the new nets (setup +30.0 ps
# before routing), and its routed database missed setup by 1,440.7 ps, with
# 256 pins over the slew limit, on the new cones' unbuffered x1 cells.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# A start cell keeps its width. The repair still sizes some start cells up
# into a wider cell despite -match_cell_footprint, and a wider cell locked
# in its place overlaps its neighbour: the first run on the final database
# left two overlaps (an INVx1 on core_rst_n's flop, a buffer on a tap), and
# the final stage stopped on them (DPL-0033). Such a cell gets its start
# master back; swaps to another threshold voltage, of the same width, stay.
proc start_widths {} {
    global block db start_cells
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        set start_master [$db findMaster [lindex [dict get $start_cells $name] 0]]
        set master [$inst getMaster]
        if {$master ne $start_master && [$master getWidth] != [$start_master getWidth]} {
            utl::info FLW 219 "[$inst getName]: [$master getName] back to [$start_master getName]"
            $inst swapMaster $start_master
            incr restored
        }
    }
    utl::info FLW 220 "$restored start cells given their start width back"
}
set eco_margin 30
unset_case_analysis [get_ports scan_en]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_margin {*}$keep_places -verbose
start_widths
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -setup_margin $eco_margin {*}$keep_places -verbose
start_widths
source [file join [file dirname [info script]] hold_chains.tcl]
utl::info FLW 216 "[endpoint_chains 20] delay cells at endpoints left short of hold"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
legalize
# The placement is checked before the long reroute, not only in the final
# stage after it.
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "repair"} {
    save_stage trial
    exit
}

# routing
# The round keeps the global routes and routes every signal net again, as
# the release's own round does, since rerouting only the changed nets
# stopped that round's router on an untouched pin (DRT-1231).
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 217 "wires of $destroyed nets destroyed, global routes kept"
file mkdir $build/reports
detailed_route -output_drc $build/reports/functional_drc.rpt -drc_report_iter_step 5 -verbose 1
global_connect
check_antennas -report_file $build/reports/antennas_functional.rpt
if {![design_is_routed]} {
    utl::error FLW 218 "the ECO left unrouted nets"
}
save_stage [expr {$start_stage eq "final" ? "functional" : "trial"}]
