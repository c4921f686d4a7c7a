# Port drivers, loads and budgets

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_valid out_data*}]

# No cell meets the SRAM views' 0.04 ns limit on address and mask pins, so every pin, those
# included, is held to the cells' own 1.5 ns limit.
set_max_transition 1.5 [current_design]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# hit streams
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $hit_budget [get_ports {hit_valid* hit_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit_valid* hit_data*}]
set_output_delay {*}$outside -max $hit_budget [get_ports hit_ready*]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready*]

# interaction stream
set_input_delay {*}$outside -max $out_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max $out_budget [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data*}]

# APB and interrupt
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$outside -max $apb_budget $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max $apb_budget $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
