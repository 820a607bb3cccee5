# Array global placement
source [file join [file dirname [info script]] open.tcl]
open_stage pins

set_routing_layers -signal M2-M7 -clock M4-M7

# The tiles fill most of the core, so the uniform density says nothing. The
# band's 52% plus 10 points serves instead. Routability-driven placement
# diverged here (GPL-0305) in two of three runs, so it is left off.
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# channels
# The top's cells stay in the band and the west strip. Cells in the
# channels between the tiles made nets that could only cross the tiles, and
# the first routing overflowed over them. Placed with a blockage there, the
# placer diverged, so the cells that it puts in the channels are moved
# straight down to the band's top row instead, and the legalizer spreads
# them from there with a blockage over the channels in place. The blockage
# then comes off, so that buffers added later for the nets between the
# tiles and the clock tree's trunk can stand in the channels.
set block [ord::get_db_block]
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
