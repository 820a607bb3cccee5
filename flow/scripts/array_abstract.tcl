# Array abstract and timing model at one corner, for the chip
source [file join [file dirname [info script]] open.tcl]
read_db $build/final.odb

# Only the clocks of the functional constraints are set. A driving cell on
# a clock port would enter every arc, and the chip applies its own delays,
# loads and derates.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name lite_clk -period 2500 [get_ports lite_clk]

# We leave scan_en free, as the tile's views do. The view then keeps the scan
# arcs, and no functional arc is less pessimistic than with scan_en held at 0.

read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name sce_array_$corner -cell_name sce_array $build/sce_array_${corner}_model.lib
set session_tables 1
source [file join [file dirname [info script]] view_derate.tcl]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/sce_array.lef
}
