# Tile outline, rows and tracks
source [file join [file dirname [info script]] open.tcl]
open_stage scan

# outline
# The core is sized from the scan netlist at 54% utilization, 1.5 times as
# wide as it is high. The width is a whole number of M5 pitches and the
# height a whole number of row pairs, so that every tile of the array sits on
# the same tracks and rails.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / 0.54}]
set margin 1.08
set core_height [expr {ceil(sqrt($core_area / 1.5) / 0.54) * 0.54}]
set core_width [expr {ceil($core_area / $core_height / 0.216) * 0.216}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 4 [format "cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
