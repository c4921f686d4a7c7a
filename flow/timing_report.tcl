# Timing on extracted parasitics

set stage_input $::env(LAYOUT_STAGE).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner [lindex [dict keys $corner_libs] 0]
set_propagated_clock [all_clocks]

# Extract with the kit's rules: maximum at the slow corner, minimum at the fast one
set rules [dict get {slow max fast min} $corner]
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef $layout_dir/$::env(LAYOUT_STAGE).$corner.spef
write_spef $spef
read_spef $spef

# Report setup and hold with the constraints' on-chip variation derates
puts "timing report: $::env(LAYOUT_STAGE), corner $corner, extracted with the $rules rules"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack
report_checks -path_delay min -group_path_count 5 -sort_by_slack
