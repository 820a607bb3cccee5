# Clock tree and timing repair at SS and FF
source [file join [file dirname [info script]] array_corners.tcl]
open_stage placed
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# microcode SRAM clock
# The tree builder would put the SRAM on a macro tree of its own, clocked
# well before the band's flops. Its clock pin is taken off for the build and
# joined to the register tree after it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set sram $inst
    }
}
set sram_clock [$sram findITerm clk]
$sram_clock disconnect

# clock gate split
# A band clock gate drives up to 130 flops spread along the band, and the
# tree under it put its clock pin 200 ps ahead of its flops, which the
# stream ports' enables could not meet. Each gate is cloned until a copy
# drives at most 16 flops within 24 um (width plus height), split by halving
# the group across its longer side, and every copy, the gate itself too,
# sits among its flops at the leaves of the tree. With no bound on the
# spread and the first group left at the gate's own place, a copy drove
# 140 um of wire, and its flops read 253 ps of clock slew at TT on the
# placement of the fourth pass. At 12 flops a copy, 31 gates stood among
# the stream FIFO's and the key's flops at the band's west end, and
# detailed routing stalled there at about 1,800 violations.
set split_size 16
set split_spread [ord::microns_to_dbu 24]

source [file join [file dirname [info script]] groups.tcl]

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [split_groups $sinks $split_size $split_spread]
    $gate setLocation {*}[group_centre [lindex $groups 0]]
    set copy 0
    foreach group [lrange $groups 1 end] {
        set name "[$gate getName]_split_$copy"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[group_centre $group]
        $clone setPlacementStatus PLACED
        incr copy
        incr clones
    }
}
utl::info FLW 67 "[llength $gates] clock gates split into [expr {[llength $gates] + $clones}]"

# Each copy drives its few flops without a tree of its own, so the gates
# are sized up to keep the clock slew low.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
global_connect
detailed_placement

# early port registers
# Found after the split, so that the gates' copies join their groups.
source [file join [file dirname [info script]] early.tcl]
set early_names [early_registers $block]
set early_set [dict create]
foreach name $early_names {
    dict set early_set $name 1
}
check_offsets $block $early_names signoff/sce_array.toml

# trunk
# The tiles' clock pins hang on a hand-placed H-tree of BUFx12f buffers,
# every branch the same length, that keeps to the channels: a buffer at the
# port, the root in the channel between rows 0 and 1, one buffer for each
# half of the array there, one in each column's west channel at mid height,
# one in that channel for each pair of rows, and one under each tile's
# pin. The trunk is SLVT, since its wires are long and the tiles leave it
# little of the 600 ps.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set half_buffer [expr {[$buffer_master getWidth] / 2}]

proc trunk_buffer {name x y input} {
    global block buffer_master half_buffer
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [expr {$x - $half_buffer}] $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# tile clock pins by column and row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_tile"} {
        continue
    }
    regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[(\d)\\?\]} [$inst getName] -> column row
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x($column) [$box xCenter]
    set pin_y($row) [$box yMin]
    set tile_pin($column,$row) $pin
    set west($column) [expr {[[$inst getBBox] xMin] - 3 * 1350 / 2}]
    set channel($row) [expr {[[$inst getBBox] yMin] - 3 * 1350}]
}

# Each leaf buffer stands on the highest row 2 um or more below its tile's
# pin, and each pair buffer midway between its two leaves. Row 0 has no rows
# in the channel above the band, so its leaves stand on the band's top row.
# Placed 2 um under the pin like the others, they were legalized 7 um lower,
# and on the routed array of the fourth pass row 0 clocked 8 to 17 ps after
# row 1.
proc row_below {x y} {
    global block half_buffer
    set best ""
    foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        if {[$box xMin] <= $x && [$box xMax] >= $x + 2 * $half_buffer && [$box yMin] <= $y
                && ($best eq "" || [$box yMin] > $best)} {
            set best [$box yMin]
        }
    }
    return $best
}
foreach row {0 1 2 3} {
    set leaf_y($row) [row_below [expr {$pin_x(0) - $half_buffer}] [expr {$pin_y($row) - 2 * 1350}]]
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_net [trunk_buffer clk_trunk_port [$port_box xMin] [expr {[$port_box yMax] + 1350}] $clock_net]
set h_left_x [expr {($west(0) + $west(1)) / 2}]
set h_right_x [expr {($west(2) + $west(3)) / 2}]
set root_net [trunk_buffer clk_trunk_root [expr {($h_left_x + $h_right_x) / 2}] $channel(1) $port_net]
set half_net(0) [trunk_buffer clk_trunk_half_0 $h_left_x $channel(1) $root_net]
set half_net(1) [trunk_buffer clk_trunk_half_1 $h_right_x $channel(1) $root_net]
set pair_y(0) [expr {($leaf_y(0) + $leaf_y(1)) / 2}]
set pair_y(1) [expr {($leaf_y(2) + $leaf_y(3)) / 2}]
for {set column 0} {$column < 4} {incr column} {
    set column_net [trunk_buffer clk_trunk_column_$column $west($column) [expr {($pair_y(0) + $pair_y(1)) / 2}] \
        $half_net([expr {$column / 2}])]
    for {set pair 0} {$pair < 2} {incr pair} {
        set pair_net [trunk_buffer clk_trunk_pair_${column}_$pair $west($column) $pair_y($pair) $column_net]
        foreach row [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set leaf_net [trunk_buffer clk_trunk_leaf_${column}_$row $pin_x($column) $leaf_y($row) $pair_net]
            $tile_pin($column,$row) disconnect
            $tile_pin($column,$row) connect $leaf_net
        }
    }
}

# trunk wires
# The trunk's nets above its leaves get twice the spacing of other wires.
# The leaf nets, a few microns long, keep the default rule: with a rule on
# them too, global routing still had overflow after 38 extra iterations,
# where 8 sufficed without. The rule keeps the default width. Twice the
# width (48 nm on M4 and M5) is not among the widths that the kit's width
# tables allow on M4 to M7 (24 nm, then 120 nm on M4 and M5; 32 nm, then
# 160 nm on M6 and M7), and in the sixth pass's first run detailed routing
# kept 160 to 170 Rect Only violations on the trunk's nets, mostly on M5,
# from its tenth to its thirteenth iteration, when it was stopped. That
# width had brought the tile pins 63 ps earlier on placement parasitics,
# and the band's delay chain below now balances the band against the
# trunk as it is.
create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
    if {[string match clk_trunk_*_net [$net getName]] && ![string match clk_trunk_leaf_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# early branch
# The stream, irq and status registers hang on a branch that leaves the
# clock port ahead of the trunk, since their budgets count from the clock
# edge at the pin. A stream output keeps 400 ps at SS after its 812 ps and
# the uncertainty, for the branch's latency, clock-to-output and the wire
# to the pin. A tap buffer at the port drives two arms, one to the input
# FIFO under column 0 and one to the output FIFO under column 3, and the
# few registers at the middle of the edge. Each arm has a buffer midway and
# one at its registers' centre, which drives one level of leaf buffers,
# each at a group of at most 8 sinks within 24 um. Built by the tree
# builder under each arm, the branch had three levels of buffers there and
# reached the output registers at 272 to 284 ps at SS on the placement,
# 30 to 38 ps too late for the stream outputs.
set early_sinks {west {} east {} middle {}}
set port_x [$port_box xCenter]
set reach [ord::microns_to_dbu 30]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $early_set [$inst getName]]} {
        continue
    }
    set x [lindex [$inst getLocation] 0]
    if {$x < $port_x - $reach} {
        dict lappend early_sinks west $iterm
    } elseif {$x > $port_x + $reach} {
        dict lappend early_sinks east $iterm
    } else {
        dict lappend early_sinks middle $iterm
    }
}
set early_y [expr {[$port_box yMax] + 3 * 1350}]
set early_net [trunk_buffer clk_early_tap [expr {[$port_box xMax] + 2000}] $early_y $clock_net]
assign_ndr -ndr clock_trunk -net [$early_net getName]
set leaf_spread [ord::microns_to_dbu 24]
set early_leaves 0
set arm_nets [dict create]
foreach side {west east middle} {
    set sinks [dict get $early_sinks $side]
    lassign [group_centre $sinks] arm_x arm_y
    if {$side eq "middle"} {
        set arm_net [trunk_buffer clk_early_$side $arm_x $early_y $early_net]
    } else {
        set middle_x [expr {($port_x + $arm_x) / 2}]
        set middle_net [trunk_buffer clk_early_${side}_middle $middle_x $early_y $early_net]
        assign_ndr -ndr clock_trunk -net [$middle_net getName]
        set arm_net [trunk_buffer clk_early_$side $arm_x $early_y $middle_net]
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $arm_net
    }
    dict set arm_nets $side $arm_net
}
estimate_parasitics -placement
foreach side {west east middle} {
    set arm_net [dict get $arm_nets $side]
    foreach group [split_groups [dict get $early_sinks $side] 8 $leaf_spread] {
        set pins [lmap iterm $group {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        lassign [group_centre $group] x y
        insert_buffer -net [$arm_net getName] -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_early_leaf
        incr early_leaves
    }
}
utl::info FLW 62 [format "early branch: %d sinks west, %d east, %d at the middle, %d leaf buffers" \
    [llength [dict get $early_sinks west]] [llength [dict get $early_sinks east]] [llength [dict get $early_sinks middle]] \
    $early_leaves]

# band taps
# Every other sink of clk, the split clock gates and the free flops alike,
# hangs on one of two taps behind the trunk's port buffer: the band's own
# sinks on one and those of the west strip above the band on the other.
# With the strip's few sinks on a tree of their own, the band's tree spans
# a thin strip, which the tree builder balances far better than a box that
# the strip makes square. Delay chains on the taps set the arrivals once
# the trees are built.
set tap_x [$port_box xMin]
set tap_y [expr {[$port_box yMax] + 2 * 1350}]
set band_top [expr {$pin_y(0) - 2000}]
set band_net [trunk_buffer clk_band_tap $tap_x $tap_y $port_net]
set register_net [trunk_buffer clk_band_registers $tap_x $tap_y $band_net]
set strip_net [trunk_buffer clk_band_strip $tap_x $tap_y $band_net]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getName] in {clk_trunk_port clk_early_tap}} {
        continue
    }
    lassign [$inst getLocation] x y
    $iterm disconnect
    if {$y > $band_top} {
        $iterm connect $strip_net
    } else {
        $iterm connect $register_net
    }
}
global_connect

# band tree
# The band's tree is built from its tap and the lite_clk tree from its
# port, with the split gates as sinks. Clock wires are rated at M5's
# resistance. The early branch is left as it stands.
set clock_nets [list clk_band_registers_net clk_band_strip_net lite_clk]
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets

proc is_early {cell} {
    global early_set
    return [dict exists $early_set [[sta::sta_to_db_inst $cell] getName]]
}

# Leaf nets of a tree, through its buffers, that clock at least one flop or
# clock gate.
proc leaf_nets {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[leaf_nets $output]
            }
        } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]
                || [string match ICG* [$master getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
    return $leaves
}

# The SRAM joins the leaf net whose driver is nearest its clock pin.
set pin_box [$sram_clock getBBox]
set sram_x [$pin_box xCenter]
set sram_y [$pin_box yCenter]
set nearest ""
set best_distance 1e12
foreach net [leaf_nets $register_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set nearest $net
            }
        }
    }
}
$sram_clock connect $nearest
utl::info FLW 60 [format "SRAM clock on %s, %.1f um from its driver" [$nearest getName] \
    [ord::dbu_to_microns $best_distance]]

# A buffer at the SRAM's clock pin takes the pin's 25 fF off the end of that
# wire. Without it the wire read 102 ps on placement parasitics and 47 ps on
# the global routes, and hold repair sized the SRAM's inputs for the first:
# their hold slack was then about +100 ps at FF.
insert_buffer -net [$nearest getName] -load_pins [list [sta::find_pin "[$sram getName]/clk"]] \
    -buffer_cell BUFx12f_ASAP7_75t_L -location [list [ord::dbu_to_microns [expr {$sram_x + 1500}]] \
    [ord::dbu_to_microns $sram_y]] -buffer_name sram_clock_buffer

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# port budgets
# The constraints are read again with the tree in place, so that the clock
# is propagated and the port delays count from the registers' mean arrival.
set clock_tree_built 1
read_constraints

# band delay
# The band's flops are set to the mean arrival at the tiles' flops at SS,
# the tile pins' mean plus the middle of the tile's own latency, with one
# buffer of the chain at the tap at a time. The chain stops short of the
# 600 ps insertion limit for the band's latest flop.
proc band_arrivals {} {
    global tile_pins
    # Arrivals are found on demand, so a slack query updates them first.
    sta::worst_slack_cmd max
    set tile_sum 0.0
    foreach pin $tile_pins {
        set tile_sum [expr {$tile_sum + [clock_arrival $pin]}]
    }
    set band_sum 0.0
    set band_max 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        # The tiles' and the SRAM's timing models count as registers here.
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {sce_tile fakeram_256x128} || [is_early $cell]} {
            continue
        }
        set arrival [clock_arrival $pin]
        set band_sum [expr {$band_sum + $arrival}]
        set band_max [expr {max($band_max, $arrival)}]
        incr count
    }
    return [list [expr {$tile_sum / [llength $tile_pins]}] [expr {$band_sum / $count}] $band_max]
}

set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sce_tile"} {
        lappend tile_pins [sta::find_pin "[$inst getName]/clk"]
    }
}
# free flops
# A gated flop sees its clock one gate's delay after the tree's leaf, and a
# free flop on the same leaf does not. Each leaf's free flops therefore get
# buffers of their own, grouped like the gates' copies, which brings them
# within a few picoseconds of the gated ones. One BUFx2 for all the free
# flops of a leaf drove six flops over 165 um and read 138 ps of slew at TT
# on the placement of the fourth pass, so the buffers are BUFx4f.
set free_buffers 0
set free_loads {}
foreach net [concat [leaf_nets $register_net] [leaf_nets $strip_net]] {
    set flops {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match *DFF* [$master getName]] || [string match SDF* [$master getName]])} {
            lappend flops $iterm
        }
    }
    if {[llength $flops] == 0} {
        continue
    }
    foreach group [split_groups $flops $split_size $split_spread] {
        set pins [lmap iterm $group {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        lassign [group_centre $group] x y
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_free
        lappend free_loads [lindex $pins 0]
        incr free_buffers
    }
}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
utl::info FLW 68 "$free_buffers leaf buffers for the free flops"

# Mean arrival at SS of the band's flops by kind: gated, free, and those of
# the west strip.
proc kind_means {} {
    global band_top
    sta::worst_slack_cmd max
    set sums [dict create gated 0.0 free 0.0 strip 0.0]
    set counts [dict create gated 0 free 0 strip 0]
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {sce_tile fakeram_256x128} || [is_early $cell]} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        if {[lindex [[sta::sta_to_db_inst $cell] getLocation] 1] > $band_top} {
            set kind strip
        } elseif {[string match ICG* [get_property $driver ref_name]]} {
            set kind gated
        } else {
            set kind free
        }
        dict set sums $kind [expr {[dict get $sums $kind] + [clock_arrival $pin]}]
        dict incr counts $kind
    }
    set means {}
    foreach kind {gated free strip} {
        set count [dict get $counts $kind]
        lappend means [expr {$count ? [dict get $sums $kind] / $count : 0.0}]
    }
    return $means
}

# Free flops whose buffer leaves them early get a second one, and the strip
# tap a chain, until each kind is within 15 ps of the gated flops.
lassign [kind_means] gated_mean free_mean strip_mean
for {set round 0} {$round < 4 && $free_mean + 15 < $gated_mean} {incr round} {
    foreach load $free_loads {
        set net [sta::sta_to_db_net [get_nets -of_objects $load]]
        set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
        lassign [$driver getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_free
    }
    estimate_parasitics -placement
    lassign [kind_means] gated_mean free_mean strip_mean
}
# The strip's chain stands beside the strip net's driver, which the tree
# builder moves into the strip. Placed at the band's tap, one buffer of the
# chain drew two wires across 235 um of band and added about 260 ps.
set strip_chain 0
while {$strip_mean > 0 && $strip_mean + 15 < $gated_mean && $strip_chain < 12} {
    foreach iterm [[$block findNet clk_band_strip_net] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] strip_x strip_y
        }
    }
    insert_buffer -net clk_band_strip_net -buffer_cell BUFx12f_ASAP7_75t_L -location [list \
        [ord::dbu_to_microns $strip_x] [ord::dbu_to_microns $strip_y]] -buffer_name clk_strip_delay_$strip_chain
    estimate_parasitics -placement
    lassign [kind_means] gated_mean free_mean strip_mean
    incr strip_chain
}
utl::info FLW 69 [format "gated flops %.1f ps, free flops %.1f ps, strip flops %.1f ps (%d buffers) at SS" \
    $gated_mean $free_mean $strip_mean $strip_chain]
detailed_placement
estimate_parasitics -placement

set tile_middle [expr {([tile_latency SS min] + [tile_latency SS max]) / 2}]
report_worst_slack -max
lassign [band_arrivals] tile_mean band_mean band_max
set chain 0
while {$band_mean + 10 < $tile_mean + $tile_middle && $band_max + 25 < 590} {
    insert_buffer -net clk_band_tap_net -buffer_cell BUFx12f_ASAP7_75t_L -location [list \
        [ord::dbu_to_microns [$port_box xMin]] [ord::dbu_to_microns [expr {[$port_box yMax] + 1350}]]] \
        -buffer_name clk_band_delay_$chain
    estimate_parasitics -placement
    lassign [band_arrivals] tile_mean band_mean band_max
    incr chain
}
utl::info FLW 61 [format "band delay %d buffers, tile pins %.1f ps, tile flops %.1f ps, band flops %.1f ps (max %.1f ps) at SS" \
    $chain $tile_mean [expr {$tile_mean + $tile_middle}] $band_mean $band_max]

# lite_clk delay
# lite_clk is synchronous to clk and its registers face the band's and the
# SRAM's, so its tree gets a chain at its port up to the band's mean.
proc mean_arrival {clock} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set lite_port_box [[$block findBTerm lite_clk] getBBox]
set lite_mean [mean_arrival lite_clk]
set lite_chain 0
while {$lite_mean + 10 < $band_mean} {
    insert_buffer -net lite_clk -buffer_cell BUFx12f_ASAP7_75t_L -location [list \
        [ord::dbu_to_microns [$lite_port_box xMin]] [ord::dbu_to_microns [expr {[$lite_port_box yMax] + 1350}]]] \
        -buffer_name lite_clk_delay_$lite_chain
    estimate_parasitics -placement
    set lite_mean [mean_arrival lite_clk]
    incr lite_chain
}
utl::info FLW 66 [format "lite_clk delay %d buffers, lite_clk flops %.1f ps at SS" $lite_chain $lite_mean]

source [file join [file dirname [info script]] hold_chains.tcl]

# tree helpers
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Nets of the band's and the west strip's trees whose drivers stand within
# radius (dbu) of a point: the trees' buffers and the free flops' buffers,
# with the arrival at each driver's output (ps at SS).
proc nearby_clock_nets {x y radius} {
    global block
    sta::worst_slack_cmd max
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]]
                || !([string match clkbuf_* $name] || [string match clk_free* $name] || [string match clk_strip_delay* $name]
                     || $name in {clk_band_registers clk_band_strip})
                || [string match *lite_clk* $name]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance <= $radius} {
            lappend found [list $net $distance [clock_arrival [sta::find_pin "$name/Y"]]]
        }
    }
    return $found
}

# Hangs a clock input on the tree net within radius (um) that brings the
# clock at pin nearest target, within low before and high after it where
# one does. The input is first moved to the nearest such net, which gives
# the delay from a driver's output to the pin; the six nets whose arrivals
# then come nearest target are timed in turn, and the best stays. A wire
# from a far driver is slow and corner-blind: in a first build the SRAM's
# clock buffer climbed to the band tree's root by the clock port, its wire
# took 310 ps at SS, and hold repair filled the paths into the SRAM with
# buffers for the FF corner. Returns the arrival, the number of nets timed
# and the net chosen.
proc settle {iterm pin x y radius target low high} {
    set candidates [nearby_clock_nets $x $y [ord::microns_to_dbu $radius]]
    sta::worst_slack_cmd max
    set timed [list [list [$iterm getNet] [clock_arrival $pin]]]
    if {[llength $candidates] > 0} {
        set nearest [lindex [lsort -real -index 1 $candidates] 0]
        $iterm disconnect
        $iterm connect [lindex $nearest 0]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrival [clock_arrival $pin]
        lappend timed [list [lindex $nearest 0] $arrival]
        set extra [expr {$arrival - [lindex $nearest 2]}]
        set ranked [lsort -real -index 3 [lmap candidate $candidates {
            list {*}$candidate [expr {abs([lindex $candidate 2] + $extra - $target)}]
        }]]
        foreach candidate [lrange $ranked 0 5] {
            set net [lindex $candidate 0]
            if {$net eq [lindex $nearest 0]} {
                continue
            }
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            lappend timed [list $net [clock_arrival $pin]]
        }
    }
    set best_score 1e9
    foreach entry $timed {
        set offset [expr {[lindex $entry 1] - $target}]
        set score [expr {abs($offset) + (($offset < -$low || $offset > $high) ? 1e6 : 0)}]
        if {$score < $best_score} {
            lassign $entry best_net best_arrival
            set best_score $score
        }
    }
    if {[$iterm getNet] ne $best_net} {
        $iterm disconnect
        $iterm connect $best_net
        estimate_parasitics -placement
    }
    return [list $best_arrival [llength $timed] [$best_net getName]]
}

# SRAM clock level
# The tree's nearest leaf to the SRAM's clock pin stood 111 um away in the
# seventh pass, and its buffer clocked the SRAM 113 ps after the block chain
# registers that its read data reaches through the sequencer (-62.0 ps at
# SS after the trim stage). The west strip's tree has buffers within 10 um
# of the pin. The SRAM's clock buffer hangs on the nearby net that brings
# it within 10 ps of the band's mean, and no more than 30 ps before it: the
# SRAM's inputs had 182 ps of setup slack at SS.
set sram_buffer [net_driver [$sram_clock getNet]]
lassign [$sram_buffer getLocation] x y
lassign [settle [$sram_buffer findITerm A] [sta::find_pin "[$sram getName]/clk"] $x $y 40 $band_mean 30 10] \
    sram_arrival sram_timed sram_net
utl::info FLW 123 [format "SRAM clock on %s, at %.1f ps against the band's %.1f ps at SS (%d nets timed)" \
    $sram_net $sram_arrival $band_mean $sram_timed]

# port registers at the mean
# rst_n, scan_in and scan_out count from the registers' mean arrival in
# functional mode, and sign-off holds their registers within 5% of the
# period of that mean at every corner. The early branch pulls the mean
# about 100 ps ahead of the band, where these registers stood in the
# seventh pass (122.7 ps after the mean at SS). Each hangs on a nearby net
# of the band's tree, a gated one through a copy of its clock gate of its
# own, that clocks it within 15 ps after the mean and no more than 30 ps
# before it.
proc through_buffers {net forward} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set next [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[through_buffers $next $forward]
            }
        } elseif {[is_sequential $master] && ![string match ICG* $master]} {
            lappend found $inst
        }
    }
    return $found
}

# The clock port at the root of a clock pin's tree, through buffers and
# clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne "rst_n" && ![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    foreach inst [through_buffers [$bterm getNet] [expr {![string match scan_out* $name]}]] {
        if {![dict exists $early_set [$inst getName]] && [clock_root [$inst findITerm CLK]] eq "clk"
                && $inst ni $port_registers} {
            lappend port_registers $inst
        }
    }
}
set clk_mean [mean_arrival clk]
set port_report {}
set port_gates 0
foreach inst $port_registers {
    set clock [$inst findITerm CLK]
    set driver [net_driver [$clock getNet]]
    if {[string match ICG* [[$driver getMaster] getName]]} {
        set name port_gate_$port_gates
        incr port_gates
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $clock disconnect
        $clock connect $net
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        set point [$copy findITerm CLK]
    } else {
        set point $clock
    }
    lassign [$inst getLocation] x y
    lassign [settle $point [sta::find_pin "[$inst getName]/CLK"] $x $y 80 $clk_mean 30 15] arrival timed net
    lappend port_report [format "%s on %s at %.1f (%d nets timed)" [$inst getName] $net $arrival $timed]
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 124 [format "%d port registers against the mean of %.1f ps at SS: %s" \
    [llength $port_registers] $clk_mean [join $port_report ", "]]

# early branch latency
# The stream outputs need 1.05 x (latency + clock-to-output and wire) within
# 400 ps at SS, so the branch's latest register is reported here, before
# routing.
sta::worst_slack_cmd max
set early_sum 0.0
set early_max 0.0
set early_count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {[is_early [get_cells -of_objects $pin]]} {
        set arrival [clock_arrival $pin]
        set early_sum [expr {$early_sum + $arrival}]
        set early_max [expr {max($early_max, $arrival)}]
        incr early_count
    }
}
utl::info FLW 63 [format "early branch: %d registers, mean %.1f ps, latest %.1f ps at SS" \
    $early_count [expr {$early_sum / $early_count}] $early_max]
foreach corner $corners {
    report_clock_latency -scenes $corner -include_internal_latency
    report_clock_skew -scenes $corner -include_internal_latency
}
report_worst_slack -max
report_worst_slack -min

# The tree before repair is kept for reading its arrivals.
save_stage cts_tree

# timing repair
# The band's gated and free branches stand up to 300 ps apart, and the
# scan chains hop between them, so hold takes a few thousand cells, more
# than the resizer's default share allows. Hold repair may use the kit's
# delay cells, which the platform bars with its other *xp* cells. On the
# fenced placement they took 232 um2 where plain buffers took 371 and
# still left hold at -48 ps. Only the SLVT delay cells are freed: hold is
# fixed at FF and paid for at SS, and an HB4xp67 takes 1.6 times as long at
# SS as at FF in SLVT (56 and 36 ps at 40 ps of slew and 1 fF), against 1.8
# in RVT, and 2.5 to 3.4 in the RVT chains of the first runs, whose inputs
# saw the slow corner's slower slews. The clock tree's own ratio is 1.55.
repair_timing -setup -setup_margin 5 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]

# hold delay at the inputs and where the early cone meets the band
# Counted from the pin, an input needs hold delay equal to its registers'
# latency at FF, about 340 ps for the band and AXI4-Lite and 140 ps for the
# early branch, and a path from the early branch into the band about 200 ps.
# Left to the hold repair, much of it went to the registers' data pins,
# where it also slowed paths from the band. Each input therefore first gets
# a chain of delay cells ahead of its port buffer, as many as its hold miss
# at FF needs and its setup slack at SS allows, at about 33 ps at FF and
# 62 ps at SS a cell whose load is the next cell; chains whose last cell
# drove the whole net read up to 358 ps a cell at SS. The early cone gets
# its chains at the gate pins where it meets band signals. In the seventh
# pass these were meant to stand on the FIFO head's nets, which synthesis
# had merged into the sequencer's chain-word multiplexer, so none were
# built: the hold repairs put up to fifteen buffers on a head path, seven
# of them past the gate where the SRAM's read data joins, and the SRAM's
# paths to the block chain missed setup by 62.0 ps at SS.
source [file join [file dirname [info script]] hold_chains.tcl]

set chain_cells 0
foreach port [get_ports -filter "direction==input"] {
    set name [get_name $port]
    if {$name in {clk lite_clk scan_en}} {
        continue
    }
    set loads [lmap iterm [[[$block findBTerm $name] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::warn FLW 115 "input $name has no port buffer of its own, left to the hold repair"
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    set input [sta::find_pin "[$buffer getName]/A"]
    lassign [$buffer getLocation] x y
    incr chain_cells [hold_chain [get_nets -of_objects $input] $input {*}[$buffer getLocation]]
}
lassign [boundary_chains $block [early_boundary $block $early_set]] boundary_nets boundary_cells
incr chain_cells $boundary_cells
estimate_parasitics -placement
utl::info FLW 116 "$chain_cells delay cells at the inputs and where the early cone meets the band ($boundary_cells cells on $boundary_nets nets)"
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose

# What the chains and the hold repair leave is mostly scan hops, a chain's
# step out of the early segment into the band, where the early register's
# output also drives a stream output with a few picoseconds of setup, so the
# repair would not delay it (g_column[2].u_column_port/landed_data[112] at
# -167.7 ps at SS through the whole repair). Such pins get chains of their
# own.
utl::info FLW 117 "[endpoint_chains 20] delay cells at endpoints left short of hold"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_SL]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results at SS and FF
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
global_connect

save_stage cts
