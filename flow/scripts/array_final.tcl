# Fill, final database and DEF
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1
open_stage trim

# The routing obstructions on M7 over the tiles served the router only.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Fill cells go in after routing, so only plain fillers are used. Decaps
# would bring M1 shapes next to finished wires. Each Vt has its own, whose
# implant matches the neighbouring cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

save_stage final
write_def $build/final.def
write_verilog $build/final.v
