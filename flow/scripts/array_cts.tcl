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

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_net [trunk_buffer clk_trunk_port [$port_box xMin] [expr {[$port_box yMax] + 1350}] $clock_net]
set h_left_x [expr {($west(0) + $west(1)) / 2}]
set h_right_x [expr {($west(2) + $west(3)) / 2}]
set root_net [trunk_buffer clk_trunk_root [expr {($h_left_x + $h_right_x) / 2}] $channel(1) $port_net]
set half_net(0) [trunk_buffer clk_trunk_half_0 $h_left_x $channel(1) $root_net]
set half_net(1) [trunk_buffer clk_trunk_half_1 $h_right_x $channel(1) $root_net]
set pair_y(0) [expr {($pin_y(0) + $pin_y(1)) / 2}]
set pair_y(1) [expr {($pin_y(2) + $pin_y(3)) / 2}]
for {set column 0} {$column < 4} {incr column} {
    set column_net [trunk_buffer clk_trunk_column_$column $west($column) [expr {($pair_y(0) + $pair_y(1)) / 2}] \
        $half_net([expr {$column / 2}])]
    for {set pair 0} {$pair < 2} {incr pair} {
        set pair_net [trunk_buffer clk_trunk_pair_${column}_$pair $west($column) $pair_y($pair) $column_net]
        foreach row [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set leaf_net [trunk_buffer clk_trunk_leaf_${column}_$row $pin_x($column) \
                [expr {$pin_y($row) - 2 * 1350}] $pair_net]
            $tile_pin($column,$row) disconnect
            $tile_pin($column,$row) connect $leaf_net
        }
    }
}

# band taps
# Every other sink of clk hangs on one of two taps behind the trunk's port
# buffer, the clock gates on one and the band's flops on the other, so that
# the gated branches start as early as the flops' own tree. A delay chain on
# the common tap sets the band's arrival once the tree is built.
set tap_x [$port_box xMin]
set tap_y [expr {[$port_box yMax] + 2 * 1350}]
set band_net [trunk_buffer clk_band_tap $tap_x $tap_y $port_net]
set gate_net [trunk_buffer clk_band_gates $tap_x $tap_y $band_net]
set register_net [trunk_buffer clk_band_registers $tap_x $tap_y $band_net]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getName] eq "clk_trunk_port"} {
        continue
    }
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect $gate_net
    } else {
        $iterm connect $register_net
    }
}
global_connect

# band tree
# The band's trees and the gated branches are built from the taps, and the
# lite_clk tree from its port. Clock wires are rated at M5's resistance.
set clock_nets [list clk_band_registers_net clk_band_gates_net lite_clk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets

# Leaf nets of a tree, through its buffers, that clock at least one flop.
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
        } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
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
        if {[get_property [get_cells -of_objects $pin] ref_name] in {sce_tile fakeram_256x128}} {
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
foreach corner $corners {
    report_clock_latency -scenes $corner -include_internal_latency
    report_clock_skew -scenes $corner -include_internal_latency
}
report_worst_slack -max
report_worst_slack -min

# timing repair
# The band's gated and free branches stand up to 300 ps apart, and the
# scan chains hop between them, so hold takes several thousand buffers,
# more than the resizer's default share allows. They add under 1% of area.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 60 -verbose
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
