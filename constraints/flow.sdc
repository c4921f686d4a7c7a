# Layout constraints

set here [file dirname [info script]]

# clocks
set clk_period 9.615
set pclk_period 20.0
source $here/clocks.tcl

# ports and crossings
set hit_budget 3.8
set out_budget 4.8
set apb_budget 9.0
source $here/ports.tcl
source $here/crossings.tcl

# Shift allows 9 ns of 40 at the scan ports. Time them at the functional clocks with 4 ns,
# which is stricter, so that they are repaired for hold without a second mode.
set scan_budget 4.0
source $here/scan.tcl

# scan_en and test_mode are left free here, so that shift paths get hold repair. Both are static
# in every signed-off mode, so time them as plain core inputs to bound their trees.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
