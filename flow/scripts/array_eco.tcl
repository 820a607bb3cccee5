# Last timing repair on the routed array
source [file join [file dirname [info script]] array_corners.tcl]
set clock_tree_built 1

# extracted parasitics, then the constraints
# The kit has one set of extraction rules, so both corners read one SPEF.
# The SDC counts the scan outputs' functional budget from the register
# nearest the clock's mean arrival, chosen when it is read, so it is read
# after the parasitics, as sign-off reads it. Read before them (open_stage),
# it chose a register 18 ps early at SS and 20 ps early at FF on the sixth
# pass's fourth round, when every port counted from that register: the round
# saw every input port path 29 ps better at SS than sign-off did, and hold
# at the ports 14.6 ps worse at FF.
read_db $build/route.odb
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] groups.tcl]

# Pins over a slew limit at SS and FF on the extracted routes, the test
# enables included. The report is read back line by line, and a line in the
# table that is not understood stops the stage.
proc slew_violators {limit} {
    global build
    unset_case_analysis [get_ports scan_en]
    set_max_transition $limit [current_design]
    file mkdir $build/reports
    report_check_types -max_slew -violators > $build/reports/eco_slew.rpt
    set_case_analysis 0 [get_ports scan_en]
    set stream [open $build/reports/eco_slew.rpt]
    set lines [split [read $stream] "\n"]
    close $stream
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            utl::error FLW 90 "slew report line not understood: $line"
        }
    }
    return [lsort -unique $pins]
}

# A round runs only where setup, hold or slew fails, with the margins of
# the earlier repairs.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
# The test works 100 ps under the library's 320 ps. On the sixth pass's
# routed database, with the test 20 ps under the limit, a test-enable net of
# column 0 read 299.6 ps before the round and 329.5 ps at FF after the
# round's reroute; with the test 60 ps under, pins that read 200 to 220 ps
# before the round read at most 275 ps after it, and pins from 220 to 260
# ps up to 326.5 ps (the input FIFO's and the sequencer's test enables,
# about 70 ps slower on routes of the same length).
set slew_test 220
set slow_pins [slew_violators $slew_test]
utl::info FLW 91 "[llength $slow_pins] pins over $slew_test ps of slew on the extracted routes"
if {$setup >= 0 && $hold >= 0 && [llength $slow_pins] == 0} {
    utl::info FLW 63 "setup, hold and slew are met, the routed array is kept"
    save_stage eco
    exit
}

# A round ends in a detailed route of the whole array. ECO_ROUND=0 skips it.
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "0"} {
    utl::info FLW 65 "setup or hold fails, the routed array is kept without a round"
    save_stage eco
    exit
}

# Each cell's master and place, to find the nets that the round touches.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
detailed_placement

# slow nets
# On the routed array of the fifth pass 164 pins read over the library's
# 320 ps of slew at SS, up to 419 ps: one BUFx24 drove 75 test enables of
# the column ports' clock-gate copies over 180 um, and the resizer's own
# estimate of such a net stays under the limit, so repair alone left 41
# such pins in the fourth pass. The loads of each net with a pin over the
# test's limit on the extracted routes are grouped like the tree's gate copies, at
# most 12 within 30 um, and each group gets a buffer at its centre. The
# nets are found before any repair, while every net still has its
# extracted parasitics.
set slow_nets {}
foreach name $slow_pins {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {[$net getSigType] ne "CLOCK" && [lsearch -exact $slow_nets $net] < 0} {
        lappend slow_nets $net
    }
}
set slew_buffers 0
foreach net $slow_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [split_groups $loads 12 [ord::microns_to_dbu 30]]
    if {[llength $groups] < 2} {
        continue
    }
    foreach group $groups {
        set pins [lmap iterm $group {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        lassign [group_centre $group] x y
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_split
        incr slew_buffers
    }
}
# The split leaves the driver a trunk to its groups' buffers. Its wire has
# no parasitics until it is routed (EST-0027), so the repair below cannot
# see its slew: on the seventh pass a BUFx3 drove such a trunk, and the
# first split buffers' inputs read 362.1 and 349.4 ps at sign-off. A buffer
# driving a split net is therefore sized up to a BUFx12f here.
set split_drivers 0
foreach net $slow_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $master -> strength flavour] && $strength < 12} {
            replace_cell [get_cells -of_objects [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"]] \
                BUFx12f_ASAP7_75t_$flavour
            incr split_drivers
        }
    }
}
utl::info FLW 92 "[llength $slow_nets] slow nets, $slew_buffers buffers for their load groups, $split_drivers drivers sized up"

# electrical repair
# The SDC holds scan_en at 0 in functional mode, and repair with the case
# in place leaves its net alone. The global-route stage repairs it with the
# case lifted, and so does this round, for what routing changed.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# free flops' clock buffers
# The buffers that bring free flops level with gated ones are BUFx2. One that
# drove six flops over 47 fF read 298 ps of slew and put its flops 74 ps late.
set resized_clock 0
foreach buffer [get_cells clk_free*] {
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    if {[get_property $output slew_max] > 80} {
        replace_cell $buffer BUFx4f_ASAP7_75t_L
        incr resized_clock
    }
}
utl::info FLW 85 "$resized_clock free flops' clock buffers resized"

# useful skew at late clock-gate enables
# The output FIFO's clock gates take their enables from m_axis_tready, 812 ps
# into the cycle, and each gate's clock pin stands a gate's delay and part of
# a leaf ahead of its flops. On the global routes they missed setup by up to
# 22 ps, while their flops launched with 218 ps or more to spare. Such a
# gate gets buffers ahead of its clock pin, about 18 ps each at SS, which
# move the gate and its flops later together. Hold at the flops is repaired
# below.
# Gates on the early branch take none, since their flops drive or sample
# the ports, whose budgets count from the clock edge at the pin, and nor do
# the copies that clock rst_n's, scan_in's and scan_out's registers at the
# registers' mean arrival (port_gate_*), which sign-off holds within 62.5 ps
# of that mean.
# No gate takes so many buffers that its flops would stand later than 585
# ps at SS, 15 ps inside the 600 ps insertion target: on the sixth pass one
# buffer put a column port's flops at 602.0 ps. The insertion script times
# without derates, and this session's arrivals carry the SDC's late derate.
source [file join [file dirname [info script]] early.tcl]
set early_set [dict create]
foreach name [early_registers $block] {
    dict set early_set $name 1
}

proc is_early {cell} {
    global early_set
    return [dict exists $early_set [[sta::sta_to_db_inst $cell] getName]]
}

proc gated_arrival {gate} {
    set gated_clock [get_pins -of_objects $gate -filter "name==GCLK"]
    set latest 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $gated_clock] -filter "direction==input"] {
        set latest [expr {max($latest, [clock_arrival $pin])}]
    }
    return $latest
}

proc late_derate {} {
    global level
    set stream [open constraints/$level.func.sdc]
    set text [read $stream]
    close $stream
    set factors {}
    foreach kind {cell_delay net_delay} {
        if {![regexp -line "^set_timing_derate -late -$kind (\\S+)\$" $text -> factor]} {
            utl::error FLW 93 "constraints/$level.func.sdc has no design-wide late $kind derate"
        }
        lappend factors $factor
    }
    if {[lindex $factors 0] != [lindex $factors 1]} {
        utl::error FLW 94 "late cell and net derates differ: $factors"
    }
    return [lindex $factors 0]
}
set insertion_bound [expr {585.0 * [late_derate]}]

sta::worst_slack_cmd max
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {sce_tile fakeram_256x128} || [is_early $cell]} {
        continue
    }
    set arrival_sum [expr {$arrival_sum + [clock_arrival $pin]}]
    incr arrival_count
}
set band_mean [expr {$arrival_sum / $arrival_count}]
utl::info FLW 88 [format "band flops' mean clock arrival %.1f ps" $band_mean]

# SRAM clock
# The tree stage hangs the SRAM's clock buffer on the tree net near it that
# brings the SRAM nearest the band's mean on placement parasitics. On the
# eighth pass's extracted routes it stood at 537.3 ps at SS, level with the
# block chain registers (528.6 ps), and its read paths to them missed setup
# by up to 84.9 ps, while its own inputs kept 196.7 ps of setup slack at SS
# and missed hold by 5.2 ps at FF. The buffer moves to the west strip's
# tree net within 40 um whose driver's arrival, plus the buffer's present
# delay from its net's driver, comes nearest 60 ps ahead of the band's
# mean. The short new wire is routed with the round.
proc clock_root_of {pin} {
    set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm A] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

set sram_pin [get_pins u_ucode_ram.u_sram/clk]
set sram_buffer_pin [get_pins -of_objects [get_nets -of_objects $sram_pin] -filter "direction==output"]
set sram_buffer [sta::sta_to_db_inst [get_cells -of_objects $sram_buffer_pin]]
set feed [$sram_buffer findITerm A]
set feed_driver ""
foreach iterm [[$feed getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set feed_driver [$iterm getInst]
    }
}
set sram_arrival [clock_arrival $sram_pin]
set offset [expr {$sram_arrival - [clock_arrival [sta::find_pin "[$feed_driver getName]/Y"]]}]
set sram_target [expr {$band_mean - 60}]
lassign [$sram_buffer getLocation] sram_x sram_y
set best_net [$feed getNet]
set best_error [expr {abs($sram_arrival - $sram_target)}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *lite_clk* $name]
            || !([string match clkbuf_*strip* $name] || [string match clk_strip_delay* $name]
                 || [string match clkbuf_regs_* $name] || $name eq "clk_band_strip")} {
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $sram_x) + abs($y - $sram_y) > [ord::microns_to_dbu 40]} {
        continue
    }
    set output [sta::find_pin "$name/Y"]
    if {[clock_root_of $output] ne "clk"} {
        continue
    }
    set predicted [expr {[clock_arrival $output] + $offset}]
    if {abs($predicted - $sram_target) < $best_error} {
        set best_error [expr {abs($predicted - $sram_target)}]
        set best_net [[$inst findITerm Y] getNet]
        set best_predicted $predicted
    }
}
if {$best_net ne [$feed getNet]} {
    $feed disconnect
    $feed connect $best_net
    utl::info FLW 128 [format "SRAM clock moved to %s: %.1f ps predicted at SS, was %.1f ps, band mean %.1f ps" \
        [$best_net getName] $best_predicted $sram_arrival $band_mean]
} else {
    utl::info FLW 128 [format "SRAM clock kept at %.1f ps at SS, band mean %.1f ps" $sram_arrival $band_mean]
}

# The round repairs to 30 ps of setup slack, and its hold repair keeps that
# much. In the fourth pass it worked to 5 ps on the extracted routes, and
# the routed result read up to 43 ps worse (-38.3 ps at SS). On the sixth
# pass, at 20 ps, a stream input's path ended by the round's hold cell read
# -3.0 ps at sign-off: nets that the round makes or changes have no
# parasitics of their own until they are routed, and the timer takes them
# without wire (EST-0027).
set eco_margin 30
set skew_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "name==ENA"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $eco_margin} {
        continue
    }
    set gate [get_cells -of_objects $pin]
    set gated_clock [get_pins -of_objects $gate -filter "name==GCLK"]
    set launch 1e9
    foreach flop [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gated_clock] -filter "direction==input"]] {
        foreach output [get_pins -of_objects $flop -filter "direction==output"] {
            set launch [expr {min($launch, [get_property $output slack_max])}]
        }
    }
    set needed [expr {$eco_margin - $slack}]
    if {$launch < 2 * $needed + 50} {
        utl::warn FLW 82 [format "%s: enable %.1f ps, launch %.1f ps, left as it is" [get_full_name $gate] $slack $launch]
        continue
    }
    set count [expr {int(ceil($needed / 18.0))}]
    set latest [gated_arrival $gate]
    set count [expr {min($count, int(floor(($insertion_bound - $latest) / 18.0)))}]
    if {$count <= 0} {
        utl::warn FLW 95 [format "%s: enable %.1f ps, flops at %.1f ps (derated), no room under the insertion bound" \
            [get_full_name $gate] $slack $latest]
        continue
    }
    if {[is_early $gate]} {
        utl::warn FLW 87 [format "%s: enable %.1f ps, on the early branch, left as it is" [get_full_name $gate] $slack]
        continue
    }
    if {[string match port_gate_* [get_full_name $gate]]} {
        utl::warn FLW 125 [format "%s: enable %.1f ps, clocks a port register at the mean, left as it is" \
            [get_full_name $gate] $slack]
        continue
    }
    set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins [list $clock_pin] \
            -buffer_cell BUFx4f_ASAP7_75t_L -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clk_skew
        incr skew_buffers
    }
    utl::info FLW 83 [format "%s: enable %.1f ps, launch %.1f ps, %d clock buffers" [get_full_name $gate] $slack $launch $count]
}
utl::info FLW 84 "$skew_buffers clock buffers for late clock-gate enables"

repair_timing -setup -setup_margin $eco_margin -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -setup_margin $eco_margin -verbose
source [file join [file dirname [info script]] hold_chains.tcl]
utl::info FLW 117 "[endpoint_chains 20] delay cells at endpoints left short of hold"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]

# Only new and resized cells move in legalization.
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# rerouted nets
# Rerouting only the nets of new, resized or moved cells (and of their
# neighbours) stopped the router three times on the same untouched
# register's data pin, left without an access point (DRT-1231). The round
# therefore keeps the global routes and routes every signal net again.
# Global routes made again from scratch after the round, resistance-aware
# as in the guides stage, read -78.7 ps on their estimates where the kept
# ones had been repaired to +17.0 ps (fifth pass's routed database, a
# probe), so the kept routes stay.
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 86 "wires of $destroyed nets destroyed, global routes kept"
detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
global_connect
utl::info FLW 64 "$changed cells added or resized"

save_stage eco
