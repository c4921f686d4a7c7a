# Clock crossings and asynchronous inputs

# Paths between clk and pclk end in a two-flop synchronizer or in a register that a synchronized
# handshake qualifies, so they carry no setup or hold relation. Bound each to one core cycle
# instead, so that held data settles before its qualifier arrives.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The clocks are asynchronous, so crossings have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets assert asynchronously and are released through reset synchronizers. Bound their
# spread to one core cycle.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
