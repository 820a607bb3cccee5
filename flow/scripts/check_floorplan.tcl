# Floorplan, pin and scan checks on a placed or final database
set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Fill, tap and decap cells are not logic, so no cell count or utilization
# includes them.
proc physical_only {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}

# Hold repair puts its own buffers (HB) into the scan paths of the routed
# array, so they are followed as well.
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# Returns the pin's box centre in microns and its layer.
proc pin_place {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
            return [list $x $y [[$box getTechLayer] getName]]
        }
    }
    return {}
}

# Loads of a net reached through buffers only: scan inputs and output ports.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        } elseif {[is_buffer [$inst getMaster]]} {
            set loads [concat $loads [scan_loads [[$inst findITerm Y] getNet]]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Whether the net is scan_en or is driven from it through buffers.
proc from_scan_enable {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getName] eq "scan_en"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_buffer [$inst getMaster]]} {
                return [from_scan_enable [[$inst findITerm A] getNet]]
            }
        }
    }
    return 0
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[physical_only $master]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "cells %d, %.1f um2, without macros, fill, tap and decap cells" $cells $cell_area]

# SLVT share
# The specification caps SLVT cells at 32% of the level's own cells.
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt_cells $cells [expr {100 * $slvt_share}]]
if {$slvt_share > 0.32} {
    fail [format "SLVT share %.1f%% is over 32%%" [expr {100 * $slvt_share}]]
}

if {$level eq "sce_tile"} {
    set utilization [expr {$cell_area / $core_area}]
    puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
    # The core starts at 54%. Placement may trim a few points of buffers and
    # sizes, and repair, the clock tree and hold repair add some.
    if {$utilization < 0.50 || $utilization > 0.66} {
        fail [format "tile utilization %.1f%% is outside 50%% to 66%%" [expr {100 * $utilization}]]
    }
    set aspect [expr {$die_width / $die_height}]
    if {abs($aspect - 1.5) > 0.05} {
        fail [format "tile aspect %.2f is not 1.5" $aspect]
    }
    if {[llength $macros]} {
        fail "the tile holds [llength $macros] macros"
    }

    # chain pin pairs
    set pairs 0
    foreach {south north count} {instr_in instr_out 121 block_in block_out 132 result_out result_in 129} {
        for {set bit 0} {$bit < $count} {incr bit} {
            lassign [pin_place "$south\[$bit\]"] south_x south_y south_layer
            lassign [pin_place "$north\[$bit\]"] north_x north_y north_layer
            if {$south_x eq "" || $north_x eq ""} {
                fail "$south\[$bit\] or $north\[$bit\] is not placed"
                continue
            }
            if {abs($south_x - $north_x) > 0.0005 || $south_layer ne $north_layer} {
                fail "$south\[$bit\] and $north\[$bit\] differ in x or layer"
            }
            if {$south_y > 1.0 || $north_y < $die_height - 1.0} {
                fail "$south\[$bit\] is not on the south edge or $north\[$bit\] not on the north edge"
            }
            if {$south_layer ni {M3 M5}} {
                fail "$south\[$bit\] is on $south_layer"
            }
            incr pairs
        }
    }
    puts "$pairs chain pin pairs"

    # south pins
    set south_pins {clk rst_n scan_en tile_row[0] tile_row[1] tile_col[0] tile_col[1]}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    foreach pin $south_pins {
        lassign [pin_place $pin] x y layer
        if {$x eq "" || $y > 1.0} {
            fail "$pin is not on the south edge"
        }
    }
    lassign [pin_place clk] x y layer
    if {abs($x - $die_width / 2) > 1.0} {
        fail [format "clk is %.2f um from the middle of the south edge" [expr {$x - $die_width / 2}]]
    }

    # routing layers
    set top_layer 6
    set chains 8
    set scan_in_base 0
} else {
    # macros
    # Sixteen tiles stand upright in four columns of four with channels of
    # 10 um at most, and the SRAM, mirrored, in the south-west corner.
    set tiles {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "fakeram_256x128"} {
            set sram $inst
            if {[$inst getOrient] ne "MY"} {
                fail "the SRAM is [$inst getOrient], not MY"
            }
            if {[microns [$box xMin]] > 2.0 || [microns [$box yMin]] > 2.0} {
                fail "the SRAM is not in the south-west corner"
            }
        } elseif {$master eq "sce_tile"} {
            if {[$inst getOrient] ne "R0"} {
                fail "tile [$inst getName] is [$inst getOrient]"
            }
            lappend tiles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    if {[llength $tiles] != 16} {
        fail "[llength $tiles] tiles"
    }
    foreach axis {0 1} {
        set starts [lsort -real -unique [lmap tile $tiles {lindex $tile $axis}]]
        set ends [lsort -real -unique [lmap tile $tiles {lindex $tile [expr {$axis + 2}]}]]
        if {[llength $starts] != 4} {
            fail "the tiles are not in four columns and four rows"
            continue
        }
        for {set k 1} {$k < 4} {incr k} {
            set gap [expr {[lindex $starts $k] - [lindex $ends [expr {$k - 1}]]}]
            if {$gap > 10.0 || $gap < 0} {
                fail [format "channel of %.3f um between tiles" $gap]
            }
        }
    }

    # control band rows
    # The band is the rows south of the tiles and east of the SRAM's 2 um
    # keep-out.
    if {![info exists sram] || ![llength $tiles]} {
        utl::error FLW 120 "the array has no SRAM or no tiles to find its band by"
    }
    set tiles_south [lindex [lsort -real [lmap tile $tiles {lindex $tile 1}]] 0]
    set keepout_east [expr {[microns [[$sram getBBox] xMax]] + 2.0}]
    set band_west $die_width
    set band_east 0.0
    set band_area 0.0
    set row_bottoms {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMax]] > $tiles_south + 0.001 || [microns [$box xMax]] <= $keepout_east} {
            continue
        }
        set row_height [microns [$box dy]]
        set west [expr {max($keepout_east, [microns [$box xMin]])}]
        set band_west [expr {min($band_west, $west)}]
        set band_east [expr {max($band_east, [microns [$box xMax]])}]
        set band_area [expr {$band_area + ([microns [$box xMax]] - $west) * $row_height}]
        lappend row_bottoms [microns [$box yMin]]
    }
    if {![llength $row_bottoms]} {
        utl::error FLW 121 "the array has no rows south of its tiles"
    }
    set row_count [llength [lsort -real -unique $row_bottoms]]
    set band_south [lindex [lsort -real $row_bottoms] 0]
    set band_north [expr {[lindex [lsort -real $row_bottoms] end] + $row_height}]
    set band_width [expr {$band_east - $band_west}]
    puts [format "band rows %d, %.2f x %.2f um, %.1f um2" $row_count $band_width [expr {$band_north - $band_south}] $band_area]
    if {abs($band_width * ($band_north - $band_south) - $band_area) > 0.01} {
        fail "the band's rows do not fill one rectangle"
    }

    # band start
    # The floorplan sizes the band's rows from every cell but the macros in
    # the scan stage's database, rounded up to whole pairs of rows. A
    # functional ECO keeps its release's floorplan, so its check reads the
    # release's scan database (SCAN_DB).
    set scan_file [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/$level/scan.odb"}]
    if {![file exists $scan_file]} {
        utl::error FLW 122 "$scan_file is missing"
    }
    set scan_db [odb::dbDatabase_create]
    odb::read_db $scan_db $scan_file
    set synthesized_area 0.0
    foreach inst [[[$scan_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    odb::dbDatabase_destroy $scan_db
    set sized_rows [expr {2 * int(ceil($synthesized_area / 0.52 / $band_width / (2 * $row_height) - 1e-6))}]
    puts [format "band start %.1f%% (%.1f um2 of synthesized cells), %d rows at 52%%" \
        [expr {100 * $synthesized_area / $band_area}] $synthesized_area $sized_rows]
    if {abs($row_count - $sized_rows) > 1} {
        fail "the band has $row_count rows, not the $sized_rows that a start of 52% gives"
    }

    # band utilization
    # Each cell's area in the band is spread over bins of 0.5 um in x, and
    # a window of 10 um slides over them.
    set bin 0.5
    set bins [expr {int($band_width / $bin)}]
    set bin_area [lrepeat $bins 0.0]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        set box [$inst getBBox]
        set west [expr {max($band_west, [microns [$box xMin]])}]
        set east [expr {min($band_east, [microns [$box xMax]])}]
        set height [expr {min($band_north, [microns [$box yMax]]) - max($band_south, [microns [$box yMin]])}]
        if {$east <= $west || $height <= 0} {
            continue
        }
        set placed_area [expr {$placed_area + ($east - $west) * $height}]
        for {set k [expr {int(($west - $band_west) / $bin)}]} {$k < $bins} {incr k} {
            set low [expr {$band_west + $k * $bin}]
            if {$low >= $east} {
                break
            }
            set overlap [expr {min($east, $low + $bin) - max($west, $low)}]
            lset bin_area $k [expr {[lindex $bin_area $k] + $overlap * $height}]
        }
    }
    puts [format "band utilization %.1f%% placed (%.1f um2)" [expr {100 * $placed_area / $band_area}] $placed_area]

    set span [expr {round(10.0 / $bin)}]
    set window_area [expr {10.0 * ($band_north - $band_south)}]
    set windows {}
    set sum 0.0
    for {set k 0} {$k < $bins} {incr k} {
        set sum [expr {$sum + [lindex $bin_area $k]}]
        if {$k >= $span} {
            set sum [expr {$sum - [lindex $bin_area [expr {$k - $span}]]}]
        }
        if {$k >= $span - 1} {
            lappend windows [list [expr {$k - $span + 1}] [expr {$sum / $window_area}]]
        }
    }

    # densest stretches, apart from each other
    set stretches {}
    foreach window [lsort -real -decreasing -index 1 $windows] {
        set apart 1
        foreach stretch $stretches {
            if {abs([lindex $stretch 0] - [lindex $window 0]) < $span} {
                set apart 0
            }
        }
        if {$apart} {
            lappend stretches $window
        }
        if {[llength $stretches] == 5} {
            break
        }
    }
    puts "band densest 10 um stretches:"
    foreach stretch $stretches {
        lassign $stretch start share
        set x [expr {$band_west + $start * $bin}]
        puts [format "  %.1f%% at x %.2f to %.2f um" [expr {100 * $share}] $x [expr {$x + 10.0}]]
    }

    # keep-outs
    # No cell stands within 2 um of a macro.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set keepout [$macro getBBox]
            if {[$box xMax] > [$keepout xMin] - 2000 && [$box xMin] < [$keepout xMax] + 2000
                && [$box yMax] > [$keepout yMin] - 2000 && [$box yMin] < [$keepout yMax] + 2000} {
                fail "[$inst getName] is within 2 um of [$macro getName]"
                break
            }
        }
    }

    # pin sides
    # AXI4-Lite is on the west edge, the clocks, stream, status and scan pins
    # on the south edge.
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_place $name] x y layer
        if {$x eq ""} {
            fail "$name is not placed"
        } elseif {[string match s_axil_* $name]} {
            if {$x > 1.0} {
                fail "$name is not on the west edge"
            }
        } elseif {$y > 1.0} {
            fail "$name is not on the south edge"
        }
    }
    set top_layer 7
    set chains 5
    set scan_in_base 32
}

# pins and supply layers
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set number [string range $layer 1 end]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$level eq "sce_tile" && $layer ne "M6"} {
                    fail "supply pin [$bterm getName] is on $layer"
                }
            } elseif {$number > $top_layer} {
                fail "pin [$bterm getName] is on $layer"
            }
        }
    }
}

# scan chains
# Each chain runs from its scan input through scan flops, joined through
# buffers at most, to its scan output. Every scan flop is on exactly one
# chain, and the chains differ in length by one flop at most.
set flops 0
set scan_enabled 1
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
        if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
            set scan_enabled 0
        }
    } elseif {[string match ICG* $master]} {
        if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
            fail "clock gate [$inst getName] has its test enable off scan_en"
        }
    } elseif {[string match DFF* $master]} {
        fail "[$inst getName] is a flop without scan"
    }
}
if {!$scan_enabled} {
    fail "a scan flop has its SE off scan_en"
}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$scan_in_base + $chain}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index splits or ends after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[$load getName] eq "scan_out\[$index\]"} {
            break
        }
        if {[string match scan_out* [$load getName]]} {
            fail "chain $index ends at [$load getName]"
            break
        }
        incr length
        set net [[[$load getInst] findITerm QN] getNet]
    }
    lappend lengths $length
    incr on_chains $length
}
puts "chains of [join $lengths {, }] flops"
if {$level eq "sce_tile"} {
    if {$on_chains != $flops} {
        fail "$on_chains of $flops scan flops are on the chains"
    }
    set sorted [lsort -integer $lengths]
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
        fail "chain lengths differ by more than one"
    }
}

if {$failures} {
    utl::error FLW 20 "$failures floorplan or scan checks failed"
}
puts "floorplan and scan checks passed"
