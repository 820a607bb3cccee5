# sce_tile functional mode (ps, fF)

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain ports get 600 ps of the cycle on each side of the channel. The fastest
# launch from a neighbour is its chain register's clock-to-output at FF plus
# the buffered wire across the tile, about 60 ps after its mean clock arrival.
# We assume 40 ps less at our inputs (20 ps of trunk skew between tile pins,
# 20 ps for the spread of chain registers about the mean), and hold our own
# outputs to the full 60 ps. The reset and scan ports come from the band or
# the neighbouring tile in the same way.

# chain, reset and scan inputs
set chain_inputs [get_ports {instr_in[*] block_in[*] result_in[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 600 $chain_inputs
set_input_delay {*}$outside -min 20 $chain_inputs

# chain and scan outputs
set chain_outputs [get_ports {instr_out[*] block_out[*] result_out[*] scan_out[*]}]
set_output_delay {*}$outside -max 600 $chain_outputs
set_output_delay {*}$outside -min -60 $chain_outputs

# position straps
# The straps are tied to constants at the top and never switch. They keep an
# input delay for the timer's checks, a bound of one cycle and no hold check.
set straps [get_ports {tile_row[*] tile_col[*]}]
set_input_delay {*}$outside 0 $straps
set_max_delay 1250 -ignore_clock_latency -from $straps
set_false_path -hold -from $straps
