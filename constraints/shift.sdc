# Scan shift mode

set here [file dirname [info script]]

# clocks
set clk_period 40.0
set pclk_period 40.0
source $here/clocks.tcl

# In the shift mode scan_en and test_mode are tied high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ports and crossings
set hit_budget 9.0
set out_budget 9.0
set apb_budget 9.0
set scan_budget 9.0
source $here/ports.tcl
source $here/crossings.tcl
source $here/scan.tcl
