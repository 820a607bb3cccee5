# sce_array scan shift mode (ps, fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI4-Lite clock
# In shift both clocks run at 10 ns from the tester and rise together.
create_clock -name lite_clk -period 10000 [get_ports lite_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The microcode SRAM has only a typical view, so it gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan shift mode holds the scan enable high throughout.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Shift budgets count from the clock edge at the pin, as in functional
# mode, since the early port registers drive the same pins in both modes.
set at_pin [list -clock clk]
set lite_at_pin [list -clock lite_clk]

# AXI4-Lite ports
set lite_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$lite_at_pin -max 5000 $lite_inputs
set_input_delay {*}$lite_at_pin -min 0 $lite_inputs

set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}$lite_at_pin -max 5000 $lite_outputs
set_output_delay {*}$lite_at_pin -min 0 $lite_outputs

# core ports
set core_inputs [get_ports {rst_n scan_en s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$at_pin -max 5000 $core_inputs
set_input_delay {*}$at_pin -min 0 $core_inputs

set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast irq status[*]}]
set_output_delay {*}$at_pin -max 5000 $core_outputs
set_output_delay {*}$at_pin -min 0 $core_outputs

# scan chains
# Chains 0 to 35 hold core registers and chain 36 the lite_clk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$at_pin -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$at_pin -min 0 [get_ports $core_scan_in]
set_output_delay {*}$at_pin -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$at_pin -min 0 [get_ports $core_scan_out]

set_input_delay {*}$lite_at_pin -max 5000 [get_ports {scan_in[36]}]
set_input_delay {*}$lite_at_pin -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$lite_at_pin -max 5000 [get_ports {scan_out[36]}]
set_output_delay {*}$lite_at_pin -min 0 [get_ports {scan_out[36]}]
