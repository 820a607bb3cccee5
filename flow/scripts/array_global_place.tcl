# Array global placement
source [file join [file dirname [info script]] open.tcl]
open_stage pins

set_routing_layers -signal M2-M7 -clock M4-M7

# The tiles fill most of the core, so the uniform density says nothing. The
# band's density plus 10 points serves instead (0.62, from the band's rows
# when they were sized at 52%). Routability-driven placement
# diverged here (GPL-0305) in two of three runs, so it is left off.
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# fences
# The first placement decides which cells belong to the west strip, and a
# second one keeps every cell in its fence. Without fences the placer put
# cells in the channels between the tiles, and once moved down they packed
# the band to 87-92% under each channel, where detailed routing left 21,000
# violations. The band's fence is placed at 50%, so that the input FIFO and
# the output side spread along it and leave room for the hold buffers at
# the stream ports. At 55% on rows sized at 52% the band's west end held
# 72 to 75% of cell area after placement. A partial blockage at the west
# end instead made the placer diverge (GPL-0305) in the SRAM write
# registers' fence. The fences come off afterwards, so that the tree's and
# repair's buffers can stand in the channels.
set block [ord::get_db_block]
set west_edge 1e12
set south_edge 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
        set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}]
    }
}
set strip_east [expr {$west_edge - 2000}]
set band_top 0
foreach row [$block getRows] {
    set top [[$row getBBox] yMax]
    if {$top <= $south_edge} {
        set band_top [expr {max($band_top, $top)}]
    }
}
set die [$block getDieArea]

set band_region [odb::dbRegion_create $block band]
odb::dbBox_create $band_region 0 0 [$die xMax] $band_top
set band_group [odb::dbGroup_create $band_region band]
set sram_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set sram_box [$inst getBBox]
    }
}
set write_bottom [expr {[$sram_box yMax] + 1080}]
set write_top [expr {$write_bottom + 20000}]
set west_region [odb::dbRegion_create $block west]
odb::dbBox_create $west_region 0 $band_top $strip_east $write_bottom
odb::dbBox_create $west_region 0 $write_top $strip_east [$die yMax]
set west_group [odb::dbGroup_create $west_region west]

# The microcode write data registers drive the SRAM's 128 write data pins,
# which span 37 um of its east edge. Placed beside them, they and their hold
# cells packed 20 um of the interface column to 81%, where detailed routing
# stalled, so they get a fence of their own in the strip above the SRAM.
set write_region [odb::dbRegion_create $block sram_write]
odb::dbBox_create $write_region 0 $write_bottom $strip_east $write_top
set write_group [odb::dbGroup_create $write_region sram_write]
set west_cells 0
set band_cells 0
set write_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[string match {u_control_regs.ucode_data*} [$inst getName]]} {
        $write_group addInst $inst
        incr write_cells
    } elseif {$x < $strip_east && $y >= $band_top} {
        $west_group addInst $inst
        incr west_cells
    } else {
        $band_group addInst $inst
        incr band_cells
    }
}
utl::info FLW 16 "fences: $band_cells cells in the band, $west_cells in the west strip, $write_cells above the SRAM"

# A partial blockage holds the interface column to half its area in the
# placer.
set column_blockage [odb::dbBlockage_create $block [expr {[$sram_box xMax] + 1080}] $band_top $strip_east [$sram_box yMax]]
$column_blockage setMaxDensity 50
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $column_blockage
foreach group [list $band_group $west_group $write_group] {
    odb::dbGroup_destroy $group
}
foreach region [list $band_region $west_region $write_region] {
    odb::dbRegion_destroy $region
}

# channels
# The placer's own buffers join no fence. Those that it puts in the
# channels between the tiles are moved straight down to the band's top row,
# and the legalizer spreads them from there with a blockage over the
# channels in place.
set blockage [odb::dbBlockage_create $block $strip_east $band_top [$die xMax] [$die yMax]]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] > $strip_east && $y + [[$inst getMaster] getHeight] > $band_top} {
        $inst setLocation $x [expr {$band_top - [[$inst getMaster] getHeight]}]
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
