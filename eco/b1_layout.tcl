# B1 metal-only change

set stage_input 6_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set b1_dir $::env(B1_LAYOUT_DIR)
file mkdir $b1_dir
set_routing_layers -signal met1-met4 -clock met1-met4

# Find an object under its netlist name or with its brackets escaped
proc find_named {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# Record the master, place and orientation of every cell
proc placement {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set placed [placement]

# Read the edit list
set handle [open $::env(B1_EDITS)]
set edits {}
foreach line [split [read $handle] "\n"] {
  if {[llength $line] >= 3} {
    lappend edits [lrange $line 0 2]
  }
}
close $handle
puts "b1: [llength $edits] pin connections in $::env(B1_EDITS)"

# Reconnect the pins
# Spare cells and their tie nets are dont_touch, which odb enforces on every connection change,
# so the flag is cleared on those that the change uses and set again afterwards.
global_route -start_incremental
set touched [dict create]
set released {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    error "b1: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend released $inst
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    if {[$old_net isDoNotTouch]} {
      $old_net setDoNotTouch 0
      lappend released $old_net
    }
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  set net [find_named Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released $net
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach object [lsort -unique $released] {
  $object setDoNotTouch 1
}

# Remove the wires of every net whose pins changed
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "b1: [dict size $touched] nets touched, wires of $destroyed removed"

# Route the touched nets
# The router cures antennas only on a route without violations, so a route that ends with some is
# run again, at most twice.
global_connect
global_route -end_incremental
set drc_report $b1_dir/7_b1_drc.rpt
set route_args [expr {[info exists ::env(B1_ROUTE_ARGS)] ? $::env(B1_ROUTE_ARGS) : ""}]
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_args
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  puts "b1: route round $round, router violations $markers"
  if {$markers == 0} { break }
}

# Count the antenna violations
set antennas [check_antennas]
puts "b1: router violations $markers, antenna violations $antennas"

# Count the spare cells used and left in each cluster
# A gate is used when its output drives a net, a flop when its data no longer comes from the tie.
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_(lane\d+_rank|lane\d+_loop|status))_(.+)_\d+$} [$inst getName] -> cluster _ kind]} {
    continue
  }
  if {$kind in {tie high low}} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[$iterm isOutputSignal] && ![string match *_scan [$net getName]]} { set used 1 }
    if {[[$iterm getMTerm] getName] eq "D" && ![string match *_low [$net getName]]} { set used 1 }
    if {[[$iterm getMTerm] getName] eq "DIODE" && ![string match *_low [$net getName]]} { set used 1 }
  }
  dict incr counts "$cluster $kind [expr {$used ? "used" : "left"}]"
}
foreach key [lsort [dict keys $counts]] {
  puts "b1: [lindex $key 0] [lindex $key 1] [lindex $key 2] [dict get $counts $key]"
}

# Stop if a cell was added, removed, moved or resized
# The change must leave every layer through li1 as it is, so the router's own antenna cure may use
# metal alone.
set changed {}
set after [placement]
dict for {name cell} $placed {
  if {![dict exists $after $name] || [dict get $after $name] ne $cell} { lappend changed $name }
}
dict for {name cell} $after {
  if {![dict exists $placed $name]} { lappend changed $name }
}
if {[llength $changed] > 0} {
  error "b1: [llength $changed] cells added, removed or changed: [lrange [lsort $changed] 0 19]"
}
puts "b1: [dict size $after] cells, none added, removed, moved or resized"

# Write the B1 database, DEF and netlist
write_db $b1_dir/7_b1.odb
write_def $b1_dir/7_b1.def
write_verilog $b1_dir/7_b1.v
