# Clock report

set stage_input $::env(LAYOUT_STAGE).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner [lindex [dict keys $corner_libs] 0]
set_propagated_clock [all_clocks]

# Take extracted parasitics where they exist, else estimate from the routes or the placement
set spef $layout_dir/$::env(LAYOUT_STAGE).$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set source "extracted"
} elseif {[string match 5_* $::env(LAYOUT_STAGE)]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement"
}

# Time the tree itself, without the on-chip variation derates
unset_timing_derate
puts "clock report: $::env(LAYOUT_STAGE), corner $corner, parasitics from $source, no derates"

# Collect the clock pin arrivals of a clock's registers and macros
proc clock_arrivals {clock_name} {
  set flops {}
  set macros {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || [get_property $pin clocks] eq ""} { continue }
      if {[get_property $cell ref_name] in $::sram_masters} {
        dict set macros [get_full_name $pin] $arrival
      } else {
        dict set flops [get_full_name $pin] $arrival
      }
    }
  }
  return [list $flops $macros]
}

proc summary {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Find the registers on port paths
proc port_registers {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {![get_property $pin is_port]} { lappend cells [get_full_name [get_property $pin instance]] }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {![get_property $pin is_port]} { lappend cells [get_full_name [get_property $pin instance]] }
    }
  }
  return [lsort -unique $cells]
}

set port_groups [dict create \
  clk [list [get_ports {hit_valid* hit_data* out_ready}] [get_ports {hit_ready* out_valid out_data*}]] \
  pclk [list [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
    [get_ports {apb_prdata* apb_pready apb_pslverr irq}]]]

# Report each clock
set failures 0
foreach clock_name {clk pclk} {
  set period [get_property [get_clocks $clock_name] period]
  lassign [clock_arrivals $clock_name] flops macros
  lassign [summary $flops] count earliest latest mean
  puts [format "clock report: %s registers %d, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock_name $count $earliest $latest $mean [expr {$latest - $earliest}]]
  if {[dict size $macros]} {
    lassign [summary $macros] macro_count macro_earliest macro_latest
    puts [format "clock report: %s macro clock pins %d, %.3f to %.3f ns, %+.3f to %+.3f ns from the registers' mean" \
      $clock_name $macro_count $macro_earliest $macro_latest [expr {$macro_earliest - $mean}] [expr {$macro_latest - $mean}]]
  }

  # Hold the port registers to the window around the mean
  set window [expr {max(0.02 * $period, 0.3)}]
  set worst 0.0
  set worst_pin ""
  set spread {}
  foreach cell [port_registers {*}[dict get $port_groups $clock_name]] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_clock"] {
      set name [get_full_name $pin]
      if {[dict exists $flops $name]} {
        set offset [expr {[dict get $flops $name] - $mean}]
      } elseif {[dict exists $macros $name]} {
        set offset [expr {[dict get $macros $name] - $mean}]
      } else {
        continue
      }
      lappend spread $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $name
      }
    }
  }
  set verdict [expr {abs($worst) <= $window ? "within" : "OUTSIDE"}]
  if {$verdict ne "within"} { incr failures }
  puts [format "clock report: %s port registers %d, %+.3f to %+.3f ns from the mean, worst %s (%+.3f), %s the %.3f ns window" \
    $clock_name [llength $spread] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $worst_pin $worst \
    $verdict $window]
}

# Report the arrivals by lane and unit
set groups {}
dict for {pin arrival} [lindex [clock_arrivals clk] 0] {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.(u_\w+)} $pin -> lane unit]} {
    set key "lane $lane $unit"
  } elseif {[regexp {^g_lane\[(\d+)\]} $pin -> lane]} {
    set key "lane $lane"
  } elseif {[regexp {^(spare_[a-z]+\d*)_} $pin -> cluster]} {
    set key $cluster
  } else {
    set key [lindex [split $pin .] 0]
  }
  dict lappend groups $key $arrival
}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts [format "clock report:   %-28s %6d registers, %.3f to %.3f ns" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "clock report: $failures clocks with port registers outside the window"
