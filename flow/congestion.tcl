# Congestion after placement

set stage_input 3_place.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal met1-met4 -clock met1-met4

# Route globally once, without repair, to read the congestion
set_route_capacity
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $layout_dir/3_place_congestion.rpt -verbose
