# sce_tile scan shift mode (ps, fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Scan shift mode holds the scan enable high throughout.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port
set inputs [get_ports {instr_in[*] block_in[*] result_in[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# position straps
# The straps are tied to constants at the top and never switch. They keep an
# input delay for the timer's checks, a bound of one cycle and no hold check.
set straps [get_ports {tile_row[*] tile_col[*]}]
set_input_delay {*}$outside 0 $straps
set_max_delay 10000 -ignore_clock_latency -from $straps
set_false_path -hold -from $straps
