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

# Each clock gate's enable slack on the release's extraction, before the
# edits: the useful-skew step below moves only gates that the patch made
# later.
set start_enable_slack [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"] {
    dict set start_enable_slack [get_full_name $pin] [get_property $pin slack_max]
}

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

# An input port's new loads join its net where the release's own loads
# are: past the buffers and delay cells that the release strung at the
# port, which hold its paths to the band's registers (12 HB4xp67 cells at
# each AXI4-Lite input, against lite_clk's 300 ps at the band at FF). The
# third run joined them at the pin, before that chain, and its hold repair
# strung 270 new delay cells on those paths (hold -446.5 ps before it), which
# took setup from +30.0 ps to -22.6 ps before routing.
proc port_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
    utl::error FLW 230 "a chain of over 64 buffers at an input port"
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
            return [port_net [$bterm getNet]]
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

# Each net's pins before the edits, to find the nets that the edits change
# (see the repair).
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

# A mean of neighbours can fall on a tile or the SRAM: a cell whose
# neighbours sit on both sides of a tile lands in its middle, where no row
# lies within the legalizer's reach (the fifth run on the final database
# stopped there, DPL-0036 on five registers of u_stream_out whose
# neighbours are in the control registers and along the bottom edge).
# Each new cell's point is therefore moved out of every macro, widened by
# the 2 um halo that the tap and power grids keep around it and by the
# cell's own size, to the nearest side of it, and kept inside the core.
set macro_boxes {}
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core_box [$block getCoreArea]
proc outside_macros {inst point} {
    global macro_boxes core_box
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $point x y
    for {set round 0} {$round < 8} {incr round} {
        set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - $width)}]
        set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - $height)}]
        set inside ""
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} {
            return [list $x $y]
        }
        lassign $inside x0 y0 x1 y1
        set best ""
        set best_distance ""
        foreach candidate [list [list [expr {$x0 - $width}] $y] [list $x1 $y] \
                               [list $x [expr {$y0 - $height}]] [list $x $y1]] {
            lassign $candidate cx cy
            if {$cx < [$core_box xMin] || $cx + $width > [$core_box xMax] ||
                $cy < [$core_box yMin] || $cy + $height > [$core_box yMax]} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 228 "no side of a macro outside the core for [$inst getName]"
        }
        lassign $best x y
    }
    utl::error FLW 229 "[$inst getName] still on a macro after 8 moves"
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
        dict set placed [$inst getName] [outside_macros $inst $centre]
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

# The first pass puts a cell at the mean of its placed neighbours only, so a
# cone's cells stand wherever their registers happen to pull them one by
# one: on the second run's routed database the worst path, from
# descriptor_read[1] to buffer_fill[1], ran through 14 new cells strung
# from x = 27 um to 346 um and back to 122 um, about 1 mm of wire and
# 300 ps of wire delay. Relaxation passes then move every new cell to the
# weighted mean of all its neighbours, new cells at their latest points and
# start cells fixed, each net weighing 1/(pins - 1): the least total of
# squared net lengths with the start cells as anchors (the clique model
# of quadratic placement). Clock and scan nets are not yet connected to
# the new registers, and nets of more than 64 pins are left out.
set new_insts [concat $new_cells [dict values $new_registers]]
foreach inst [$block getInsts] {
    if {[string match eco_tie_* [$inst getName]]} {
        lappend new_insts $inst
    }
}
set new_index [dict create]
foreach inst $new_insts {
    dict set new_index [$inst getName] 1
}
# For each new cell: the fixed weighted sum and weight from start cells and
# ports, and its new neighbours with their weights.
set springs [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed_w 0.0
    set links {}
    set seen {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2 || $pins > 64} {
            continue
        }
        set weight [expr {1.0 / ($pins - 1)}]
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            set other_name [$neighbour getName]
            if {$other_name eq $name} {
                continue
            }
            if {[dict exists $new_index $other_name]} {
                lappend links $other_name $weight
            } else {
                lassign [$neighbour getLocation] x y
                set fixed_x [expr {$fixed_x + $weight * $x}]
                set fixed_y [expr {$fixed_y + $weight * $y}]
                set fixed_w [expr {$fixed_w + $weight}]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                set fixed_x [expr {$fixed_x + $weight * ([$box xMin] + [$box xMax]) / 2.0}]
                set fixed_y [expr {$fixed_y + $weight * ([$box yMin] + [$box yMax]) / 2.0}]
                set fixed_w [expr {$fixed_w + $weight}]
            }
        }
    }
    dict set springs $name [list $fixed_x $fixed_y $fixed_w $links]
}
proc new_cells_length {} {
    global new_insts
    set total 0
    set nets {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] > 1 && [llength $xs] <= 64} {
            set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
    }
    return [ord::dbu_to_microns $total]
}
utl::info FLW 221 [format "new cells' nets: %.0f um of half-perimeter after the first pass" [new_cells_length]]
for {set pass 0} {$pass < 200} {incr pass} {
    set moved 0
    foreach inst $new_insts {
        lassign [dict get $springs [$inst getName]] sum_x sum_y sum_w links
        foreach {other weight} $links {
            lassign [dict get $placed $other] x y
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            set sum_w [expr {$sum_w + $weight}]
        }
        if {$sum_w == 0} {
            continue
        }
        set point [outside_macros $inst [list [expr {int($sum_x / $sum_w)}] [expr {int($sum_y / $sum_w)}]]]
        lassign [dict get $placed [$inst getName]] x0 y0
        set moved [expr {max($moved, abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0))}]
        dict set placed [$inst getName] $point
    }
    if {$moved < 100} {
        break
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $placed [$inst getName]]
}
utl::info FLW 222 [format "new cells' nets: %.0f um of half-perimeter after %d relaxation passes" \
    [new_cells_length] [expr {$pass + 1}]]

# clock and scan of the new registers
# A new register joins the chain of the nearest free band flop of its
# clock, new registers included, right before it: the new register's scan
# input takes what fed the flop's, and the flop's takes the new register's
# output.
#
# Its clock comes from the nearest free flop of the release (start_only),
# never from another new register, and again from the new register's legal
# place once legalization has moved it (new_register_clocks below). The
# ninth and eleventh runs took it from the chain's flop before
# legalization: 15 of the 19 new registers hung, one from another, on one
# leaf (net8670, BUFx4f), which then spanned 130 um with 29 loads, and the
# eleventh run's sign-off read 311.84 ps of slew at TT at
# u_stream_out.draining's clock pin, against 60 ps.
proc nearest_band_flop {clock x y start_only} {
    global band_flops start_cells
    set best ""
    set best_distance 1e18
    foreach entry [dict get $band_flops $clock] {
        lassign $entry flop free
        if {!$free || ($start_only && ![dict exists $start_cells [$flop getName]])} {
            continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
# A new register within new_register_reach of such a flop takes that flop's
# leaf. Registers farther from every free flop of the release (the band is
# gated round the output side) are grouped by the leaf that they would have
# taken, and each group gets a leaf of its own: a copy of that leaf's
# driver, fed from the driver's input and placed at the group's centre
# (eco_clk_leaf*). A trial of the nearest-leaf rule alone on the final
# database still put 10 new registers on net8670, 60 to 70 um from its
# release loads.
set new_register_reach 25.0
proc new_register_clocks {} {
    global eco_registers new_registers block new_register_reach
    set groups [dict create]
    set worst 0
    foreach register $eco_registers {
        lassign $register name master clock
        set inst [dict get $new_registers [db_name $name]]
        lassign [$inst getLocation] x y
        lassign [nearest_band_flop $clock $x $y 1] flop distance
        if {$flop eq ""} {
            utl::error FLW 255 "no free $clock flop of the release in the band for [$inst getName]"
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {[ord::dbu_to_microns $distance] > $new_register_reach} {
            dict lappend groups [$leaf getName] $inst
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] ne $leaf} {
            $clock_pin disconnect
            $clock_pin connect $leaf
        }
        set worst [expr {max($worst, $distance)}]
    }
    set count 0
    dict for {leaf_name insts} $groups {
        set leaf [$block findNet $leaf_name]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            utl::error FLW 258 "leaf $leaf_name has no buffer to copy for its far new registers"
        }
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {$sum_x / [llength $insts]}]
        set cy [expr {$sum_y / [llength $insts]}]
        set buffer [odb::dbInst_create $block [$driver getMaster] eco_clk_leaf_$count]
        set net [odb::dbNet_create $block eco_clk_leaf_net_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[outside_macros $buffer [list $cx $cy]]
        $buffer setPlacementStatus PLACED
        foreach inst $insts {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
            lassign [$inst getLocation] x y
            set worst [expr {max($worst, abs($x - $cx) + abs($y - $cy))}]
        }
        utl::info FLW 259 "[$buffer getName] ([[$driver getMaster] getName]), a copy of [$driver getName], clocks [llength $insts] new registers"
        incr count
    }
    global_connect
    return [list [ord::dbu_to_microns $worst] $count]
}
set scan_enable [$block findNet scan_en]
foreach register $eco_registers {
    lassign $register name master clock
    set name [db_name $name]
    set inst [dict get $new_registers $name]
    lassign [$inst getLocation] x y
    lassign [nearest_band_flop $clock $x $y 0] best best_distance
    if {$best eq ""} {
        utl::error FLW 212 "no free $clock flop in the band for $name"
    }
    [$inst findITerm CLK] connect [[[lindex [nearest_band_flop $clock $x $y 1] 0] findITerm CLK] getNet]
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
# Only the new cells move in legalization. The control band's rows west of
# x = 140 um are 95 to 97% full on the release's database, and the patch's
# cells gather there (about 260 of the 493 west of x = 100 um), so some
# registers find no room within the legalizer's default reach of 500 sites
# (27 um) and 100 rows: the sixth run on the final database stopped with
# DPL-0036 on four registers. The reach is therefore 200 um along the band
# and 40 um across it; on that run's database the four moved 37 to 45 um,
# to gaps at the band's west end, and the mean move was 0.6 um.
proc legalize {} {
    global block start_cells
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
}
legalize
utl::info FLW 215 "[llength $new_cells] cells, [dict size $new_registers] registers and $tie_count tie cells added"
lassign [new_register_clocks] reach leaves
if {$leaves > 0} {
    legalize
}
utl::info FLW 256 [format "new registers clocked at most %.1f um from their leaf's load or copy, %d new leaves" $reach $leaves]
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

# Parasitics: the release's extraction for every net that the edits leave
# as it was, and placement estimates for the new and changed nets. The
# first run on the final database kept the extraction alone, saw no wire on
# the new nets (setup +30.0 ps before routing), and its routed database
# missed setup by 1,440.7 ps, with 256 pins over the slew limit, on the new
# cones' unbuffered x1 cells. The second run estimated every net, the
# routed clock tree too: the estimates put hold at -483.2 ps and setup at
# -1,126.6 ps, its repair widened 81 start cells and added 303 hold
# buffers against them, and the routed database missed setup by 234.8 ps.
# read_spef replaces every net's parasitics, so the estimates come first,
# to set the source from which the repair estimates the nets it changes,
# then the extraction again, then an estimate for each new or changed net.
# A trial on this stage's placement gave setup -265.3 ps with every net
# estimated and -265.9 ps mixed, and a tile input far from the edits kept
# its extracted slack in the mixed case (584.1 ps, against 559.3 ps
# estimated) through the repair.
#
# The repair itself estimates every net that it touches, a net whose
# driver or load it only resizes too, and so the clock net of a start flop
# that it sizes: in a trial, core_rst_n's flop was sized up and back, its
# clock net came back estimated with the clock layer's RC, its data pin
# read a hold miss of about 30 ps, and the hold repair put two buffers on
# rst_n, which made s_axis_tready miss setup by 23.5 ps. A net whose pins
# are those of the start keeps its wires, and its extraction is the better
# figure, so the parasitics are laid again this way after every repair step.
proc mixed_parasitics {} {
    global block corners start_pins start_stage
    set changed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
            lappend changed_nets $name
        }
    }
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner build/released/$start_stage.spef
    }
    foreach name $changed_nets {
        est::estimate_parasitic_net [get_nets $name]
    }
    sta::delays_invalid
    utl::info FLW 224 "[llength $changed_nets] new or changed nets estimated, the others extracted"
    report_worst_slack -max
    report_worst_slack -min
}
mixed_parasitics

# A start cell keeps its place, and its width where it has no room. The
# repair sizes some start cells up into a wider cell despite
# -match_cell_footprint, and a wider cell locked in its place can overlap
# its neighbour: the first run on the final database left two overlaps (an
# INVx1 on core_rst_n's flop, a buffer on a tap), and the final stage
# stopped on them (DPL-0033). The second run gave all 81 widened start cells
# their start master back, the launching descriptor_read[1] among them
# (SDFHx4 back to SDFHx1, 14 loads, 216 ps of slew), and lost 60 ps of
# setup by it. A widened start cell now keeps its size where its new box
# stays in the core and overlaps no other start cell (the fill is gone, so
# most have room), and otherwise gets its start master back; swaps to
# another threshold voltage, of the same width, stay. New cells move
# round the kept ones in legalization.
proc start_widths {} {
    global block db start_cells
    set core [$block getCoreArea]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        set start_master [$db findMaster [lindex [dict get $start_cells $name] 0]]
        if {[[$inst getMaster] getWidth] != [$start_master getWidth]} {
            lappend changed $inst
        }
    }
    # the start cells' boxes by row, and the blocks' boxes
    set rows [dict create]
    set blocks {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set restored 0
    set kept 0
    foreach inst $changed {
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set room [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
        if {$room} {
            foreach entry [dict get $rows $y0] {
                lassign $entry a b other
                if {$other ne $name && $a < $x1 && $b > $x0} {
                    set room 0
                    break
                }
            }
        }
        if {$room} {
            foreach entry $blocks {
                lassign $entry a c b d
                if {$a < $x1 && $b > $x0 && $c < $y1 && $d > $y0} {
                    set room 0
                    break
                }
            }
        }
        set start_master [$db findMaster [lindex [dict get $start_cells $name] 0]]
        if {$room} {
            utl::info FLW 223 "$name: [[$inst getMaster] getName] kept in place of [$start_master getName]"
            incr kept
            continue
        }
        utl::info FLW 219 "$name: [[$inst getMaster] getName] back to [$start_master getName]"
        $inst swapMaster $start_master
        set_dont_touch [get_cells [$inst getName]]
        lappend ::held_start_cells [$inst getName]
        # its row entry keeps the wider box, which only narrows the room of
        # the cells checked after it
        incr restored
    }
    utl::info FLW 220 "$kept widened start cells kept where they have room, $restored given their start width back"
    return $restored
}
set held_start_cells {}
set eco_margin 30
unset_case_analysis [get_ports scan_en]
# Slew and capacitance of the new and changed nets are repaired to 75% of
# their limits on these parasitics: the eleventh run's routed database kept
# 19 pins over the library's 320 ps after the trim stage, up to 372.4 ps,
# on new nets of about 100 um from x1 start flops (u_sequencer.words_used[0]
# and u_stream_out.buffer_fill[2]) that this repair, without a margin, had
# let pass. The release's own nets are held (dont_touch) meanwhile: with the
# margin on every net, a trial found 52 slew misses and resized or buffered
# release nets, and setup before routing fell from +26.8 to +18.1 ps on a
# release path from the microcode SRAM.
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        lappend held_nets $name
    }
}
set_dont_touch [get_nets $held_nets]
repair_design -match_cell_footprint -slew_margin 25 -cap_margin 25
unset_dont_touch [get_nets $held_nets]
utl::info FLW 257 "[llength $held_nets] nets of the release held in the slew and capacitance repair"
set_case_analysis 0 [get_ports scan_en]
mixed_parasitics
repair_timing -setup -setup_margin $eco_margin {*}$keep_places -verbose
# A start cell given its width back stays as it is (dont_touch), and the
# repair runs again round it: in a trial, core_rst_n's flop went back from
# SDFHx4 to SDFHx2, which took m_axis_tdata[18] from +30.0 to +28.0 ps, and
# a second repair with that flop held brought it back with one buffer.
if {[start_widths] > 0} {
    mixed_parasitics
    repair_timing -setup -setup_margin $eco_margin {*}$keep_places -verbose
    start_widths
}
# useful skew at clock-gate enables that the patch made late
# The patch puts the several-columns test and the drop into the enable of
# each landing-buffer entry's clock gates, and the enable reaches the
# farthest copies of those gates late. The eighth and ninth runs left them,
# with port_gate_3 (the copy that clocks a port register), the worst
# enables after the repair (+25.0 and +23.9 ps on the mixed parasitics),
# and lost 16.4 and 30.8 ps there to routing and the trim stage (+8.6 and
# -6.9 ps on the extraction), where no threshold-voltage swap helps. Such
# gates take clock buffers (eco_skew.tcl) to skew_margin ps of setup, the
# repair's margin and the ninth run's loss; only enables at least 5 ps worse
# than on the release's database, so that the release's other gates keep
# their tree. Hold at the moved flops is repaired below.
set skew_margin 60.0
source [file join [file dirname [info script]] eco_skew.tcl]
mixed_parasitics
utl::info FLW 249 "[skew_gates $skew_margin $start_enable_slack] clock buffers at clock-gate enables short of $skew_margin ps"
write_skewed_gates $build/eco_skewed.txt
mixed_parasitics
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# The hold repair stops on a dont_touch cell (RSZ-3009, insert_buffer
# failed at a driver).
foreach name [lsort -unique $held_start_cells] {
    unset_dont_touch [get_cells $name]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
mixed_parasitics
repair_timing -hold -hold_margin 10 -setup_margin $eco_margin {*}$keep_places -verbose
start_widths
mixed_parasitics
source [file join [file dirname [info script]] hold_chains.tcl]
utl::info FLW 216 "[endpoint_chains 20] delay cells at endpoints left short of hold"

# A new register's wires, its clock wire among them, have no extraction
# until they are routed. The eighth run on the final database read at least
# +10.0 ps of hold at every endpoint here, and its routed database missed
# hold by 8.6 ps at two new registers' inputs (u_stream_out.damage_store_seen
# D and u_stream_out.store_refused_first SI), where the trim stage found no
# swap that helps: 18.6 ps or more lost in routing. The data and scan inputs
# of every new register therefore get delay cells, at the pin, until they
# read new_register_hold ps here, as many as the pin's setup slack allows
# (the sizing of endpoint_chains).
set new_register_hold 30.0
proc new_register_chains {target limit} {
    global new_registers
    set cells 0
    dict for {name inst} $new_registers {
        foreach pin_name {D SI} {
            set pin [sta::find_pin "[$inst getName]/$pin_name"]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 231 "new register [$inst getName] has no pin $pin_name"
            }
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "INF" || $hold >= $target || $setup eq "INF"} {
                continue
            }
            set count [expr {min(int(ceil(($target - $hold) / 33.0)), int(floor(($setup - 40) / 62.0)), $limit)}]
            lassign [$inst getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                insert_buffer -load_pins [list $pin] -buffer_cell HB4xp67_ASAP7_75t_SL \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name new_register_hold
                incr cells
            }
            utl::info FLW 232 [format "%s/%s: hold %.1f ps, setup %.1f ps, %d delay cells" [$inst getName] $pin_name \
                $hold $setup [expr {max($count, 0)}]]
        }
    }
    return $cells
}
utl::info FLW 233 "[new_register_chains $new_register_hold 3] delay cells at new registers' inputs short of $new_register_hold ps of hold"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
legalize
# The placement is checked before the long reroute, not only in the final
# stage after it.
check_placement -verbose
mixed_parasitics
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "repair"} {
    save_stage trial
    exit
}

# routing
# Every signal net is routed again on the kept global routes, as in the
# release's own ECO round. The seventh run on the final database laid again
# only the wires that the edits touch (2,417 nets: those whose pins changed,
# and the nets of the 637 new and resized cells and of their neighbours
# within 0.5 um in the row). Its router found as many violations as the
# second run, which routed every net (17,144 after iteration 0 against
# 17,286, and 4,424 after iteration 1), took as long, and then stopped in
# iteration 2, 1 hour 40 minutes in, on a pin of an untouched register
# without an access point (DRT-1231 on u_stream_out.buffer_data[303]'s scan
# enable), as the release's own round had stopped three times before it
# routed every net.
global_route -end_incremental

set destroyed 0
set edited 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
            incr edited
        }
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 217 "wires of $destroyed nets destroyed ($edited of them with changed pins), global routes kept"

file mkdir $build/reports
# The router's error carries only its code, so its output is kept to name
# the cause in the stage's error.
set route_command [list detailed_route -output_drc $build/reports/functional_drc.rpt \
                       -drc_report_iter_step 5 -verbose 1]
if {[catch {tee -variable route_output $route_command} message]} {
    set cause $message
    if {[info exists route_output]} {
        foreach line [split $route_output "\n"] {
            if {[string match {\[ERROR*} $line]} {
                set cause $line
            }
        }
    }
    utl::error FLW 225 "the router stopped: $cause"
}
global_connect
check_antennas -report_file $build/reports/antennas_functional.rpt
if {![design_is_routed]} {
    utl::error FLW 218 "the ECO left unrouted nets"
}
save_stage [expr {$start_stage eq "final" ? "functional" : "trial"}]
