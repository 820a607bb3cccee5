# Scan chains by location
source [file join [file dirname [info script]] open.tcl]
open_stage global_place

set block [ord::get_db_block]

# The clock port behind a register's clock pin, through clock gates and
# buffers.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                return [clock_port [[$inst findITerm CLK] getNet]]
            }
            if {[string match BUF* $master]} {
                return [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    return ""
}

# Joins the flops, in order, from scan_in[index] to scan_out[index]. The
# output keeps the buffer that drove its constant.
proc stitch {index flops} {
    global block
    set previous [$block findNet "scan_in\[$index\]"]
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findNet "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 6 "scan_out\[$index\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    utl::info FLW 7 "chain $index: [llength $flops] flops"
}

# Orders a group of flops out and back along its longer side, so that the
# chain starts and ends at the same end, where its pins are.
proc out_and_back {flops} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set along [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0] ? 1 : 0}]
    set across [expr {1 - $along}]
    set flops [lsort -integer -index $across $flops]
    set half [expr {[llength $flops] / 2}]
    set out [lsort -integer -increasing -index $along [lrange $flops 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index $along [lrange $flops $half end]]
    return [concat $out $back]
}

# scan flops by clock
set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk {lappend core_flops [list $x $y $inst]}
        lite_clk {lappend lite_flops [list $x $y $inst]}
        default {utl::error FLW 8 "[$inst getName] is clocked from neither clk nor lite_clk"}
    }
}

# chains
# The tile has eight chains and cuts its flops into eight vertical slices of
# equal count, west to east. The array's band has four core chains, cut the
# same way along the band, after the 32 that run through the tile columns,
# and one chain of its own for the lite_clk registers.
set early {}
if {$level eq "sce_tile"} {
    set chains 8
    set first 0
} else {
    set chains 4
    set first 32
    stitch 36 [out_and_back $lite_flops]
    source [file join [file dirname [info script]] early.tcl]
    set early [early_registers $block]
}

# The early port registers of a slice form one segment at the far end of
# its out-and-back path, away from the chain's pins. The chain then leaves
# the early branch once, and hold delay on that one hop covers the
# registers' earlier clock in shift.
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lrange $core_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set late {}
    set early_slice {}
    foreach flop $slice {
        if {[lsearch -exact -sorted $early [[lindex $flop 2] getName]] >= 0} {
            lappend early_slice $flop
        } else {
            lappend late $flop
        }
    }
    set order [out_and_back $late]
    if {[llength $early_slice] > 0} {
        set half [expr {[llength $order] / 2}]
        set order [concat [lrange $order 0 [expr {$half - 1}]] [out_and_back $early_slice] [lrange $order $half end]]
        utl::info FLW 19 "chain [expr {$first + $chain}]: [llength $early_slice] early port registers in one segment"
    }
    stitch [expr {$first + $chain}] $order
}

# Tie cells left driving nothing go.
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# flow checks
# The flow stops here at an unconstrained endpoint, a macro off the core or
# over another one, or an instance or grid that does not reach the supply.
utl::teeStringBegin
check_setup -verbose
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
    utl::error FLW 12 "check_setup is not clean"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 13 "macro [$inst getName] is not inside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 14 "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 15 "[$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
        }
    }
}
if {$level eq "sce_array"} {
    # The platform gives M8 and M9 no resistance, which the grid check needs.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# The cells are not on their rows until detailed placement, which checks
# them. Here the grid itself is checked.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage stitch
