# Detailed placement
source [file join [file dirname [info script]] open.tcl]
open_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose

if {$level eq "sce_array"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage placed
