# Clock latency and skew at the tile's flops, at one corner
source [file join [file dirname [info script]] corners.tcl]
set corner [lindex $corners 0]
set clock_tree_built 1
open_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/clock_$corner.spef
read_spef $build/clock_$corner.spef

# The derates are taken out, so the figures are the tree's own delay and
# spread at this corner, from the clock pin to each flop's clock pin on the
# rising edge.
unset_timing_derate
sta::find_timing
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        utl::error FLW 50 "[get_full_name $pin] has no clock arrival"
    }
    lappend latencies [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set sum 0.0
foreach entry $latencies {
    set sum [expr {$sum + [lindex $entry 0]}]
}

puts [format "corner %s, %d flops" $corner [llength $latencies]]
puts [format "latency max %.1f ps at %s" $latest $latest_pin]
puts [format "latency min %.1f ps at %s" $earliest $earliest_pin]
puts [format "latency mean %.1f ps" [expr {$sum / [llength $latencies]}]]
puts [format "skew %.1f ps" $skew]

# limits from the specification, in ps
set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80}]
set failed 0
if {$latest > $latency_limit} {
    puts [format "FAIL latency %.1f ps is over %s ps" $latest $latency_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps is over %s ps" $skew $skew_limit]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS clock latency and skew at $corner"
