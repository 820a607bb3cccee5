# Tile global placement
source [file join [file dirname [info script]] open.tcl]
open_stage pins

set_routing_layers -signal M2-M6 -clock M4-M6

# The target density sits 10 points above the tile's own, which leaves the
# legalizer and the repair buffers room.
set density [expr {[gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1] + 0.10}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# Timing-driven placement buffers long nets, and the new cells need their
# supply pins joined.
global_connect

save_stage global_place
