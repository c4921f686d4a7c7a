# Synthesis of czt_recon

array set setting $argv
set out $setting(out)
set_thread_count $setting(threads)

# read the cell and macro views
read_liberty $setting(cell_lib)
foreach lib $setting(macro_libs) {
  read_liberty $lib
}
read_lef $setting(tech_lef)

# Bar the kit's probe and power-domain cells, latches and delay cells, and every flop but the plain,
# reset and set flops, so that the layout can swap each flop one to one for its scan twin.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp*
  sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dl*
}

# Keep every register of the RTL under its own name and polarity, so that the register-level
# checks can pair them, and keep constant or duplicate registers the metal-only respin relies on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL
set list [open $setting(files)]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top czt_recon -parameter LANES=$setting(lanes) {*}$files
read_sdc -read_dir /opt/signoff $setting(sdc)

# keep the clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Keep what the metal-only respin changes: the ranking stage's adjacency and shared flags and
# the commit loop's shared flags, which nothing reads before the respin, and the loop's row and
# column pick nets, which the respin taps.
set respin_registers [get_cells -hierarchical {*u_rank.anode_adjacent_row* *u_rank.cathode_shared_column* *u_loop.cathode_shared*}]
set respin_nets [get_nets -hierarchical {*u_loop.row_pick* *u_loop.col_pick*}]
puts "keeping [llength $respin_registers] respin registers and [llength $respin_nets] pick nets"
if {![llength $respin_registers] || ![llength $respin_nets]} {
  error "the commit loop's respin registers or pick nets are missing"
}
set_dont_touch $respin_registers
set_dont_touch $respin_nets

# build
synthesize -stages $out/stages

# write the netlist and reports
write_netlist $out/czt_recon.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_results > $out/results.rpt
write_register_record $out/registers.tsv
