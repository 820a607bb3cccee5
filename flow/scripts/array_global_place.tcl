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
# violations. A partial blockage at the west end made the placer diverge
# (GPL-0305) in the SRAM write registers' fence. The fences come off
# afterwards, so that the tree's and repair's buffers can stand in the
# channels.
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

# port registers
# The stream FIFOs' port registers stand over their pins through the second
# placement, so that each FIFO spreads along its column of pins. The input
# FIFO's four entries of a bit take four rows over the bit's pin, and each
# output register the bottom row. Left to the placer, the input FIFO's
# entries and read multiplexer crowded toward the sequencer, and 141 of
# them stood in the band's first 15 um east of the SRAM, which held 70% of
# cell area on rows sized at 46%.
source [file join [file dirname [info script]] early.tcl]
set pinned {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set x [[$bterm getBBox] xCenter]
    if {[matches $early_outputs $name]} {
        set registers [driven_by $net]
    } elseif {[matches {s_axis_tdata* s_axis_tlast} $name]} {
        set registers [reached_from $net]
    } else {
        continue
    }
    set row 0
    foreach inst $registers {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {[$die yMin] + 1080 + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend pinned $inst
        incr row 2
    }
}
utl::info FLW 17 "[llength $pinned] port registers over their pins"

# The placer's density is the band's own utilization plus 6 points, so
# that the band's cells spread along it.
set band_area 0.0
foreach inst [$band_group getInsts] {
    set master [$inst getMaster]
    set band_area [expr {$band_area + [$master getWidth] * [$master getHeight]}]
}
set band_rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_top} {
        set west [expr {max([$box xMin], [$sram_box xMax])}]
        set band_rows_area [expr {$band_rows_area + ([$box xMax] - $west) * [$box dy]}]
    }
}
set density [format %.2f [expr {$band_area / $band_rows_area + 0.06}]]
utl::info FLW 18 "band cells at [format %.1f [expr {100 * $band_area / $band_rows_area}]]% of its rows, placed at density $density"

# A partial blockage holds the interface column to half its area in the
# placer.
set column_blockage [odb::dbBlockage_create $block [expr {[$sram_box xMax] + 1080}] $band_top $strip_east [$sram_box yMax]]
$column_blockage setMaxDensity 50
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $column_blockage
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}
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
