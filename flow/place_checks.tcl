# Supply and constraint checks on the legal placement

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# An unconstrained endpoint, unclocked register or loop stops the flow here rather than at sign-off.
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  utl::error FLW 931 "check_setup found problems, listed in $report"
}
