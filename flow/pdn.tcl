# Power grid

set stage_input 1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Connect the supply pins of cells and SRAMs
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# Estimate the supply current
# The fast corner bounds the typical power from above. Cell power at this stage has no wires or
# clock tree, so it is doubled; each SRAM is taken at its Liberty power plus 6 mW.
set supply 1.8
set drop_limit [expr {0.03 * $supply}]
set corner [sta::find_corner fast]
set sram_extra 0.006
set groups [sta::design_power $corner]
set cell_power [expr {2.0 * ([lindex $groups 3] - [lindex $groups 19])}]
set sram_current {}
set sram_power 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set power [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3] + $sram_extra}]
  dict set sram_current [$inst getName] [expr {$power / $supply}]
  set sram_power [expr {$sram_power + $power}]
}
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set cell_density [expr {$cell_power / $supply / ($core_width * $core_height)}]
puts [format "pdn: cells %.1f mW, SRAMs %.1f mW, supply current %.1f mA" \
  [expr {1e3 * $cell_power}] [expr {1e3 * $sram_power}] [expr {1e3 * ($cell_power + $sram_power) / $supply}]]

# Find the densest horizontal stripe, through a row of SRAMs
set density $cell_density
foreach {name current} $sram_current {
  set box [[$block findInst $name] getBBox]
  set stripe_current [expr {$cell_density * $core_width * [ord::dbu_to_microns [$box dy]]}]
  foreach {other other_current} $sram_current {
    set other_box [[$block findInst $other] getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set stripe_current [expr {$stripe_current + $other_current}]
    }
  }
  set density [expr {max($density, $stripe_current / ($core_width * [ord::dbu_to_microns [$box dy]]))}]
}
puts [format "pdn: current density %.3g A/um2 on average, %.3g A/um2 in the densest SRAM row" \
  [expr {$cell_density + [tcl::mathop::+ {*}[dict values $sram_current]] / ($core_width * $core_height)}] $density]

# Size the met5 straps
# Each met5 strap is fed at its east end alone, since the digitizer interface abuts the west edge
# and the chip's grid cannot reach the strap ends there. A strap carries the current of a stripe
# one pitch high, so its drop at the west end is density * pitch * (sheet / width) *
# core_width^2 / 2. The pitch gives every SRAM three straps of each net over its supply pins; the
# width then meets 60% of the drop limit. The rest is left for met4, the vias and the met1 rails.
set sram_pin_span 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_pin_span [expr {min($sram_pin_span, [ord::dbu_to_microns [[$inst getBBox] dy]] - 10.0)}]
  }
}
set met5 [$tech findLayer met5]
set met5_pitch_grid [ord::dbu_to_microns [$met5 getPitch]]
set met5_pitch [expr {$met5_pitch_grid * floor($sram_pin_span / 3.0 / $met5_pitch_grid)}]
set met5_sheet [$met5 getResistance]
set met5_drop [expr {0.6 * $drop_limit}]
set met5_width [expr {$density * $met5_pitch * $met5_sheet * $core_width * $core_width / (2.0 * $met5_drop)}]
set met5_width [expr {max([ord::dbu_to_microns [$met5 getWidth]], 0.1 * ceil(10.0 * $met5_width))}]

# Place the met4 straps in the channels between the macro columns
# Each met4 strap joins the met1 rails through a stack of vias on every row, and each stack takes
# met2 and met3 tracks from the signal routes. Straps on a regular pitch crossed the logic bands
# just below the macros' pin edges, where every horizontal wire to the pins passes, and global
# routing overflowed along those strap columns. A pair of straps therefore runs in each channel
# between two macro columns and at each side of the core, where the wires run along the straps.
# The width takes one via4 from met5.
set met4 [$tech findLayer met4]
set met4_width 1.2
set met4_gap 4.0
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $columns] && $x0 <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
  } else {
    lappend columns [list $x0 $x1]
  }
}
set channel_start $core_left
set strap_centres {}
foreach column [concat $columns [list [list [expr {$core_left + $core_width}] {}]]] {
  lassign $column x0 x1
  lappend strap_centres [expr {0.5 * ($channel_start + $x0)}]
  set channel_start $x1
}
set met4_pitch 0.0
foreach left [lrange $strap_centres 0 end-1] right [lrange $strap_centres 1 end] {
  set met4_pitch [expr {max($met4_pitch, $right - $left)}]
}
puts "pdn: met4 strap pairs at x = [join [lmap centre $strap_centres {format %.1f $centre}] {, }] um"

# Estimate the drop of the met4 straps and the rails
# Each rail is fed at both ends of its longest run between two strap pairs.
set met4_sheet [$met4 getResistance]
set met4_drop [expr {$density * $met4_pitch * $met4_sheet / $met4_width * $met5_pitch * $met5_pitch / 8.0}]
set rail_width 0.48
set rail_sheet [[$tech findLayer met1] getResistance]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rail_drop [expr {$cell_density * $row_height * $rail_sheet / $rail_width * $met4_pitch * $met4_pitch / 8.0}]
set met5_drop_estimate [expr {$density * $met5_pitch * $met5_sheet / $met5_width * $core_width * $core_width / 2.0}]
set met4_tracks [expr {100.0 * [llength $strap_centres] * 2 * ($met4_width + 2 * [ord::dbu_to_microns [$met4 getSpacing]]) / $core_width}]
puts [format "pdn: met5 straps %.2f um every %.1f um, met4 strap pairs of %.2f um at most %.1f um apart (%.1f%% of met4 tracks)" \
  $met5_width $met5_pitch $met4_width $met4_pitch $met4_tracks]
puts [format "pdn: estimated drop %.1f mV on met5, %.2f mV on met4, %.2f mV on the rails, limit %.1f mV" \
  [expr {1e3 * $met5_drop_estimate}] [expr {1e3 * $met4_drop}] [expr {1e3 * $rail_drop}] [expr {1e3 * $drop_limit}]]

# Build the core grid
# The strap ends on the die edges are the block's supply pins.
define_pdn_grid -name core -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
foreach centre $strap_centres {
  add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_gap -number_of_straps 1 \
    -offset [expr {$centre - $core_left - $met4_width - 0.5 * $met4_gap}] -pitch $core_width -extend_to_boundary
}
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 4}] -spacing [expr {$met5_pitch / 2 - $met5_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each SRAM's met4 supply ring to the met5 straps that cross it
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Thin the rail stacks of the strap pairs that stand in the lanes' logic bands
# The lanes' data flows west to east past the pairs between the west macro columns and in lane 1's
# gap. A pair has a stack on every rail, each stack's met3 landing takes one or two met3 tracks
# across the column, and global routing ran over on the horizontal gcell edges along both columns.
# At these two pairs each strap therefore keeps the stack of every other rail of its net, the two
# pairs the opposite rails, so that each rail still meets four of the five pairs.
set thinned_pairs [lrange $strap_centres 1 2]
set thinned 0
foreach centre $thinned_pairs parity {1 0} {
  foreach net_name {VPWR VGND} {
    # A stack stays where its rail meets no pair on one side, as in the channels between macros
    set fed_both_sides {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met1"} { continue }
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        if {$x0 >= $centre || $x1 <= $centre} { continue }
        set west 0
        set east 0
        foreach other $strap_centres {
          if {$other < $centre && $other > $x0} { incr west }
          if {$other > $centre && $other < $x1} { incr east }
        }
        if {$west && $east} { lappend fed_both_sides [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
    set stacks [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[[[$box getBlockVia] getBottomLayer] getName] eq "met4"} { continue }
        } elseif {[[$box getTechLayer] getName] ni {met2 met3}} {
          continue
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($x - $centre) > $met4_width + $met4_gap} { continue }
        if {[expr {([$box yMin] + [$box yMax]) / 2}] ni $fed_both_sides} { continue }
        dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] $box
      }
    }
    # A net's rails lie on every other row boundary, so half the boundary's index tells its rails apart
    dict for {y boxes} $stacks {
      set boundary [expr {round(([ord::dbu_to_microns $y] - $core_bottom) / $row_height)}]
      if {($boundary / 2) % 2 == $parity} {
        foreach box $boxes {
          odb::dbSBox_destroy $box
        }
        incr thinned
      }
    }
  }
}
set fed_spans {}
foreach parity {0 1} {
  set fed {}
  foreach centre $strap_centres {
    set position [lsearch -exact $thinned_pairs $centre]
    if {$position < 0 || $position % 2 != $parity} { lappend fed $centre }
  }
  foreach left [lrange $fed 0 end-1] right [lrange $fed 1 end] {
    lappend fed_spans [expr {$right - $left}]
  }
}
set rail_span [tcl::mathfunc::max {*}$fed_spans]
set rail_drop [expr {$cell_density * $row_height * $rail_sheet / $rail_width * $rail_span * $rail_span / 8.0}]
puts [format "pdn: %d rail stacks taken out at the pairs at x = %s um; rails fed at most %.1f um apart, estimated drop %.2f mV on the rails" \
  $thinned [join [lmap centre $thinned_pairs {format %.1f $centre}] {, }] $rail_span [expr {1e3 * $rail_drop}]]
puts [format "pdn: estimated drop %.1f mV in all, limit %.1f mV" \
  [expr {1e3 * ($met5_drop_estimate + $met4_drop + $rail_drop)}] [expr {1e3 * $drop_limit}]]

# Check that every supply shape is joined
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $layout_dir/2_pdn.odb
