# Legalization padding in the band under the SRAM's interface column

# The SRAM's nets come down the column into the band. On the global routes
# of the fifth pass's first run the band's rows at x 20 to 40 um stood at
# 78% of cell area after repair, and detailed routing kept 1,576 of its
# 1,835 violations there after five iterations, falling 2% an iteration.
# Cells from the SRAM's east edge to 15 um past the west strip keep two
# sites free on each side in every legalization that follows.
proc pad_band_west {} {
    set block [ord::get_db_block]
    set tiles_west 1e12
    set tiles_south 1e12
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            set sram_east [[$inst getBBox] xMax]
        } elseif {$master eq "sce_tile"} {
            set tiles_west [expr {min($tiles_west, [[$inst getBBox] xMin])}]
            set tiles_south [expr {min($tiles_south, [[$inst getBBox] yMin])}]
        }
    }
    set east [expr {$tiles_west - 2000 + 15000}]
    set padded 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x > $sram_east && $x < $east && $y < $tiles_south} {
            dpl::set_padding_inst $inst 2 2
            incr padded
        }
    }
    utl::info FLW 89 "$padded cells under the SRAM's interface column padded"
}
