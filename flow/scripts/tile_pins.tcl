# Tile pins
source [file join [file dirname [info script]] open.tcl]
open_stage pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Pins sit on M5 tracks clear of the M5 straps, 1 um in from the corners.
set tracks [free_tracks M5 1.0 [expr {$width - 1.0}]]

# control pins
# The clock pin is at the middle of the south edge, and the reset, scan and
# strap pins sit beside it, four tracks apart. Chain pins keep out of this
# zone on both edges, so that every chain pair still lines up.
set middle 0
foreach x $tracks {
    if {$x <= $width / 2} {
        set middle [lsearch $tracks $x]
    }
}
set west_pins {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set east_pins {tile_row[0] tile_row[1] tile_col[0] tile_col[1]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
place_pin -pin_name clk -layer M5 -location [list [lindex $tracks $middle] 0] -pin_size {0.024 0.2} -force_to_die_boundary
set index $middle
foreach pin $west_pins {
    incr index -4
    place_pin -pin_name $pin -layer M5 -location [list [lindex $tracks $index] 0] -pin_size {0.024 0.2} -force_to_die_boundary
}
set zone_west [expr {[lindex $tracks $index] - 0.5}]
set index $middle
foreach pin $east_pins {
    incr index 4
    place_pin -pin_name $pin -layer M5 -location [list [lindex $tracks $index] 0] -pin_size {0.024 0.2} -force_to_die_boundary
}
set zone_east [expr {[lindex $tracks $index] + 0.5}]

# chain pairs by cluster strip
# Cluster j owns ALU slot j of the instruction and word j of the block and
# result chains, so those pins sit over strip j, the j-th quarter of the
# tile from the west. The shared instruction fields and the tag and valid
# bits flank the control zone, on either side of the middle.
proc bit_range {from to} {
    set bits {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend bits $bit
    }
    return $bits
}

proc pairs {chain bits} {
    set pairs {}
    foreach bit $bits {
        switch $chain {
            instr {lappend pairs [list "instr_in\[$bit\]" "instr_out\[$bit\]"]}
            block {lappend pairs [list "block_in\[$bit\]" "block_out\[$bit\]"]}
            result {lappend pairs [list "result_out\[$bit\]" "result_in\[$bit\]"]}
        }
    }
    return $pairs
}

set shared [concat [pairs instr [bit_range 100 120]] [pairs block [bit_range 128 131]] [pairs result {128}]]
set half [expr {[llength $shared] / 2}]
for {set strip 0} {$strip < 4} {incr strip} {
    set strip_pairs [concat \
        [pairs instr [bit_range [expr {25 * $strip}] [expr {25 * $strip + 24}]]] \
        [pairs block [bit_range [expr {32 * $strip}] [expr {32 * $strip + 31}]]] \
        [pairs result [bit_range [expr {32 * $strip}] [expr {32 * $strip + 31}]]]]
    if {$strip == 1} {
        set strip_pairs [concat $strip_pairs [lrange $shared 0 [expr {$half - 1}]]]
    } elseif {$strip == 2} {
        set strip_pairs [concat [lrange $shared $half end] $strip_pairs]
    }

    set strip_tracks {}
    foreach x $tracks {
        if {$x >= $strip * $width / 4 && $x < ($strip + 1) * $width / 4 && ($x < $zone_west || $x > $zone_east)} {
            lappend strip_tracks $x
        }
    }
    if {[llength $strip_tracks] < [llength $strip_pairs]} {
        utl::error FLW 5 "strip $strip has [llength $strip_tracks] free M5 tracks for [llength $strip_pairs] chain pairs"
    }

    # Pairs are spread evenly over the strip's free tracks.
    set count [llength $strip_pairs]
    for {set k 0} {$k < $count} {incr k} {
        set x [lindex $strip_tracks [expr {int(($k + 0.5) * [llength $strip_tracks] / $count)}]]
        lassign [lindex $strip_pairs $k] south north
        place_pin -pin_name $south -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
        place_pin -pin_name $north -layer M5 -location [list $x $height] -pin_size {0.024 0.2} -force_to_die_boundary
    }
}

save_stage pins
