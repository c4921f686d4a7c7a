# Clock tree construction

# Halve a set of loads along the longer side of its box until each part holds no more than the
# limit and spans no more than the span (in database units, 0 for none). Loads are {iterm x y}.
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && ($span == 0 || [llength $loads] == 1 || max($width, $height) <= $span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit $span] [split_loads [lrange $sorted $half end] $limit $span]]
}

proc centre_of {loads} {
  set count [llength $loads]
  set x [expr {round([tcl::mathop::+ 0 {*}[lmap load $loads {lindex $load 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ 0 {*}[lmap load $loads {lindex $load 2}]] / double($count))}]
  return [list $x $y]
}

proc load_of {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a group of loads onto the output of a new or reused driver
proc drive_group {inst output_pin net_name group} {
  set block [ord::get_db_block]
  set net [[$inst findITerm $output_pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${net_name}_net]
    $net setSigType CLOCK
    [$inst findITerm $output_pin] connect $net
  }
  foreach load $group {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lassign [centre_of $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_tree_cells $inst
  lappend ::clock_tree_nets $net
}

# Split loads by lane stripe, or by half stripe west and east of the core's centre, then halve
# them to the limit
proc group_loads {loads limit {span 0} {halves 0}} {
  set by_stripe {}
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach load $loads {
    set key [stripe_of [lindex $load 2]]
    if {$halves} {
      append key [expr {[lindex $load 1] < $middle ? "west" : "east"}]
    }
    dict lappend by_stripe $key $load
  }
  set groups {}
  dict for {stripe members} $by_stripe {
    lappend groups {*}[split_loads $members $limit $span]
  }
  return $groups
}

# Drive every group with a new buffer, and return the buffers' inputs as the loads of the next level
proc buffer_level {loads limit span prefix {halves 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set inputs {}
  foreach group [group_loads $loads $limit $span $halves] {
    set name ${prefix}_$::clock_tree_count
    incr ::clock_tree_count
    set inst [odb::dbInst_create $block $master $name]
    drive_group $inst X $name $group
    lappend inputs [load_of [$inst findITerm A]]
  }
  return $inputs
}

# Put a macro clock pin behind a delay cell of its own
# The delay cell sits beside the pin and is a load of the leaf level, so the macro is clocked later
# than the registers of that level, which capture its read data, by the cell's delay.
proc delay_macro_clock {iterm prefix} {
  set block [ord::get_db_block]
  set name ${prefix}_macro_delay_$::clock_tree_count
  incr ::clock_tree_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_delay_cell] $name]
  drive_group $inst X $name [list [load_of $iterm]]
  return [load_of [$inst findITerm A]]
}

# Give the fanout and span limits of the drivers of a level
# Leaves and the level above them are also held to a span, so that sparse registers get short
# nets; higher levels are held to a fanout alone.
proc level_limits {level {gate 0}} {
  set fanout [expr {$level > 0 ? $::branch_fanout : $gate ? $::gate_fanout : $::leaf_fanout}]
  set span [expr {$level < [llength $::clock_spans] ? [ord::microns_to_dbu [lindex $::clock_spans $level]] : 0}]
  return [list $fanout $span]
}

# Restructure what a net drives into levels of equal depth
# Flop and macro clock pins are level 0. A clock gate is copied for each group of its own loads.
# The gate cell is too weak to drive a group with a sharp edge, so each copy drives one buffer
# beside it, which takes the group, and the copy joins the level above that buffer. Lower levels are buffered up to the deepest, and the loads of that level are returned.
proc level_loads {net prefix} {
  set levels {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [level_loads [[$inst findITerm GCLK] getNet] $prefix] level loads
      lassign [level_limits $level 1] limit span
      set inputs {}
      foreach pin {GATE SCE} {
        dict set inputs $pin [[$inst findITerm $pin] getNet]
      }
      set gate_master [[ord::get_db] findMaster $::clock_gate_cell]
      set copy 0
      foreach group [group_loads $loads $limit $span] {
        if {$copy == 0} {
          set gate $inst
          $gate swapMaster $gate_master
        } else {
          set gate [odb::dbInst_create [ord::get_db_block] $gate_master [$inst getName]_copy$copy]
          [$gate findITerm CLK] connect $net
          dict for {pin input} $inputs {
            [$gate findITerm $pin] connect $input
          }
        }
        set buffer [lindex [buffer_level $group [llength $group] 0 ${prefix}_gate_level$level] 0]
        drive_group $gate GCLK [[[$inst findITerm GCLK] getNet] getName]_copy$copy [list $buffer]
        dict lappend levels [expr {$level + 2}] [load_of [$gate findITerm CLK]]
        incr copy
      }
      if {$copy > 1} {
        puts [format "clock tree: %s copied to %d gates" [$inst getName] $copy]
      }
    } elseif {[[$inst getMaster] isBlock] && $::macro_delay_cell ne ""} {
      dict lappend levels 0 [delay_macro_clock $iterm $prefix]
    } else {
      dict lappend levels 0 [load_of $iterm]
    }
  }
  set top [tcl::mathfunc::max {*}[dict keys $levels]]
  for {set level 0} {$level < $top} {incr level} {
    if {![dict exists $levels $level]} { continue }
    lassign [level_limits $level] limit span
    foreach load [buffer_level [dict get $levels $level] $limit $span ${prefix}_level$level] {
      dict lappend levels [expr {$level + 1}] $load
    }
  }
  return [list $top [dict get $levels $top]]
}

# Build the whole tree of a clock port
# The levels above the gates are buffered per half stripe until each half holds no more than
# one buffer's loads. The trunk then takes a buffer for each half stripe, one branch for each
# stripe over its two halves, and a root buffer under the pin that drives the branches.
proc build_clock_tree {port prefix} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign [level_loads $net $prefix] level loads
  # A clock whose registers hang on its port without a gate has its leaves built here, so the
  # level's span holds here too: without it the leaves of pclk spanned up to 470 um, and one
  # left 192 ps of clock slew at tt.
  while {1} {
    set counts {}
    foreach load $loads {
      dict incr counts [stripe_of [lindex $load 2]][expr {[lindex $load 1] < $::core_middle ? "west" : "east"}]
    }
    if {[tcl::mathfunc::max {*}[dict values $counts]] <= $::branch_fanout} { break }
    set loads [buffer_level $loads $::branch_fanout [lindex [level_limits $level] 1] ${prefix}_level$level 1]
    incr level
  }
  set halves [buffer_level $loads [llength $loads] 0 ${prefix}_half 1]
  set branches [buffer_level $halves [llength $halves] 0 ${prefix}_branch]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set root [odb::dbInst_create $block $master ${prefix}_root]
  set root_net [odb::dbNet_create $block ${prefix}_root_net]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net
  foreach load $branches {
    [lindex $load 0] connect $root_net
  }
  [$root findITerm A] connect $net
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 4 * 2720}]
  $root setPlacementStatus PLACED
  lappend ::clock_tree_cells $root
  lappend ::clock_tree_nets $root_net
  puts [format "clock tree: %s has %d levels below its root, %d branches and %d half stripes" $port [expr {$level + 3}] \
    [llength $branches] [llength $halves]]
}

# Balance the tree by the sizes of its cells
# Working up from the leaves, the children of each driver are timed from their inputs to the
# latest register below them. Each child that is faster than its slowest sibling by more than
# the tolerance takes the size, and where that is not enough the delay cell ahead of it, that
# brings it nearest the slowest and no later than the tolerance past it. Leaves and gates keep
# their size and other buffers go no smaller than clkbuf_8, so that the clock slew stays sharp. The registers' latest arrival stays where the tree's slowest branch puts it. Macro
# clock pins are left out, since their delay cells are meant to make them late.
proc clock_input_pin {inst} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$name]
    if {[llength $pin]} { return $pin }
  }
  return ""
}

proc clock_latency {name {from ""}} {
  global tree_sinks
  if {$from eq ""} { set from $name }
  set start [get_property [clock_input_pin [[ord::get_db_block] findInst $from]] arrival_max_rise]
  set latest $start
  foreach pin [dict get $tree_sinks $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9 && $arrival > $latest} { set latest $arrival }
  }
  return [expr {$latest - $start}]
}

# Give a cell of the tree the smaller size of its own kind that brings its latency nearest the
# target, no later than the tolerance past it, and return the gap that is left
proc balance_size {inst families target tolerance {from ""}} {
  set kid [$inst getName]
  set master [[$inst getMaster] getName]
  set gap [expr {$target - [clock_latency $kid $from]}]
  foreach family $families {
    set index [lsearch -exact $family $master]
    if {$index < 0} { continue }
    set best $master
    foreach smaller [lrange $family $index+1 end] {
      replace_cell [get_cells $kid] $smaller
      set trial [expr {$target - [clock_latency $kid $from]}]
      if {$trial < -$tolerance} { break }
      if {abs($trial) < abs($gap)} {
        set best $smaller
        set gap $trial
      }
    }
    replace_cell [get_cells $kid] $best
  }
  return $gap
}

# Put a delay cell ahead of a cell of the tree where sizes leave too large a gap
# Each delay cell is tried with the sizes of the cell behind it, and the nearest fit is kept.
proc balance_pad {inst families target tolerance gap} {
  set block [ord::get_db_block]
  set kid [$inst getName]
  set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
  set parent [$input getNet]
  set original [[$inst getMaster] getName]
  set largest $original
  foreach family $families {
    if {$original in $family} { set largest [lindex $family 0] }
  }
  set name ${::clock_pad_prefix}_$::clock_pads
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_pad_cells 0]] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$pad findITerm A] connect $parent
  [$pad findITerm X] connect $net
  $input disconnect
  $input connect $net
  $pad setLocation {*}[lrange [load_of $input] 1 2]
  $pad setPlacementStatus PLACED
  set best_cell ""
  set best_master $original
  set best_gap $gap
  foreach cell $::clock_pad_cells {
    replace_cell [get_cells $name] $cell
    replace_cell [get_cells $kid] $largest
    set trial [balance_size $inst $families $target $tolerance $name]
    if {$trial >= -$tolerance && abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_master [[$inst getMaster] getName]
      set best_gap $trial
    }
  }
  if {$best_cell eq ""} {
    $input disconnect
    $input connect $parent
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    replace_cell [get_cells $kid] $best_master
    return $gap
  }
  replace_cell [get_cells $name] $best_cell
  replace_cell [get_cells $kid] $best_master
  lappend ::clock_tree_cells $pad
  lappend ::clock_tree_nets $net
  incr ::clock_pads
  return $best_gap
}

proc balance_clock_tree {tolerance} {
  global tree_sinks
  set families [list [lmap size {16 8} {format ${::cell_prefix}clkbuf_%d $size}]]
  set names {}
  foreach inst $::clock_tree_cells {
    dict set names [$inst getName] $inst
  }

  # Find each cell's children and the registers below it
  set children {}
  set height {}
  set tree_sinks {}
  proc visit {name} {
    upvar names names children children height height tree_sinks tree_sinks
    if {[dict exists $height $name]} { return [dict get $height $name] }
    set inst [dict get $names $name]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    set kids {}
    set sinks {}
    set level 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [[$iterm getInst] getName]
      if {[dict exists $names $load]} {
        lappend kids $load
        set level [expr {max($level, [visit $load] + 1)}]
        lappend sinks {*}[dict get $tree_sinks $load]
      } elseif {![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks [get_pins [get_full_name [get_cells $load]]/[[$iterm getMTerm] getName]]
      }
    }
    dict set children $name $kids
    dict set height $name $level
    dict set tree_sinks $name $sinks
    return $level
  }
  dict for {name inst} $names {
    visit $name
  }

  # Balance the children of each driver, lowest drivers first
  set resized 0
  set masters {}
  dict for {name inst} $names {
    dict set masters $name [[$inst getMaster] getName]
  }
  foreach name [lsort -command [list apply {{height a b} {expr {[dict get $height $a] - [dict get $height $b]}}} $height] [dict keys $names]] {
    set kids [dict get $children $name]
    if {[llength $kids] < 2} { continue }
    set latencies {}
    foreach kid $kids {
      if {[llength [dict get $tree_sinks $kid]]} {
        dict set latencies $kid [clock_latency $kid]
      }
    }
    if {[dict size $latencies] < 2} { continue }
    set target [tcl::mathfunc::max {*}[dict values $latencies]]
    if {[info exists ::env(CLOCK_DEBUG)] && [dict get $height $name] >= 3} {
      puts "balance $name height [dict get $height $name]: [lmap {k v} $latencies {format %.3f $v}]"
    }
    dict for {kid latency} $latencies {
      if {$latency >= $target - $tolerance} { continue }
      set inst [dict get $names $kid]
      set sizes [expr {[dict get $height $kid] > 0 ? $families : {}}]
      set gap [balance_size $inst $sizes $target $tolerance]
      if {$gap > $::clock_pad_threshold} {
        set gap [balance_pad $inst $sizes $target $tolerance $gap]
      }
      if {[[$inst getMaster] getName] ne [dict get $masters $kid]} { incr resized }
    }
  }
  puts "clock tree: $resized cells made smaller and $::clock_pads delay cells put in to balance the tree"
  if {[info exists ::env(CLOCK_DEBUG)]} {
    set rows {}
    dict for {name kids} $children {
      set values {}
      foreach kid $kids {
        if {[llength [dict get $tree_sinks $kid]]} { lappend values [clock_latency $kid] }
      }
      if {[llength $values] < 2} continue
      lappend rows [list $name [dict get $height $name] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [lmap v $values {format %.3f $v}] [lmap kid $kids {[[dict get $names $kid] getMaster] getName}]]
    }
    foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 15] { puts "after $row" }
  }
}

# Find the cells of the built trees from the clock ports down to the registers and macros
proc find_clock_tree_cells {ports} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set frontier [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![regexp {__(clkbuf|clkdlybuf4s|sdlclkp)} [[$inst getMaster] getName]]} { continue }
        if {$inst in $cells} { continue }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $cells $nets]
}
