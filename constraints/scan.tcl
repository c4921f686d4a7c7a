# Scan ports

# Chain 0 holds the pclk flops and chains 1 to 15 the clk flops.
set apb_scan_in [get_ports {scan_in[0]}]
set apb_scan_out [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

# APB chain
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max $scan_budget $apb_scan_in
set_input_delay {*}$outside -min 0.0 $apb_scan_in
set_output_delay {*}$outside -max $scan_budget $apb_scan_out
set_output_delay {*}$outside -min 0.0 $apb_scan_out

# core chains
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
