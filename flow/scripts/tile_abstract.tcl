# Tile abstract and timing model at one corner, for the array
source [file join [file dirname [info script]] open.tcl]
read_db $build/$::env(STAGE).odb

set_routing_layers -signal M2-M6 -clock M4-M6
source $platform/setRC.tcl
estimate_parasitics -placement

# The model is written from the clock alone. A driving cell on the clock port
# would enter every arc, and the array applies its own derates.
create_clock -name clk -period 1250 [get_ports clk]

write_timing_model -library_name sce_tile_$corner -cell_name sce_tile $build/sce_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/sce_tile.lef
}
