# Block timing view with the block's derates, slews and early outputs

# write_timing_model leaves the derates out, times its arcs at ideal slews
# and gives each output only its late arrival, while the level above derates
# only delay arcs and takes them for hold as well. We time the block again in
# this session and rewrite the model's arcs to match.
set model_view $build/${level}_${corner}_model.lib
set view $build/${level}_$corner.lib
file delete $view
if {![file readable $model_view]} {
    utl::error FLW 21 "timing model $model_view is missing"
}

# clocks by their source ports
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_name $source] [get_name $clock]
    }
}
set clock_ports [get_ports [dict keys $clock_sources]]

# model groups
# Each group of the Liberty text is kept with its header, first and last
# line, and the pin it belongs to.
set stream [open $model_view]
set lines [split [read $stream] "\n"]
close $stream
set groups {}
set open_groups {}
set pin ""
set first_cell ""
set index 0
foreach line $lines {
    if {[regexp {^\s*([\w]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> header argument]} {
        if {$header eq "pin"} {
            set pin $argument
        } elseif {$header eq "cell" && $first_cell eq ""} {
            set first_cell $index
        }
        lappend open_groups [list $header $argument $index $pin]
    }
    if {[regexp {^\s*\}} $line]} {
        if {[llength $open_groups] == 0} {
            utl::error FLW 22 "$model_view line [expr {$index + 1}]: unbalanced braces"
        }
        lappend groups [list {*}[lindex $open_groups end] $index]
        set open_groups [lrange $open_groups 0 end-1]
    }
    incr index
}
if {[llength $open_groups] > 0 || $first_cell eq ""} {
    utl::error FLW 23 "$model_view has unbalanced braces or no cell"
}

# Attributes and tables inside a group, from its lines.
proc group_attribute {lines first last name} {
    foreach line [lrange $lines $first $last] {
        if {[regexp "^\\s*$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $line -> value]} {
            return $value
        }
    }
    return ""
}

proc table_values {lines first last} {
    foreach line [lrange $lines $first $last] {
        if {[regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)} $line -> values]} {
            set numbers [split [string map {" " ""} $values] ,]
            if {[llength $numbers] == 0} {
                break
            }
            foreach number $numbers {
                if {![string is double -strict $number]} {
                    return ""
                }
            }
            return $numbers
        }
    }
    return ""
}

# arcs of the model
# checks: pin, clock pin, check and transition to the constraint and its lines.
# delays: pin, clock pin and transition to the delay table, its lines and its loads.
# outputs: pin and clock pin to the lines of its delay arc.
set checks {}
set delays {}
set outputs_arcs {}
set loads {}
set position -1
foreach group $groups {
    incr position
    lassign $group header argument first pin last
    if {$header ne "timing"} {
        continue
    }
    set type [group_attribute $lines $first $last timing_type]
    set where "$model_view line [expr {$first + 1}], pin $pin"
    if {[string match *clock_tree_path $type]} {
        continue
    }
    if {$type ni {setup_rising hold_rising rising_edge}} {
        utl::error FLW 24 "$where: arc of type \"$type\", which this step does not adjust"
    }
    set related [group_attribute $lines $first $last related_pin]
    if {![dict exists $clock_sources $related]} {
        utl::error FLW 25 "$where: $type arc is not related to a clock pin"
    }
    # A group's tables close before it does, so they stand just ahead of it.
    set found {}
    for {set table_position [expr {$position - 1}]} {$table_position >= 0} {incr table_position -1} {
        lassign [lindex $groups $table_position] table_header template table_first table_pin table_last
        if {$table_first <= $first} {
            break
        }
        set values [table_values $lines $table_first $table_last]
        if {$values eq ""} {
            utl::error FLW 26 "$where: $table_header has no values or one that is not a number"
        }
        if {$type eq "rising_edge" && [regexp {^cell_(rise|fall)$} $table_header -> transition]} {
            # Each output's table has the load index of its driver's cell.
            set index_line [lsearch -inline -regexp [lrange $lines $table_first $table_last] {index_1}]
            set table_loads ""
            regexp {index_1\s*\(\s*"([^"]*)"} $index_line -> table_loads
            set table_loads [split [string map {" " ""} $table_loads] ,]
            if {[lsearch -not -regexp $table_loads {^[\d.]+$}] >= 0} {
                utl::error FLW 39 "$where: $table_header has a load index that is not a number"
            }
            set table_loads [lmap load $table_loads {format "%.5f" $load}]
            if {[llength $values] != [llength $table_loads] || [llength $values] < 2} {
                utl::error FLW 27 "$where: $table_header has [llength $values] values for [llength $table_loads] loads"
            }
            dict set delays $pin $related $transition [list $values $table_first $table_last $table_loads]
            lappend loads {*}$table_loads
            lappend found $transition
        } elseif {$type ne "rising_edge" && [regexp {^(rise|fall)_constraint$} $table_header -> transition]} {
            if {$template ne "scalar"} {
                utl::error FLW 28 "$where: $table_header has a $template table, not a scalar"
            }
            set check [string map {_rising ""} $type]
            dict set checks $pin $related $check $transition [list [lindex $values 0] $table_first $table_last]
            lappend found $transition
        }
    }
    if {[lsort $found] ne {fall rise}} {
        utl::error FLW 29 "$where: $type arc lacks a rise or fall table"
    }
    if {$type eq "rising_edge"} {
        dict set outputs_arcs $pin $related [list $first $last]
    }
}
if {[dict size $checks] == 0 || [dict size $delays] == 0} {
    utl::error FLW 30 "$model_view has no check arcs or no delay arcs"
}
set loads [lsort -real -unique $loads]

# inputs and outputs as the model sees them
# write_timing_model times each input from an input delay of zero, with no
# driving cell and an ideal clock slew, and each output against the edge.
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[dict exists $clock_sources [get_name $port]] || $direction ni {input output}} {
        continue
    }
    if {$direction eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

# Ports are timed from one clock at a time. Paths between clocks are cut, so
# that a port's slack comes from that clock alone.
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} {
            set_false_path -from $launch -to $capture
        }
    }
}

proc time_from {clock_pin} {
    global clock_sources inputs outputs timed_clock
    set clock [dict get $clock_sources $clock_pin]
    if {[info exists timed_clock] && $timed_clock eq $clock} {
        return
    }
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set timed_clock $clock
}

proc clock_period {clock_pin} {
    global clock_sources
    return [get_property [get_clocks [dict get $clock_sources $clock_pin]] period]
}

# A check's margin, as the model gives it, is the period less the input's
# setup slack, or its hold slack negated.
proc check_margins {inputs period} {
    set margins {}
    foreach port $inputs {
        foreach check {setup hold} {
            foreach transition {rise fall} {
                if {$check eq "setup"} {
                    set slack [get_property $port slack_max_$transition]
                    set margin [expr {$slack eq "INF" ? "INF" : $period - $slack}]
                } else {
                    set slack [get_property $port slack_min_$transition]
                    set margin [expr {$slack eq "INF" ? "INF" : -$slack}]
                }
                dict set margins [get_name $port] $check $transition $margin
            }
        }
    }
    return $margins
}

# Late and early arrival at each output, from an output delay of zero.
proc output_arrivals {outputs period} {
    set arrivals {}
    foreach port $outputs {
        foreach transition {rise fall} {
            set late [get_property $port slack_max_$transition]
            set early [get_property $port slack_min_$transition]
            if {$late ne "INF" && $early ne "INF"} {
                dict set arrivals [get_name $port] $transition [list [expr {$period - $late}] $early]
            }
        }
    }
    return $arrivals
}

# reference
# The model's values must be this session's at ideal slews, or the model
# came from another database, corner or clock. They read up to 0.2 ps
# apart on the routed tile, 0.05 ps on the placed one and 1.6 ps on the
# array (scan_out[36] at its lightest load). We allow 2 ps.
set tolerance 2.0
set mismatch 0.0
set reference {}
foreach clock_pin [dict keys $clock_sources] {
    time_from $clock_pin
    dict for {name entry} [check_margins $inputs [clock_period $clock_pin]] {
        dict set reference $name $clock_pin $entry
    }
}
set timed 0
dict for {name clock_entries} $reference {
    dict for {clock_pin entry} $clock_entries {
        dict for {check transitions} $entry {
            dict for {transition margin} $transitions {
                set has_arc [dict exists $checks $name $clock_pin $check $transition]
                if {$margin eq "INF" && !$has_arc} {
                    continue
                }
                if {$margin eq "INF" || !$has_arc} {
                    utl::error FLW 31 "$name $check $transition to $clock_pin: margin $margin, but [expr {$has_arc ? {an arc} : {no arc}}] in the model"
                }
                set value [lindex [dict get $checks $name $clock_pin $check $transition] 0]
                set mismatch [expr {max($mismatch, abs($value - $margin))}]
                if {abs($value - $margin) > $tolerance} {
                    utl::error FLW 32 "$name $check $transition to $clock_pin: the model gives $value ps, this session $margin ps"
                }
                incr timed
            }
        }
    }
}
foreach name [concat [dict keys $checks] [dict keys $delays]] {
    if {[llength [get_ports -quiet $name]] != 1} {
        utl::error FLW 33 "the model has arcs on $name, which is not a port of $level"
    }
}

# delay arcs by clock slew and load
# Delay arcs stay underated, since the level above derates them as cell
# delays.
# write_timing_model adds the driver's delay into each load of an output's
# table, counting from the output's arrival at the port's own load of zero.
# A routed session with extracted parasitics times the table's loads, but on
# a placed block the estimated parasitics keep the port load they were made
# with. set_load then changes nothing up to the net's wire capacitance, and
# above it the timer drops the estimate for a lumped load. So there we time
# the outputs at zero load only and keep the model's load dependence.
set session_loads 0
if {[info exists ::env(SPEF)]} {
    set session_loads $loads
}
set clock_slews {1 10 20 40 80}
foreach clock_slew [concat 0 $clock_slews] {
    set_input_transition $clock_slew $clock_ports
    foreach load $session_loads {
        set_load $load $outputs
        foreach clock_pin [dict keys $clock_sources] {
            time_from $clock_pin
            dict for {name entry} [output_arrivals $outputs [clock_period $clock_pin]] {
                dict for {transition arrival} $entry {
                    set arrivals($name,$clock_pin,$transition,$clock_slew,$load) $arrival
                }
            }
        }
    }
}
set_load 0 $outputs

# Model value at a load, as the timer reads the table, linear between its
# points and beyond its ends.
proc table_lookup {loads values load} {
    set segment 0
    while {$segment < [llength $loads] - 2 && $load > [lindex $loads $segment+1]} {
        incr segment
    }
    lassign [lrange $loads $segment $segment+1] low high
    lassign [lrange $values $segment $segment+1] low_value high_value
    return [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
}

# Session tables
# At light loads write_timing_model can leave an output's delay short of
# the session's timing: on the array's seventh pass s_axis_tready and
# scan_out[36] read 2.4 to 14.3 ps early in the model at 1.44 to 5.76 fF,
# with every other arc within 2 ps. A level that sets session_tables (the
# array's) writes the routed session's own arrival at each load of the
# table, holds the model to the session only at each table's heaviest
# load, and reports the model's largest gap elsewhere.
if {![info exists session_tables]} {
    set session_tables 0
}
set model_gap 0.0
set model_gap_at "none"

set late_tables {}
set early_tables {}
set delay_arcs 0
dict for {name clock_entries} $delays {

    # On a placed block the model's arrival at zero port load stands in its
    # table at the capacitance of the block's own pins on the output's net,
    # as the timer finds no parasitics for the port.
    set internal_load 0.0
    foreach terminal [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
        if {[$terminal isInputSignal]} {
            set cell [[[$terminal getInst] getMaster] getName]
            set library_pin [lindex [get_lib_pins */$cell/[[$terminal getMTerm] getName]] 0]
            set internal_load [expr {$internal_load + [get_property $library_pin capacitance]}]
        }
    }

    dict for {clock_pin entry} $clock_entries {
        incr delay_arcs
        dict for {transition record} $entry {
            lassign $record model_values first last table_loads
            if {[llength $session_loads] > 1} {
                set timed_loads $table_loads
                set compared [join [lmap load $table_loads value $model_values {list $load $value}]]
            } else {
                set timed_loads [lrepeat [llength $table_loads] 0]
                set compared [list 0 [table_lookup $table_loads $model_values $internal_load]]
            }
            if {![info exists arrivals($name,$clock_pin,$transition,0,[lindex $timed_loads 0])]} {
                utl::error FLW 34 "$name $transition from $clock_pin: the model has a delay arc, but the output is not timed"
            }
            set pairs $compared
            if {$session_tables && [llength $session_loads] > 1} {
                # Only the heaviest load is held to the tolerance; the view
                # takes the session's arrival at every load.
                foreach {load value} $compared {
                    set arrival [lindex $arrivals($name,$clock_pin,$transition,0,$load) 0]
                    if {abs($value - $arrival) > abs($model_gap)} {
                        set model_gap [expr {$value - $arrival}]
                        set model_gap_at "$name $transition at $load fF"
                    }
                }
                set pairs [lrange $compared end-1 end]
            }
            foreach {load value} $pairs {
                set arrival [lindex $arrivals($name,$clock_pin,$transition,0,$load) 0]
                set mismatch [expr {max($mismatch, abs($value - $arrival))}]
                if {abs($value - $arrival) > $tolerance} {
                    utl::error FLW 35 "$name $transition from $clock_pin at $load fF: the model gives $value ps, this session $arrival ps"
                }
            }
            foreach clock_slew $clock_slews {
                set late_row {}
                set early_row {}
                foreach value $model_values timed_load $timed_loads {
                    set reference_arrival $arrivals($name,$clock_pin,$transition,0,$timed_load)
                    if {$session_tables && [llength $session_loads] > 1} {
                        set value [lindex $reference_arrival 0]
                    }
                    set arrival $arrivals($name,$clock_pin,$transition,$clock_slew,$timed_load)
                    lappend late_row [format "%.5f" [expr {$value - [lindex $reference_arrival 0] + [lindex $arrival 0]}]]
                    lappend early_row [format "%.5f" [expr {$value - [lindex $reference_arrival 0] + [lindex $arrival 1]}]]
                }
                dict lappend late_tables [list $name $clock_pin $transition] $late_row
                dict lappend early_tables [list $name $clock_pin $transition] $early_row
            }
        }
    }
}
puts [format "%s view: %d check arcs and %d delay arcs match the session's timing within %.2f ps" \
    $level $timed $delay_arcs $mismatch]
if {$session_tables && [llength $session_loads] > 1} {
    puts [format "%s view: delay tables from the session's arrivals; the model's largest gap from them %.2f ps (%s)" \
        $level $model_gap $model_gap_at]
}

# derates
# The block's own derates come from its functional constraints, which are not
# read whole here because their driving cell and delays would enter the arcs.
set sdc constraints/$level.func.sdc
set stream [open $sdc]
set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $stream]]
close $stream
if {[llength $derates] == 0} {
    utl::error FLW 36 "$sdc sets no derate"
}
set_input_transition 0 $clock_ports
set underated {}
foreach clock_pin [dict keys $clock_sources] {
    time_from $clock_pin
    dict set underated $clock_pin [output_arrivals $outputs [clock_period $clock_pin]]
}
foreach command $derates {
    eval $command
}

# The level above derates a delay arc by the cell factors, which is right
# only if the block's own paths to its outputs scale by them.
set factors {late 1.0 early 1.0}
foreach command $derates {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s*$} $command -> edge factor]} {
        dict set factors $edge $factor
    }
}
set deviation 0.0
foreach clock_pin [dict keys $clock_sources] {
    time_from $clock_pin
    dict for {name entry} [output_arrivals $outputs [clock_period $clock_pin]] {
        dict for {transition arrival} $entry {
            foreach derated $arrival plain [dict get $underated $clock_pin $name $transition] edge {late early} {
                set difference [expr {$derated - $plain * [dict get $factors $edge]}]
                if {abs($difference) > abs($deviation)} {
                    set deviation $difference
                }
            }
        }
    }
}
puts [format "%s view: derated output arrivals differ from the derated delay arcs by at most %.2f ps" \
    $level $deviation]
if {abs($deviation) > 1.0} {
    utl::error FLW 37 "output arrivals do not scale with the cell derates, so the delay arcs would need them"
}

# derated check margins by data and clock slew
set data_slews {1 5 10 20 40 80 160 320}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        foreach clock_pin [dict keys $clock_sources] {
            time_from $clock_pin
            dict for {name entry} [check_margins $inputs [clock_period $clock_pin]] {
                dict for {check transitions} $entry {
                    dict for {transition margin} $transitions {
                        if {![dict exists $checks $name $clock_pin $check $transition]} {
                            continue
                        }
                        set value [lindex [dict get $checks $name $clock_pin $check $transition] 0]
                        set base [dict get $reference $name $clock_pin $check $transition]
                        lappend margins($name,$clock_pin,$check,$transition,$data_slew) \
                            [format "%.5f" [expr {$value - $base + $margin}]]
                    }
                }
            }
        }
    }
}
set_input_transition 0 [concat $inputs $clock_ports]

# new view
# Replacements are kept by the first line of the group that they replace,
# with its last line.
proc index_text {values} {
    return [join [lmap value $values {format "%.5f" $value}] ", "]
}

proc table_text {indent header template index_1 index_2 rows} {
    set text "$indent$header\($template\) \{\n"
    append text "$indent  index_1(\"[index_text $index_1]\");\n"
    append text "$indent  index_2(\"[index_text $index_2]\");\n"
    append text "$indent  values(\"[join [lmap row $rows {join $row ", "}] {", "}]\");\n"
    append text "$indent\}"
    return $text
}

set edits {}
set templates "  lu_table_template(data_clock_slew) \{
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1(\"[index_text $data_slews]\");
    index_2(\"[index_text $clock_slews]\");
  \}

  lu_table_template(clock_slew_load) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[index_text $clock_slews]\");
    index_2(\"[index_text $loads]\");
  \}
"
dict set edits $first_cell [list $first_cell "$templates\n[lindex $lines $first_cell]"]

set largest 0.0
dict for {name clock_entries} $checks {
    dict for {clock_pin entry} $clock_entries {
        dict for {check transitions} $entry {
            dict for {transition record} $transitions {
                lassign $record value first last
                regexp {^(\s*)} [lindex $lines $first] -> indent
                set rows {}
                foreach data_slew $data_slews {
                    lappend rows $margins($name,$clock_pin,$check,$transition,$data_slew)
                }
                set text [table_text $indent ${transition}_constraint data_clock_slew $data_slews $clock_slews $rows]
                dict set edits $first [list $last $text]
                set shift [expr {[lindex $rows 0 0] - $value}]
                if {abs($shift) > abs($largest)} {
                    set largest $shift
                }
            }
        }
    }
}

# OpenSTA keeps only one unconditional arc between two pins, and drops it
# where a conditional arc between them holds. So both arcs carry a condition
# that always holds, written in two ways so that they stay apart.
if {[llength [get_ports -quiet scan_en]] != 1} {
    utl::error FLW 38 "$level has no scan_en port for the arcs' conditions"
}
dict for {name clock_entries} $delays {
    dict for {clock_pin entry} $clock_entries {
        lassign [dict get $outputs_arcs $name $clock_pin] arc_first arc_last
        set early_arc {}
        set line_index $arc_first
        while {$line_index <= $arc_last} {
            set line [lindex $lines $line_index]
            if {[regexp {^(\s*)timing_type\s*:} $line -> indent]} {
                dict set edits $line_index [list $line_index "$line\n${indent}when : \"scan_en | !scan_en\";"]
                lappend early_arc $line "${indent}when : \"!scan_en | scan_en\";"
                incr line_index
                continue
            }
            set replaced 0
            dict for {transition record} $entry {
                lassign $record values first last table_loads
                if {$line_index != $first} {
                    continue
                }
                regexp {^(\s*)} [lindex $lines $first] -> indent
                set key [list $name $clock_pin $transition]
                dict set edits $first [list $last [table_text $indent cell_$transition clock_slew_load \
                    $clock_slews $table_loads [dict get $late_tables $key]]]
                lappend early_arc [table_text $indent cell_$transition clock_slew_load \
                    $clock_slews $table_loads [dict get $early_tables $key]]
                set line_index [expr {$last + 1}]
                set replaced 1
            }
            if {!$replaced} {
                lappend early_arc [lindex $lines $line_index]
                incr line_index
            }
        }
        dict set edits $arc_last [list $arc_last "[lindex $lines $arc_last]\n[join $early_arc "\n"]"]
    }
}

set stream [open $view w]
set index 0
while {$index < [llength $lines]} {
    if {[dict exists $edits $index]} {
        lassign [dict get $edits $index] last text
        puts $stream $text
        set index [expr {$last + 1}]
    } else {
        puts $stream [lindex $lines $index]
        incr index
    }
}
close $stream
puts [format "%s view: %s written, %d check arcs derated (largest change %.1f ps at ideal slews), %d delay arcs with an early twin" \
    $level $view $timed $largest $delay_arcs]
