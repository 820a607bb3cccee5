# Useful skew at late clock-gate enables, for the ECO's stages
# A clock gate whose enable is short of a margin gets BUFx4f buffers ahead
# of its clock pin, enough to reach the aim (the margin unless given),
# about 18 ps each at SS, which move the gate and its flops later together,
# as in the release's own ECO round. A gate takes none on the early branch
# (early_set, from early.tcl), none that would leave its flops' launch less
# than 50 ps after twice the move, and none that would put its flops later
# than 585 ps at SS (derated), inside the 600 ps insertion target. A
# port_gate_* copy, which clocks a port register at the band flops' mean
# arrival, stays within 40 ps of that mean, inside the 62.5 ps that
# sign-off holds its register to. Given a dict of each enable's slack on
# the start database, only enables at least 5 ps worse than there are
# moved. Hold at the moved flops is the caller's to repair. The buffers are
# named eco_clk_skew*, behind the prefix of the gate's module, which the
# ECO's [frozen] table excepts.

proc late_factor {} {
    global level
    set stream [open constraints/$level.func.sdc]
    set text [read $stream]
    close $stream
    if {![regexp -line {^set_timing_derate -late -cell_delay (\S+)$} $text -> factor]} {
        utl::error FLW 244 "constraints/$level.func.sdc has no design-wide late cell derate"
    }
    return $factor
}
proc gated_latest {gate} {
    set latest 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "name==GCLK"]] \
                     -filter "direction==input"] {
        set latest [expr {max($latest, [clock_arrival $pin])}]
    }
    return $latest
}
# The gates that take buffers are kept in ::skewed_gates; the stages write
# them to a file from which eco_frozen.py excepts them in the [frozen]
# table, since the clock_tree check sees each such gate's clock come from a
# new driver (the eleventh run's sign-off failed it on four gates).
set ::skewed_gates {}
proc write_skewed_gates {path} {
    set stream [open $path w]
    foreach name [lsort -unique $::skewed_gates] {
        puts $stream $name
    }
    close $stream
}
proc skew_gates {margin {start_slack ""} {aim ""}} {
    global early_set
    if {$aim eq ""} {
        set aim $margin
    }
    set bound [expr {585.0 * [late_factor]}]
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {sce_tile fakeram_256x128}
                || [dict exists $early_set [[sta::sta_to_db_inst $cell] getName]]} {
            continue
        }
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    set band_mean [expr {$sum / $count}]
    utl::info FLW 245 [format "band flops' mean clock arrival %.1f ps, insertion bound %.1f ps" $band_mean $bound]
    set buffers 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"] {
        set name [get_full_name $pin]
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $margin} {
            continue
        }
        set start INF
        if {$start_slack ne ""} {
            if {![dict exists $start_slack $name]} {
                continue
            }
            set start [dict get $start_slack $name]
            if {$start ne "INF" && $slack > $start - 5.0} {
                continue
            }
        }
        set gate [get_cells -of_objects $pin]
        set gate_name [get_full_name $gate]
        if {[dict exists $early_set [[sta::sta_to_db_inst $gate] getName]]} {
            utl::warn FLW 246 [format "%s: enable %.1f ps (%.1f ps on the release), on the early branch, left as it is" \
                $gate_name $slack $start]
            continue
        }
        set launch 1e9
        foreach flop [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
                          [get_pins -of_objects $gate -filter "name==GCLK"]] -filter "direction==input"]] {
            foreach output [get_pins -of_objects $flop -filter "direction==output"] {
                set launch [expr {min($launch, [get_property $output slack_max])}]
            }
        }
        set latest [gated_latest $gate]
        set want [expr {int(ceil(($aim - $slack) / 18.0))}]
        set by_launch [expr {int(floor(($launch - 50.0) / 36.0))}]
        set by_bound [expr {int(floor(($bound - $latest) / 18.0))}]
        set number [expr {min($want, $by_launch, $by_bound)}]
        if {[string match port_gate_* $gate_name]} {
            set number [expr {min($number, int(floor(($band_mean + 40.0 - $latest) / 18.0)))}]
        }
        if {$number <= 0} {
            utl::warn FLW 247 [format "%s: enable %.1f ps (%.1f ps on the release), launch %.1f ps, flops at %.1f ps, no room" \
                $gate_name $slack $start $launch $latest]
            continue
        }
        set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
        lassign [[sta::sta_to_db_inst $gate] getLocation] x y
        for {set k 0} {$k < $number} {incr k} {
            insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins [list $clock_pin] \
                -buffer_cell BUFx4f_ASAP7_75t_L -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_clk_skew
        }
        incr buffers $number
        # the [frozen] table excepts each gate whose clock source changes
        lappend ::skewed_gates [[sta::sta_to_db_inst $gate] getName]
        utl::info FLW 248 [format "%s: enable %.1f ps (%.1f ps on the release), launch %.1f ps, flops at %.1f ps, %d clock buffers" \
            $gate_name $slack $start $launch $latest $number]
    }
    return $buffers
}
