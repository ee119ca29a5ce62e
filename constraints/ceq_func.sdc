# ceq_top functional mode

# Clocks
# aclk rises on every second clk edge, so both start at time zero and every path between them is timed.
create_clock -name clk -period 11.111 [get_ports clk]
create_clock -name aclk -period 22.222 [get_ports aclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test ports
# Functional mode holds the test controls inactive.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(CEQ_SCAN_ENABLE_FREE)] || !$::env(CEQ_SCAN_ENABLE_FREE)} {
  # Scan enable is held low here but left free in the physical flow, so that hold on the shift paths is repaired too.
  set_case_analysis 0 [get_ports scan_en]
}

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

# Synchronizer, west
set sync_inputs [get_ports {sync_valid sync_sof sync_i[*] sync_q[*]}]
set_input_delay {*}$core_clock -max 4.4 $sync_inputs
set_input_delay {*}$core_clock -min 0.0 $sync_inputs
set_output_delay {*}$core_clock -max 4.4 [get_ports sync_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sync_ready]

# DFT engine, west
set dft_inputs [get_ports {tap_ready dft_valid dft_data[*] dft_kind[*] dft_last}]
set dft_outputs [get_ports {tap_valid tap_data[*] tap_kind tap_last dft_ready}]
set_input_delay {*}$core_clock -max 5.0 $dft_inputs
set_input_delay {*}$core_clock -min 0.0 $dft_inputs
set_output_delay {*}$core_clock -max 5.0 $dft_outputs
set_output_delay {*}$core_clock -min 0.0 $dft_outputs

# Demapper, east
set_input_delay {*}$core_clock -max 5.5 [get_ports sym_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports sym_ready]
set sym_outputs [get_ports {sym_valid sym_data[*] sym_csi[*] sym_last}]
set_output_delay {*}$core_clock -max 5.5 $sym_outputs
set_output_delay {*}$core_clock -min 0.0 $sym_outputs

# AXI4-Lite, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 8.9 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.9 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan ports
set_input_delay {*}$core_clock -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
if {[info exists ::env(CEQ_SCAN_ENABLE_FREE)] && $::env(CEQ_SCAN_ENABLE_FREE)} {
  set_input_delay {*}$core_clock -max 5.0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}

# Resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock aclk 0.0 [get_ports aresetn]
# rst_n and aresetn are asserted asynchronously and reach only the first stage of their synchronizers.
# A bound of half a core period keeps the wire to that stage short.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n aresetn}]
# Hold is not checked on these asynchronous inputs.
set_false_path -hold -from [get_ports {rst_n aresetn}]
