# Array outline, tiles, microcode SRAM and rows
source [file join [file dirname [info script]] open.tcl]
open_stage scan

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

set tile_master [$db findMaster sce_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [microns [$sram_master getWidth]]

# west strip
# The SRAM stands upright in the south-west corner with a 14 um column of
# cells east of it for its interface registers, so the first tile column
# starts past both. The column's 267 SRAM nets turn south there to the
# band. With 8 um, which left 6.1 um for cells, the interface packed to 65%
# and held every one of the 5,935 routing violations left after five
# iterations of detailed routing. Tile positions are whole multiples of
# 0.432 um in x, which puts every tile on the same M5 tracks and sites.
set margin 1.08
set channel 8.0
set interface_column 14.0
set tiles_x [round_up [expr {$margin + $sram_width + $interface_column}] 0.432]
set pitch_x [round_up [expr {$tile_width + $channel}] 0.432]
set pitch_y [round_up [expr {$tile_height + $channel}] 0.54]
set die_width [expr {$tiles_x + 3 * $pitch_x + $tile_width + $margin}]

# control band
# The band's rows are sized from the top's own cells at 52%, over the width
# east of the SRAM. Above the rows a routing channel of 9.72 um without rows
# runs under the tiles. The band's buses (the instruction, block and merge
# words, about 390 nets at every cut) overflowed a band with only 2 um of
# halo, whose rows left them M2 mostly to the cells' pins, and a channel of
# 6.48 um still overflowed beside the FIFOs.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set band_width [expr {$die_width - 2 * $margin - $sram_width - 2.0}]
set routing_channel 9.72
set band_rows [round_up [expr {$cell_area / 0.52 / $band_width}] 0.54]
set band_height [expr {$band_rows + $routing_channel}]
set tiles_y [expr {$margin + $band_height}]

# tie strip
# The last row's result inputs on the tiles' north edges are tied low, so a
# strip of four rows 2 um above the tiles holds their tie cells.
set tie_strip [expr {2.16 + 1.08}]
set tiles_top [expr {$tiles_y + 3 * $pitch_y + $tile_height}]
set die_height [expr {$tiles_top + $tie_strip + $margin}]
utl::info FLW 9 [format "cells %.1f um2, band %.2f um high (%.2f um of rows), die %.3f x %.3f um, channels %.3f and %.3f um" \
    $cell_area $band_height $band_rows $die_width $die_height [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Rows under the routing channel and in the 2 um over the tiles are removed.
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    if {($high > $margin + $band_rows + 0.001 && $low < $tiles_y - 0.001)
        || ($high > $tiles_top + 0.001 && $low < $tiles_top + 2.16 - 0.001)} {
        odb::dbRow_destroy $row
    }
}

# macros
# MY turns the SRAM's pins on M4 to face east, toward its interface column
# and the band.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        place_macro -macro_name [$inst getName] -location [list $margin $margin] -orientation MY
        set sram $inst
    } elseif {$master eq "sce_tile"} {
        if {![regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[(\d)\\?\]} [$inst getName] -> column row]} {
            utl::error FLW 10 "tile [$inst getName] has no column and row"
        }
        set x [expr {$tiles_x + $column * $pitch_x}]
        set y [expr {$tiles_y + $row * $pitch_y}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# SRAM pin halo
# The SRAM's pins on M4 line its east edge, and the first micron beside
# them stays free of cells so that every pin can leave on M4.
set sram_box [$sram getBBox]
odb::dbBlockage_create $block [$sram_box xMax] [$sram_box yMin] \
    [expr {[$sram_box xMax] + [ord::microns_to_dbu 1.08]}] [$sram_box yMax]

save_stage floorplan
