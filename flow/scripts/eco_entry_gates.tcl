# Timing at the descriptor entries' clock-gate enables on the ECO's routed
# database (design review, R25). For each clock gate whose gated clock
# reaches a register u_stream_out.descriptor_entry*, the worst setup and
# hold slack at its enable, on the final database with the sign-off run's
# extraction at one corner (CORNERS names it; one corner a session).
# SIGNOFF_OUT is the sign-off run's folder.
source [file join [file dirname [info script]] array_corners.tcl]
set corner [lindex $corners 0]
set clock_tree_built 1
open_stage final
set spef $::env(SIGNOFF_OUT)/parasitics/$corner.spef
if {![file exists $spef]} { utl::error FLW 280 "$spef is missing" }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
sta::set_gated_clk_checks_enabled 1

set gates {}
foreach inst [get_cells *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    set gclk [get_pins -of_objects $inst -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
        if {[string match "u_stream_out.descriptor_entry*" [get_full_name [get_cells -of_objects $load]]]} {
            lappend gates [get_full_name $inst]
            break
        }
    }
}
if {[llength $gates] == 0} { utl::error FLW 281 "no clock gate of a descriptor entry found" }
foreach gate [lsort $gates] {
    set ena [get_pins $gate/ENA]
    set setup [get_property $ena slack_max]
    set hold [get_property $ena slack_min]
    utl::info FLW 282 [format "%s/ENA at %s: setup slack %.1f ps, hold slack %.1f ps" $gate $corner $setup $hold]
}
utl::info FLW 283 "[llength $gates] descriptor-entry clock gates read at $corner"
