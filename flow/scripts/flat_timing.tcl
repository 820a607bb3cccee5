# Tile-boundary timing of the array, flat or on the tile models, at one corner

# OpenROAD links a hierarchical netlist flat and then finds no instance for
# read_spef -path, so this script runs in sta, one session a view and corner.
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    error "CORNER is $corner, not SS, TT or FF"
}
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "flat"}]
if {$view ni {flat model}} {
    error "VIEW is $view, not flat or model"
}
set out [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]/$corner
file mkdir $out

# Input files are named by the environment, with the routed builds as defaults.
proc input_file {name default} {
    set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
    if {![file readable $path]} {
        error "$name file $path is missing"
    }
    return $path
}

# kit views
# The kit's FF library of RVT SIMPLE cells lacks a few arcs of the other
# corners' (XOR, XNOR and HA cells), which each read reports at length.
suppress_msg 1111 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# netlists
# Fill and tap cells have no Liberty and are linked as empty black boxes.
if {$view eq "flat"} {
    read_verilog [input_file TILE_NETLIST build/sce_tile/final.v]
} else {
    read_liberty [input_file TILE_VIEW build/sce_tile/sce_tile_$corner.lib]
}
read_verilog [input_file ARRAY_NETLIST build/sce_array/final.v]
link_design sce_array

# The slack at a pin takes the pessimism-removal credit of whichever launch
# dominates there, and in the flat view that credit reaches inside the
# tiles, where the view has no common path. Both views share the array's
# clock path, so the comparison runs without pessimism removal.
set sta_crpr_enabled 0

set tiles [get_cells -filter "ref_name == sce_tile" *]
if {[llength $tiles] != 16} {
    error "sce_array has [llength $tiles] tiles, not 16"
}

# constraints
set clock_tree_built 1

# The SDC's port delays count from the register that at_mean_arrival finds
# nearest the mean clock arrival. The tiles' own flops move that mean in the
# flat view. The flat run therefore takes the model run's register of each
# clock, by name, and both views are timed against the same reference.
if {$view eq "flat"} {
    set reference_pins {}
    set stream [open [input_file MODEL_REFERENCES $out/model.references]]
    while {[gets $stream line] >= 0} {
        lassign $line clock name
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "reference register pin $name of $clock is not in the flat netlist"
        }
        dict set reference_pins $clock $pin
        puts "flat view: $clock port delays count from $name, as in the model view"
    }
    close $stream

    # The SDC sources the file that defines at_mean_arrival, and we replace
    # the procedure again after every source.
    proc model_reference {args} {
        proc ::at_mean_arrival {clock} {
            set name [get_name [get_clocks $clock]]
            if {![dict exists $::reference_pins $name]} {
                error "the model view has no reference register of $name"
            }
            set pin [dict get $::reference_pins $name]
            set ::clock_arrival::chosen($name,[get_full_name $pin]) $pin
            return [list -clock $name -reference_pin $pin]
        }
    }
    trace add execution source leave model_reference
}

sta::redirect_string_begin
read_sdc constraints/sce_array.func.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match "*not found*" $messages]} {
    error "constraints/sce_array.func.sdc names objects that are not in the netlist"
}

# reference registers
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]*),(.*)$} $key -> clock name
    if {[dict exists $references $clock]} {
        error "$clock port delays count from two registers"
    }
    dict set references $clock $name
}
if {$view eq "model"} {
    set stream [open $out/model.references w]
    dict for {clock name} $references {
        puts $stream [list $clock $name]
    }
    close $stream
    puts "model view: reference registers written to $out/model.references"
} else {
    dict for {clock name} $references {
        if {![dict exists $reference_pins $clock] || [get_full_name [dict get $reference_pins $clock]] ne $name} {
            error "$clock port delays count from $name, not from the model view's register"
        }
    }
    if {[dict size $references] != [dict size $reference_pins]} {
        error "the SDC used [dict size $references] of the model view's [dict size $reference_pins] reference registers"
    }
}

# SPEF nets
# spef_nets keeps the nets that have a connection matching a pattern, with
# the file's name map and the scale of its units to fF and ohm.
proc spef_nets {path pattern} {
    set spef {names {} nets {} capacitance_scale 1.0 resistance_scale 1.0}
    set stream [open $path]
    set net ""
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\*C_UNIT \S+ (\S+)} $line -> unit]} {
            dict set spef capacitance_scale [dict get {PF 1000.0 FF 1.0} $unit]
        } elseif {[regexp {^\*R_UNIT \S+ (\S+)} $line -> unit]} {
            dict set spef resistance_scale [dict get {KOHM 1000.0 OHM 1.0} $unit]
        } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> net]} {
            set section ""
            set lines {conn {} cap {} res {}}
            set wanted 0
        } elseif {$line in {*CONN *CAP *RES}} {
            set section [string tolower [string range $line 1 end]]
        } elseif {$line eq "*END"} {
            if {$wanted} {
                dict set spef nets $net $lines
            }
            set net ""
        } elseif {$net ne "" && $line ne ""} {
            dict lappend lines $section $line
            if {$section eq "conn" && [string match $pattern $line]} {
                set wanted 1
            }
        } elseif {$net eq "" && [regexp {^(\*\d+) (\S+)$} $line -> id name]} {
            dict set spef names $id $name
        }
    }
    close $stream
    return $spef
}

proc spef_name {spef token} {
    if {[regexp {^(\*\d+)(.*)$} $token -> id rest] && [dict exists $spef names $id]} {
        return [dict get $spef names $id]$rest
    }
    return $token
}

# parasitics
# A net that crosses a tile pin has one part in the array's SPEF and one in
# the tile's. sta keeps only one network a net, so neither part reaches the
# other side's pins. We join the two parts of every such net at the tile pin
# into boundary.spef, which is read last and replaces the array's part.
set array_spef [input_file ARRAY_SPEF build/sce_array/final.spef]
if {$view eq "flat"} {
    set tile_spef [input_file TILE_SPEF build/sce_tile/final.spef]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
}
read_spef $array_spef

if {$view eq "flat"} {
    # The tile's port nets, by port name
    set tile_nets [spef_nets $tile_spef "\\*P *"]
    set port_nets {}
    dict for {net lines} [dict get $tile_nets nets] {
        foreach line [dict get $lines conn] {
            if {[regexp {^\*P (\S+)} $line -> port]} {
                dict set port_nets [spef_name $tile_nets $port] [list $net $port $lines]
            }
        }
    }

    # Coupling capacitance is grounded at the net's own node, as read_spef
    # does by default.
    set array_nets [spef_nets $array_spef "*\\*D sce_tile"]
    set stream [open $out/boundary.spef w]
    puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"sce_array\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"\""
    puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $stream "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set joined 0
    dict for {net lines} [dict get $array_nets nets] {
        set name [spef_name $array_nets $net]
        set conn {}
        set caps {}
        set resistors {}
        set own {}
        foreach line [dict get $lines conn] {
            set fields [regexp -all -inline {\S+} $line]
            lset fields 1 [spef_name $array_nets [lindex $fields 1]]
            lappend conn [join $fields " "]
            dict set own [lindex $fields 1] 1
        }
        foreach line [dict get $lines cap] {
            set fields [lmap field [lrange [regexp -all -inline {\S+} $line] 1 end-1] {spef_name $array_nets $field}]
            set node [lindex $fields 0]
            if {[llength $fields] == 2 && ![dict exists $own $node]
                && ![string equal -length [string length "$name:"] "$name:" $node]} {
                set node [lindex $fields 1]
            }
            lappend caps $node [expr {[lindex [regexp -all -inline {\S+} $line] end] * [dict get $array_nets capacitance_scale]}]
        }
        foreach line [dict get $lines res] {
            set fields [lmap field [lrange [regexp -all -inline {\S+} $line] 1 end-1] {spef_name $array_nets $field}]
            lappend resistors {*}$fields [expr {[lindex [regexp -all -inline {\S+} $line] end] * [dict get $array_nets resistance_scale]}]
        }

        # Each tile pin on the net brings the tile's part, with its nodes
        # renamed under the tile's instance and its inner nodes numbered
        # apart from the array's.
        set offset 0
        foreach line [dict get $lines conn] {
            if {![regexp {^\*I (\S+):(\S+) .*\*D sce_tile$} $line -> tile pin]} {
                continue
            }
            set tile [spef_name $array_nets $tile]
            if {![dict exists $port_nets $pin]} {
                continue
            }
            lassign [dict get $port_nets $pin] tile_net port tile_lines
            incr offset 1000000
            incr joined
            set renamed [dict create $port "$tile:$pin"]
            foreach tile_line [dict get $tile_lines conn] {
                if {[regexp {^\*I (\S+):(\S+) (.*)$} $tile_line -> instance instance_pin rest]} {
                    set node "$tile/[spef_name $tile_nets $instance]:$instance_pin"
                    dict set renamed "$instance:$instance_pin" $node
                    lappend conn "*I $node $rest"
                }
            }
            foreach section {cap res} {
                foreach tile_line [dict get $tile_lines $section] {
                    set fields {}
                    foreach field [lrange [regexp -all -inline {\S+} $tile_line] 1 end-1] {
                        if {[dict exists $renamed $field]} {
                            lappend fields [dict get $renamed $field] 1
                        } elseif {[regexp "^[string map {* \\*} $tile_net]:(\\d+)\$" $field -> index]} {
                            lappend fields "$name:[expr {$offset + $index}]" 1
                        } else {
                            lappend fields $field 0
                        }
                    }
                    set value [lindex [regexp -all -inline {\S+} $tile_line] end]
                    if {$section eq "cap"} {
                        set node [lindex $fields 0]
                        if {![lindex $fields 1]} {
                            set node [lindex $fields 2]
                        }
                        lappend caps $node [expr {$value * [dict get $tile_nets capacitance_scale]}]
                    } else {
                        lappend resistors [lindex $fields 0] [lindex $fields 2] [expr {$value * [dict get $tile_nets resistance_scale]}]
                    }
                }
            }
        }

        set total 0.0
        foreach {node value} $caps {
            set total [expr {$total + $value}]
        }
        puts $stream [format "*D_NET %s %.6g\n*CONN" $name $total]
        puts $stream [join $conn "\n"]
        puts $stream "*CAP"
        set index 0
        foreach {node value} $caps {
            puts $stream [format "%d %s %.6g" [incr index] $node $value]
        }
        puts $stream "*RES"
        set index 0
        foreach {from to value} $resistors {
            puts $stream [format "%d %s %s %.6g" [incr index] $from $to $value]
        }
        puts $stream "*END\n"
    }
    close $stream
    puts "flat view: $joined tile pins joined to the array's nets in $out/boundary.spef"
    read_spef $out/boundary.spef
}

# Drivers that feed nothing, such as the tree's dummy loads and the unused
# chain outputs of the last row, have no parasitics and are left out.
report_parasitic_annotation -report_unannotated > $out/$view.annotation.rpt
set stream [open $out/$view.annotation.rpt]
set missing {}
while {[gets $stream line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "  *" $line]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_load]} {
            lappend missing $name
            break
        }
    }
    $connected finish
}
close $stream
puts "$view view: [llength $missing] drivers with loads lack parasitics"
if {[llength $missing] > 0} {
    puts [join [lrange $missing 0 9] "\n"]
    error "parasitics are missing, see $out/$view.annotation.rpt"
}

# boundary slacks
# A path through a tile pin is timed at the leaf loads behind it: inside the
# tile for an input, outside it for an output. In the model view the input's
# load is the model pin itself. Every path through such a load crosses the
# pin, so the worst slack there is the worst over the pin's paths, in both
# views alike.
set stream [open $out/$view.slacks w]
foreach tile $tiles {
    set prefix "[get_full_name $tile]/"
    foreach pin [get_pins -of_objects $tile] {
        if {[get_full_name $pin] eq "${prefix}clk"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        set inward [expr {[get_property $pin direction] eq "input"}]
        set setup INF
        set hold INF
        set loads 0
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
            set load [$connected next]
            if {![$load is_leaf] || ![$load is_load]} {
                continue
            }
            set inside [string equal -length [string length $prefix] $prefix [get_full_name $load]]
            if {$inside != $inward} {
                continue
            }
            incr loads
            foreach {kind property} {setup slack_max hold slack_min} {
                set slack [get_property $load $property]
                if {$slack ne "INF" && ([set $kind] eq "INF" || $slack < [set $kind])} {
                    set $kind $slack
                }
            }
        }
        $connected finish
        if {$loads > 0} {
            puts $stream [list [get_full_name $pin] $setup $hold]
        }
    }
}
close $stream
puts "$view view: slacks written to $out/$view.slacks"
if {$view eq "model"} {
    exit 0
}

# comparison
# The flat run compares, so the model run at the same corner goes first.
proc read_slacks {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set slacks {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $stream
    return $slacks
}
set flat [read_slacks $out/flat.slacks]
set model [read_slacks $out/model.slacks]

# The pins of one port bus of one tile form a group. Each pin is compared on
# its own, and a group line gives the worst slack of each view and the
# largest difference of any of its pins.
set limit 10.0
set compared 0
set unconstrained 0
set failures {}
set groups {}
foreach pin [lsort -dictionary [dict keys [dict merge $flat $model]]] {
    if {![dict exists $flat $pin] || ![dict exists $model $pin]} {
        lappend failures "$pin has loads in one view only"
        continue
    }
    set group [regsub {\[\d+\]$} $pin ""]
    if {![dict exists $groups $group]} {
        dict set groups $group {pins 0 setup_flat INF setup_model INF hold_flat INF hold_model INF difference 0.0}
    }
    set constrained 0
    foreach kind {setup hold} flat_slack [dict get $flat $pin] model_slack [dict get $model $pin] {
        if {$flat_slack eq "INF" && $model_slack eq "INF"} {
            continue
        }
        if {$flat_slack eq "INF" || $model_slack eq "INF"} {
            lappend failures "$pin $kind is timed in one view only (flat $flat_slack, model $model_slack)"
            continue
        }
        set constrained 1
        set difference [expr {$flat_slack - $model_slack}]
        if {abs($difference) > $limit} {
            lappend failures [format "%s %s differs by %.1f ps (flat %.1f, model %.1f)" \
                $pin $kind $difference $flat_slack $model_slack]
        }
        foreach {key slack} [list ${kind}_flat $flat_slack ${kind}_model $model_slack] {
            set worst [dict get $groups $group $key]
            if {$worst eq "INF" || $slack < $worst} {
                dict set groups $group $key $slack
            }
        }
        if {abs($difference) > abs([dict get $groups $group difference])} {
            dict set groups $group difference $difference
        }
    }
    if {$constrained} {
        incr compared
        dict set groups $group pins [expr {[dict get $groups $group pins] + 1}]
    } else {
        incr unconstrained
    }
}

set stream [open $out/compare.rpt w]
set header [format "%-40s %5s %9s %9s %7s %9s %9s %7s %9s" group pins "setup flat" model difference \
    "hold flat" model difference "worst pin"]
puts $stream $header
puts $header
set worst 0.0
set compared_groups 0
dict for {group entry} $groups {
    if {[dict get $entry pins] == 0} {
        continue
    }
    incr compared_groups
    set line [format "%-40s %5d" $group [dict get $entry pins]]
    foreach kind {setup hold} {
        set flat_slack [dict get $entry ${kind}_flat]
        set model_slack [dict get $entry ${kind}_model]
        if {$flat_slack eq "INF"} {
            append line [format " %9s %9s %7s" - - -]
        } else {
            append line [format " %9.1f %9.1f %7.1f" $flat_slack $model_slack [expr {$flat_slack - $model_slack}]]
        }
    }
    append line [format " %9.1f" [dict get $entry difference]]
    puts $stream $line
    puts $line
    if {abs([dict get $entry difference]) > abs($worst)} {
        set worst [dict get $entry difference]
    }
}
foreach failure $failures {
    puts $stream "FAIL $failure"
}
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL and [expr {[llength $failures] - 20}] more in $out/compare.rpt"
}
set summary [format "corner %s: %d pins compared in %d groups, %d untimed in both views, largest difference %.1f ps" \
    $corner $compared $compared_groups $unconstrained $worst]
puts $stream $summary
puts $summary
close $stream

if {$compared == 0} {
    puts "FAIL no tile-boundary path was compared at $corner"
    exit 1
}
if {[llength $failures] > 0} {
    puts "FAIL [llength $failures] pin checks differ by more than $limit ps or are timed in one view only at $corner"
    exit 1
}
puts "PASS flat and model timing agree within $limit ps at $corner"
