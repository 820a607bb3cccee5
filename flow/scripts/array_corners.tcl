# Kit and macro views of the array at each corner, for the stages after placement
source [file join [file dirname [info script]] corners.tcl]

# The microcode SRAM has only its typical view, which serves every corner
# under the SDC's 10% derate. The tile's views are written one corner a
# session from the tile's database, into build/sce_tile unless TILE_VIEW_DIR
# names another folder.
set tile_views [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "build/sce_tile"}]
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $tile_views/sce_tile_$corner.lib
}

# The tile's latency at one corner, from its clock pin to its earliest (min)
# or latest (max) flop, as its view's clock_tree_path arc gives it.
proc tile_latency {corner kind} {
    global tile_views
    set view $tile_views/sce_tile_$corner.lib
    set stream [open $view]
    set text [read $stream]
    close $stream
    set pattern [string map [list KIND $kind] \
        {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $text -> latency]} {
        utl::error FLW 70 "$view has no ${kind}_clock_tree_path on its clock pin"
    }
    return $latency
}

# Latest rising arrival at a pin, in ps.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        utl::error FLW 71 "[get_full_name $pin] has no clock arrival"
    }
    return [sta::time_sta_ui [$path arrival]]
}
