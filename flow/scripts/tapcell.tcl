# Well taps and row ends
source [file join [file dirname [info script]] open.tcl]
open_stage floorplan

# Taps 25 um apart keep every cell within the kit's 30 um of one, beside
# macros too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

save_stage tapcell
