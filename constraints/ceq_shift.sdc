# ceq_top scan shift mode

# Clocks
# Both clock ports shift at 25 MHz, aligned at time zero, with lockup latches where a chain changes clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test ports
# Shift mode bypasses the reset synchronizers, holds the SRAMs disabled and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Board loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Scan ports
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets, against the shift clocks
set core_inputs [get_ports {sync_valid sync_sof sync_i[*] sync_q[*] tap_ready dft_valid dft_data[*] dft_kind[*] dft_last sym_ready}]
set core_outputs [get_ports {sync_ready tap_valid tap_data[*] tap_kind tap_last dft_ready sym_valid sym_data[*] sym_csi[*] sym_last}]
set_input_delay {*}$core_clock -max 5.5 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 5.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 8.9 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.9 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Resets
# The tester holds both resets inactive while it shifts. With test_mode high they bypass the synchronizers
# and reach every flop, so they are held by case analysis here and timed as asynchronous inputs in func.
set_case_analysis 1 [get_ports {rst_n aresetn}]
