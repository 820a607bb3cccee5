# Global placement
source [file join [file dirname [info script]] open.tcl]
open_stage pins

if {$level eq "sce_tile"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# The tile's target density sits 10 points above its own, which leaves the
# legalizer and the repair buffers room. At the array the tiles fill most of
# the core, so the uniform figure says nothing, and the band's 52% plus the
# same 10 points serves instead.
if {$level eq "sce_tile"} {
    set density [expr {[gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1] + 0.10}]
} else {
    set density 0.62
}
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# Timing-driven placement buffers long nets, and the new cells need their
# supply pins joined.
global_connect

save_stage global_place
