# Functional mode

set here [file dirname [info script]]

# clocks
set clk_period 9.615
set pclk_period 20.0
source $here/clocks.tcl

# In the functional mode scan and test controls are tied low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ports and crossings
set hit_budget 3.8
set out_budget 4.8
set apb_budget 9.0
source $here/ports.tcl
source $here/crossings.tcl

# Scan ports keep their shift budget, so that they are timed ports in every mode.
set scan_budget 9.0
source $here/scan.tcl

# Scan data ports carry no data while scan_en is 0.
set_false_path -from [get_ports scan_in*]

# Scan outputs carry no data while scan_en is 0.
set_false_path -to [get_ports scan_out*]
