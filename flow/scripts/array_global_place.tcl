# Array global placement
source [file join [file dirname [info script]] open.tcl]
open_stage pins

set_routing_layers -signal M2-M7 -clock M4-M7

# The tiles fill most of the core, so the uniform density says nothing. The
# band's 52% plus 10 points serves instead. Routability-driven placement
# diverged here (GPL-0305) in two of three runs, so it is left off.
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# fences
# Placed with the whole core open, the placer put about 2,600 of the top's
# cells in the channels between the tiles. Moved down into the band, they
# packed 25 um stretches of it to 74-82%, and 87-92% after the tree and
# repair, where detailed routing could not clear its violations. The first
# placement above tells which cells belong to the west strip. A second
# placement then holds each cell to its fence, the band's rows or the west
# strip, and the fences come off after it, so that later buffers may stand
# anywhere.
set block [ord::get_db_block]
set west_edge 1e12
set south_edge 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
        set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}]
    }
}
set band_top 0
foreach row [$block getRows] {
    set top [[$row getBBox] yMax]
    if {$top <= $south_edge} {
        set band_top [expr {max($band_top, $top)}]
    }
}
set strip_east [expr {$west_edge - 2000}]
set die [$block getDieArea]
set band_region [odb::dbRegion_create $block band]
odb::dbBox_create $band_region 0 0 [$die xMax] $band_top
set band_group [odb::dbGroup_create $band_region band]
set strip_region [odb::dbRegion_create $block west_strip]
odb::dbBox_create $strip_region 0 $band_top $strip_east [$die yMax]
set strip_group [odb::dbGroup_create $strip_region west_strip]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $strip_east && [$box yMin] >= $band_top} {
        $strip_group addInst $inst
    } else {
        $band_group addInst $inst
    }
}
utl::info FLW 13 "[llength [$band_group getInsts]] cells fenced in the band, [llength [$strip_group getInsts]] in the west strip"
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
odb::dbGroup_destroy $band_group
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $band_region
odb::dbRegion_destroy $strip_region

# channels
# The top's cells stay in the band and the west strip. Cells in the
# channels between the tiles made nets that could only cross the tiles, and
# the first routing overflowed over them. Placed with a blockage there, the
# placer diverged, so the cells that it puts in the channels are moved
# straight down to the band's top row instead, and the legalizer spreads
# them from there with a blockage over the channels in place. The blockage
# then comes off, so that buffers added later for the nets between the
# tiles and the clock tree's trunk can stand in the channels.
set west_edge 1e12
set south_edge 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
        set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}]
    }
}
set blockage_x [expr {$west_edge - 2000}]
set blockage_y 0
foreach row [$block getRows] {
    set top [[$row getBBox] yMax]
    if {$top <= $south_edge} {
        set blockage_y [expr {max($blockage_y, $top)}]
    }
}
set die [$block getDieArea]
set blockage [odb::dbBlockage_create $block $blockage_x $blockage_y [$die xMax] [$die yMax]]

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] > $blockage_x && $y + [[$inst getMaster] getHeight] > $blockage_y} {
        $inst setLocation $x [expr {$blockage_y - [[$inst getMaster] getHeight]}]
        incr moved
    }
}
utl::info FLW 12 "$moved cells moved out of the channels"
detailed_placement
odb::dbBlockage_destroy $blockage

# tie cells
# Synthesis left one tie cell for each value, on nets that reach every
# tile. Each tied input of a tile now gets a tie cell beside its pin: the
# position straps in the channel under the tile, and the last row's result
# inputs in the strip above it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2.5 $library/$cell/$port
}
detailed_placement

# Timing-driven placement buffers long nets, and the new cells need their
# supply pins joined.
global_connect

save_stage global_place
