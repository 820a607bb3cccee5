# Port buffers and electrical repair
source [file join [file dirname [info script]] open.tcl]
open_stage stitch

if {$level eq "sce_tile"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
estimate_parasitics -placement

# The resizer skips a net held constant, so scan_en is freed here to get its
# port buffer and its tree.
unset_case_analysis [get_ports scan_en]

# Every switching port gets a buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
global_connect

save_stage repair
