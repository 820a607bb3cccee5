# Clock insertion from the root to every flop of the array, at one corner
source [file join [file dirname [info script]] array_corners.tcl]
set corner [lindex $corners 0]
set clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
open_stage $stage

# A routed stage is extracted, an earlier one estimated from placement.
if {[design_is_routed]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/insertion_$corner.spef
    read_spef $build/insertion_$corner.spef
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -placement
}

# The derates are taken out, so the figures are the tree's own delay at
# this corner on the rising edge, as for the tile's own latency.
unset_timing_derate
report_worst_slack -max
report_worst_slack -min

# The tile's view gives the latency from its clock pin to its latest flop.
set tile_latency [tile_latency $corner max]

# arrivals
# Band flops are timed at their clock pins and tile flops at the tile's
# clock pin plus the tile's latency. The SRAM's clock pin is reported beside
# them.
set band {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    # The tiles' and the SRAM's timing models count as registers here.
    if {[get_property [get_cells -of_objects $pin] ref_name] in {sce_tile fakeram_256x128}} {
        continue
    }
    lappend band [list [clock_arrival $pin] [get_full_name $pin]]
}
set tiles {}
set sram {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sce_tile" || $master eq "fakeram_256x128"} {
        set pin [sta::find_pin "[$inst getName]/clk"]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 72 "[$inst getName] has no clock pin"
        }
        set entry [list [clock_arrival $pin] [get_full_name $pin]]
        if {$master eq "sce_tile"} {
            lappend tiles $entry
        } else {
            set sram $entry
        }
    }
}
if {[llength $tiles] != 16 || [llength $band] == 0} {
    utl::error FLW 73 "[llength $tiles] tiles and [llength $band] band flops found"
}
set band [lsort -real -index 0 $band]
set tiles [lsort -real -index 0 $tiles]

proc mean {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return [expr {$sum / [llength $entries]}]
}

puts [format "corner %s, %d band flops, 16 tiles, tile latency %.1f ps from %s" $corner [llength $band] $tile_latency \
    $tile_views/sce_tile_$corner.lib]
puts [format "tile pins min %.1f mean %.1f max %.1f ps, spread %.1f ps" [lindex $tiles 0 0] [mean $tiles] \
    [lindex $tiles end 0] [expr {[lindex $tiles end 0] - [lindex $tiles 0 0]}]]
puts [format "band flops min %.1f mean %.1f max %.1f ps" [lindex $band 0 0] [mean $band] [lindex $band end 0]]
if {$sram ne ""} {
    puts [format "SRAM clock pin %.1f ps" [lindex $sram 0]]
}
foreach entry [lrange $band end-4 end] {
    puts [format "latest band flop %.1f ps at %s" {*}$entry]
}

set tile_insertion [expr {[lindex $tiles end 0] + $tile_latency}]
set band_insertion [lindex $band end 0]
set insertion [expr {max($tile_insertion, $band_insertion)}]
puts [format "insertion max %.1f ps (tiles %.1f ps at %s, band %.1f ps)" $insertion $tile_insertion \
    [lindex $tiles end 1] $band_insertion]

# limit from the specification, in ps
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 600}]
if {$insertion > $limit} {
    puts [format "FAIL insertion %.1f ps is over %s ps at %s" $insertion $limit $corner]
    exit 1
}
puts "PASS insertion at $corner"
