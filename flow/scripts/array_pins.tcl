# Array pins
source [file join [file dirname [info script]] open.tcl]
open_stage pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$width / 2}]

# Port names that match any of the patterns, in bit order.
proc ports {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the pins evenly over the free tracks between two coordinates of
# the south edge (M5) or the west edge (M4).
proc spread {pins edge from to} {
    set layer [expr {$edge eq "south" ? "M5" : "M4"}]
    set tracks [free_tracks $layer $from $to]
    set count [llength $pins]
    if {[llength $tracks] < $count} {
        utl::error FLW 11 "[llength $tracks] free $layer tracks for $count pins between $from and $to um"
    }
    for {set k 0} {$k < $count} {incr k} {
        set track [lindex $tracks [expr {int(($k + 0.5) * [llength $tracks] / $count)}]]
        if {$edge eq "south"} {
            place_pin -pin_name [lindex $pins $k] -layer M5 -location [list $track 0] -pin_size {0.024 0.2} \
                -force_to_die_boundary
        } else {
            place_pin -pin_name [lindex $pins $k] -layer M4 -location [list 0 $track] -pin_size {0.2 0.024} \
                -force_to_die_boundary
        }
    }
}

# clocks and reset
# Both clocks enter at the middle of the south edge.
spread {clk lite_clk rst_n scan_en} south [expr {$middle - 2}] [expr {$middle + 2}]
spread [ports {irq status*}] south [expr {$middle + 3}] [expr {$middle + 7}]

# tile columns
set column_west {}
set column_east {}
foreach inst [$block getInsts] {
    if {[regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[0\\?\]} [$inst getName] -> column]} {
        set box [$inst getBBox]
        dict set column_west $column [ord::dbu_to_microns [$box xMin]]
        dict set column_east $column [ord::dbu_to_microns [$box xMax]]
    }
}

# AXI4-Stream
# The input FIFO sits with the sequencer under column 0, and the output side
# at the end of the merge chain under column 3, each with its port registers
# over its pins. Each side spreads over its column's width, so that the
# FIFO and the hold buffers at its inputs spread along the band too. The
# column's middle 12 um stay free for its scan pins, and the handshake pins
# sit at the west end of each range, next to the control logic.
set west [dict get $column_west 0]
set east [dict get $column_east 0]
set centre [expr {($west + $east) / 2}]
set input_pins [concat {s_axis_tvalid s_axis_tready s_axis_tlast} [ports {s_axis_tdata*}]]
set half [expr {[llength $input_pins] / 2}]
spread [lrange $input_pins 0 [expr {$half - 1}]] south [expr {$west + 4}] [expr {$centre - 6}]
spread [lrange $input_pins $half end] south [expr {$centre + 6}] [expr {$east - 4}]
set west [dict get $column_west 3]
set east [dict get $column_east 3]
set centre [expr {($west + $east) / 2}]
set output_pins [concat {m_axis_tvalid m_axis_tready m_axis_tlast} [ports {m_axis_tdata*}]]
set half [expr {[llength $output_pins] / 2}]
spread [lrange $output_pins 0 [expr {$half - 1}]] south [expr {$west + 4}] [expr {$centre - 6}]
spread [lrange $output_pins $half end] south [expr {$centre + 6}] [expr {$east - 4}]

# AXI4-Lite
# The slave and the control registers fill the west strip above the SRAM.
set sram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set sram_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
        set sram_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    }
}
spread [ports {s_axil_*}] west [expr {$sram_top + 4}] [expr {$sram_top + 64}]

# scan
# Each tile column's eight chains enter and leave under the middle of its
# row 0 tile, where the tiles' own scan pins are, together with one of the
# band's four core chains. The lite_clk chain starts and ends under the
# SRAM's interface column.
foreach inst [$block getInsts] {
    if {[regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[0\\?\]} [$inst getName] -> column]} {
        set box [$inst getBBox]
        set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
        set pins {}
        for {set chain 0} {$chain < 8} {incr chain} {
            set index [expr {8 * $column + $chain}]
            lappend pins "scan_in\[$index\]" "scan_out\[$index\]"
        }
        lappend pins "scan_in\[[expr {32 + $column}]\]" "scan_out\[[expr {32 + $column}]\]"
        spread $pins south [expr {$centre - 5}] [expr {$centre + 5}]
    }
}
spread {scan_in[36] scan_out[36]} south [expr {$sram_east + 2}] [expr {$sram_east + 4}]

save_stage pins
