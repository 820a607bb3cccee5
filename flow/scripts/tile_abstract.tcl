# Tile abstract and timing model at one corner, for the array
source [file join [file dirname [info script]] open.tcl]
read_db $build/$::env(STAGE).odb

# The model is written from the clock alone. A driving cell on the clock port
# would enter every arc, and the array applies its own derates.
create_clock -name clk -period 1250 [get_ports clk]

# A routed tile is timed on its own extracted parasitics with its tree
# propagated, so that the arcs carry the tile's clock latency. A placed
# tile, which CI's early run uses, has no tree yet and keeps an ideal clock.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
} else {
    set_routing_layers -signal M2-M6 -clock M4-M6
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name sce_tile_$corner -cell_name sce_tile $build/sce_tile_${corner}_model.lib
source [file join [file dirname [info script]] view_derate.tcl]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/sce_tile.lef
}
