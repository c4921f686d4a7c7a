# Clock tree

set stage_input 3_place.odb
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met1-met4
set_placement_padding -masters $tie_master -left 1 -right 1

# Find the lane stripes
# The stripes divide the core into equal horizontal bands, lane 0 at the north, as the floorplan
# laid them out.
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {lane\\?\[?(\d+)} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
set core [$block getCoreArea]
set stripe_height [expr {[$core dy] / $lanes}]
proc stripe_of {y} {
  global core stripe_height lanes
  return [expr {min($lanes - 1, max(0, int(([$core yMax] - $y) / $stripe_height)))}]
}

# Sort the sinks of the core clock's root net by stripe
# Sinks are the clock pins of registers, clock gates and SRAMs that hang on the port's net.
set root_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend sinks [stripe_of $y] [list $iterm $x $y]
}

# Build the trunk
# A root buffer sits under the clock pin at the north centre. One branch buffer for each stripe
# sits at the middle of the stripe's sinks, and every sink moves to the branch of its stripe. The
# tree builder then buffers the trunk and each branch, and balances the branches and the gated
# nets behind them as one tree.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_master [$db findMaster ${cell_prefix}clkbuf_16]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 4 * [[$trunk_master getSite] getHeight]}]
set root [odb::dbInst_create $block $trunk_master clock_trunk_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $root_net
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$root findITerm X] connect $trunk_net
set trunk_cells [list [$root getName]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $sinks $lane]} { continue }
  set x_sum 0.0
  set y_sum 0.0
  set members [dict get $sinks $lane]
  foreach member $members {
    set x_sum [expr {$x_sum + [lindex $member 1]}]
    set y_sum [expr {$y_sum + [lindex $member 2]}]
  }
  set branch_x [expr {round($x_sum / [llength $members])}]
  set branch_y [expr {round($y_sum / [llength $members])}]
  set branch [odb::dbInst_create $block $trunk_master clock_branch_buffer_lane$lane]
  $branch setLocation $branch_x $branch_y
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $trunk_net
  set branch_net [odb::dbNet_create $block clock_branch_lane$lane]
  $branch_net setSigType CLOCK
  [$branch findITerm X] connect $branch_net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $branch_net
  }
  lappend trunk_cells [$branch getName]
  puts [format "cts: branch of stripe %d at %.1f %.1f with %d sinks" $lane \
    [ord::dbu_to_microns $branch_x] [ord::dbu_to_microns $branch_y] [llength $members]]
}
global_connect
detailed_placement
set_dont_touch $trunk_cells

# Build and balance the tree
# Leaf clusters stay within 100 um and drive at most 24 pins, so that each stripe gets its own
# leaves; the upper levels use the strongest buffers to keep the levels few.
clock_tree_synthesis -root_buf ${cell_prefix}clkbuf_16 \
  -buf_list [list ${cell_prefix}clkbuf_8 ${cell_prefix}clkbuf_16] \
  -sink_clustering_size 24 -sink_clustering_max_diameter 100 {*}[expr {[info exists ::env(LAYOUT_CTS_ARGS)] ? $::env(LAYOUT_CTS_ARGS) : ""}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Read the constraints again now that the tree stands
# Port budgets count from the mean clock arrival at the registers, which the constraints can only
# find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack
report_checks -path_delay min -group_path_count 5 -sort_by_slack
report_design_area

write_db $layout_dir/4_cts.odb
