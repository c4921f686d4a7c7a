# Floorplan

source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# Sort the macros by role and lane
# Instance names carry the lane number and the wrapper's role (hit buffer, FIFO); the gain-and-offset
# and gain-map macros are told apart by their master.
set macros {}
set lanes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {lane\\?\[?(\d+)} $name -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
    if {[string match *512* $master]} {
      set role map
    } elseif {[regexp -nocase {hit} $name]} {
      set role buffer
    } else {
      set role gain
    }
  } else {
    set lane -1
    set role fifo
  }
  lappend macros [list $name $role $lane]
}
set fifos {}
foreach macro $macros {
  if {[lindex $macro 1] eq "fifo"} { lappend fifos [lindex $macro 0] }
}
set fifos [lsort $fifos]
puts "floorplan: $lanes lanes, [llength $macros] macros"
foreach macro [lsort -index 0 $macros] {
  puts [format "  %-40s %-7s lane %d" {*}$macro]
}

# Measure the area that the core must hold
# Flops count at the area of their scan twin, and every spare cluster is counted in advance.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[ord::dbu_to_microns [$twin_master getWidth]] * [ord::dbu_to_microns [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set spare_area 0.0
foreach {kind cells} $spare_clusters {
  set copies [expr {$kind eq "status" ? 1 : $lanes}]
  foreach {cell count} $cells {
    set master [$db findMaster $cell_prefix$cell]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set spare_area [expr {$spare_area + $copies * $count * $area}]
  }
}

# Measure the starting utilization on the fixed outline
# The outline was derived once from the frozen netlist (doc/plan.rst, section Outline). Taps take
# one site in every tap_distance * 2 of each row outside the macros.
set die_width 2886.96
set die_height 2227.68
set margin_x 10.12
set margin_y 10.88
set core_width 2866.72
set core_height 2205.92
set utilization_limit 0.62
set tap_distance 14
foreach library [$db getLibs] {
  if {[$library findSite $site_name] ne "NULL"} { set site [$library findSite $site_name] }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap_width [ord::dbu_to_microns [[$db findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $spare_area + $macro_area + $tap_share * ($core_area - $macro_area)) / $core_area}]
puts [format "floorplan: cells %.0f um2, spares %.0f um2, macros %.0f um2, taps %.2f%% of rows" \
  $cell_area $spare_area $macro_area [expr {100 * $tap_share}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), aspect %.2f, starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_area / 1e6}] [expr {$core_width / $core_height}] [expr {100 * $utilization}]]

# Stop on a netlist that has outgrown the outline
if {$utilization > $utilization_limit} {
  error [format "floorplan: starting utilization %.1f%% is over %.0f%% on the fixed outline" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# Make the outline and rows
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

# Lay the met3 and met4 tracks at the pitch of a wire beside a via
# The kit's track plan spaces met3 at 0.68 um and met4 at 0.92 um, pitches at which vias may land on
# neighbouring tracks side by side, and on met4 also the power grid's via4 to met5. Signals stop at
# met4 and take on these layers only the vias to the layer below or above. A wire of least width
# (0.30 um) at least spacing (0.30 um) from a via's landing of 0.33 um needs 0.615 um, so the tracks
# lie 0.62 um apart, and where two vias would land side by side on neighbouring tracks the detailed
# router keeps them apart, as it does on met1. Global routing had run short on met2 and met4 at the
# macros' corners and pin edges (run record "Global route overflow at lane 1's gap").
set tech [$db getTech]
set upper_pitch 0.62
foreach layer_name {met3 met4} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer_name]]
  make_tracks $layer_name -x_offset [expr {$upper_pitch / 2}] -x_pitch $upper_pitch \
    -y_offset [expr {$upper_pitch / 2}] -y_pitch $upper_pitch
}

# Swap every flop for its scan twin
# A scan flop has two pins more than its twin, so each flop is made anew under its own name with
# its nets, and its SCE pin joins the scan enable. The chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} { continue }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Divide the core into lane stripes
# Each lane is a horizontal stripe of equal height, lane 0 at the north, and its data flows from
# the hit pins at the west to the output stage at the east. The lane's three macros form one row
# along the top of its stripe, except for the last lane, whose row lies along the south edge. Each
# row turns its port 0 edge to the lane's logic band, so the last two lanes share one band.
set channel 60.0
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set core_bottom $margin_y
set stripe_height [expr {$core_height / $lanes}]
proc stripe_span {lane} {
  global core_top stripe_height
  return [list [expr {$core_top - ($lane + 1) * $stripe_height}] [expr {$core_top - $lane * $stripe_height}]]
}

proc master_of {name} {
  return [[[ord::get_db_block] findInst $name] getMaster]
}
proc width_of {name} {
  return [ord::dbu_to_microns [[master_of $name] getWidth]]
}
proc height_of {name} {
  return [ord::dbu_to_microns [[master_of $name] getHeight]]
}

# Snap a macro's pin edge to the gcell grid
# Global routing counts its capacity on gcells of 6.9 um from the die's origin. A macro edge inside a
# gcell row leaves that row only the tracks beside the macro, and along the edge that faces the
# logic band those are the tracks that the wires to the pins run on. The edge that faces the band,
# the south edge of a row that faces south and the north edge of one that faces north, therefore
# lies on a grid line, moved up or down as the direction says. It returns the macro's top edge.
proc snap_top {top direction height facing} {
  set step 6.9
  set edge [expr {$facing eq "south" ? $top - $height : $top}]
  set edge [expr {$step * ($direction eq "down" ? floor($edge / $step) : ceil($edge / $step))}]
  return [expr {$facing eq "south" ? $edge + $height : $edge}]
}

# Count the pins in use on each edge of a macro's master
# A pin is in use when a net is connected, ties included.
proc used_pin_counts {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set counts [dict create N 0 S 0 E 0 W 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr counts $side
  }
  return $counts
}

# Place a macro with its busiest pin edge towards its logic
set placed {}
proc place_at {name x top facing} {
  global placed
  set counts [used_pin_counts $name]
  set logic_edge [expr {[dict get $counts S] >= [dict get $counts N] ? "S" : "N"}]
  set orient [expr {($logic_edge eq "S") == ($facing eq "south") ? "R0" : "MX"}]
  set bottom [expr {$top - [height_of $name]}]
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  dict set placed $name [list $x $bottom $orient $facing]
  puts [format "  %-40s %-3s at %8.2f %8.2f facing %-5s pins in use N %d S %d E %d W %d" $name $orient \
    $x $bottom $facing {*}[dict values [dict filter $counts key N S E W]]]
}

# Set the macro columns
# Gain-and-offset and hit buffer sit at the west beside the intake. The FIFO macros take the east
# column, and each gain map joins them there unless its row meets the FIFO stack. Such a map is
# centred between the hit buffer and the FIFO stack. The gap on its west carries the wires from
# the register file at the north to the lanes below, which a 60 um channel could not hold, and
# the gap on its east is the ground of the output stage.
set gain_x [expr {$site_width * ceil(($core_left + $channel) / $site_width)}]
set fifo_width [width_of [lindex $fifos 0]]
set east_x [expr {$site_width * floor(($core_right - $channel - $fifo_width) / $site_width)}]

# Stack the FIFO macros at the east centre
# The output buffer sits in the gap between them, beside the interaction pins.
set output_gap 150.0
set middle [expr {($core_top + $core_bottom) / 2}]
set fifo_height [height_of [lindex $fifos 0]]
set fifo_spans {}
set top [snap_top [expr {$middle + $output_gap / 2 + $fifo_height}] up $fifo_height south]
dict set fifo_spans [lindex $fifos 0] [list [expr {$top - $fifo_height}] $top south]
set top [snap_top [expr {$middle - $output_gap / 2}] down $fifo_height north]
dict set fifo_spans [lindex $fifos 1] [list [expr {$top - $fifo_height}] $top north]
set fifo_bottom [expr {[lindex [dict get $fifo_spans [lindex $fifos 1]] 0] - $channel}]
set fifo_top [expr {[lindex [dict get $fifo_spans [lindex $fifos 0]] 1] + $channel}]

# Find each lane's row
set row_of {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [stripe_span $lane] stripe_bottom stripe_top
  foreach macro $macros {
    lassign $macro name role macro_lane
    if {$macro_lane != $lane} { continue }
    set height [height_of $name]
    if {$lane == 0} {
      set top [snap_top [expr {$core_top - $channel}] down $height south]
      set facing south
    } elseif {$lane == $lanes - 1} {
      set top [snap_top [expr {$core_bottom + $channel + $height}] up $height north]
      set facing north
    } else {
      set top [snap_top $stripe_top down $height south]
      set facing south
    }
    dict set row_of $name [list [expr {$top - $height}] $top $facing]
  }
}

set west_width 0.0
foreach macro $macros {
  if {[lindex $macro 1] in {gain buffer}} { set west_width [expr {max($west_width, [width_of [lindex $macro 0]])}] }
}
set buffer_x [expr {$site_width * ceil(($gain_x + $west_width + $channel) / $site_width)}]
set centred_maps {}
puts "floorplan: macros"
foreach macro [lsort -index 0 $macros] {
  lassign $macro name role lane
  if {$lane < 0} { continue }
  lassign [dict get $row_of $name] bottom top facing
  switch $role {
    gain { set x $gain_x }
    buffer { set x $buffer_x }
    map {
      set x [expr {$site_width * floor(($core_right - $channel - [width_of $name]) / $site_width)}]
      if {$bottom < $fifo_top && $top > $fifo_bottom} {
        set gap [expr {$east_x - ($buffer_x + $west_width) - [width_of $name]}]
        set x [expr {$site_width * round(($buffer_x + $west_width + $gap / 2) / $site_width)}]
        lappend centred_maps $name
      }
    }
  }
  place_at $name $x $top $facing
}
foreach name $fifos {
  lassign [dict get $fifo_spans $name] bottom top facing
  place_at $name $east_x $top $facing
}

# Record each lane's row and logic band
# The band is the part of the stripe that the row's port 0 edge faces.
set band_of {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [stripe_span $lane] stripe_bottom stripe_top
  set row_bottom $stripe_top
  set row_top $stripe_bottom
  foreach macro $macros {
    lassign $macro name role macro_lane
    if {$macro_lane != $lane} { continue }
    set span [dict get $row_of $name]
    set row_bottom [expr {min($row_bottom, [lindex $span 0])}]
    set row_top [expr {max($row_top, [lindex $span 1])}]
    set facing [lindex $span 2]
  }
  if {$facing eq "south"} {
    dict set band_of $lane [list $stripe_bottom $row_bottom]
  } else {
    dict set band_of $lane [list $row_top $stripe_top]
  }
  puts [format "floorplan: lane %d stripe %.1f to %.1f, macro row %.1f to %.1f, logic band %.1f to %.1f" \
    $lane $stripe_bottom $stripe_top $row_bottom $row_top {*}[dict get $band_of $lane]]
}

# Cut the rows under the macros and insert the taps
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
tapcell -distance $tap_distance -tapcell_master $tap_master

# Block placement in the channels
# A channel is a gap of 130 um or less between two macros or between a macro and the core edge.
# The limit takes in the channels of 129 um in the east column between each outer lane's gain map
# and the FIFO macro beside it: both macros' pin edges face such a channel, the core edge closes
# its east end, and logic placed inside it sent all its wires through the west mouth, where global
# routing overflowed. Rows along an edge that carries read data stay open for the capture
# registers and their buffers.
set capture_depth [expr {4 * $row_height}]
set boxes {}
foreach {name where} $placed {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  dict set boxes $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Find the edges that carry read data in use
proc read_data_sides {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![string match dout* [[$iterm getMTerm] getName]]} { continue }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
      S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    lappend sides [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  }
  return [lsort -unique $sides]
}

proc block_channel {x0 y0 x1 y1} {
  global channel_boxes
  set key [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  if {$key in $channel_boxes} { return }
  lappend channel_boxes $key
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

set channel_limit 130.0
set channel_boxes {}
set core_box [list $core_left $core_bottom $core_right $core_top]
foreach {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set read_sides [read_data_sides $name]
  set north_end [expr {"N" in $read_sides ? $y1 + $capture_depth : $y1}]
  set south_end [expr {"S" in $read_sides ? $y0 - $capture_depth : $y0}]
  set east_end [expr {"E" in $read_sides ? $x1 + $capture_depth : $x1}]
  set west_end [expr {"W" in $read_sides ? $x0 - $capture_depth : $x0}]

  # Find the nearest obstacle on each side
  set north [expr {$core_top}]
  set south [expr {$core_bottom}]
  set east [expr {$core_right}]
  set west [expr {$core_left}]
  foreach {other other_box} $boxes {
    if {$other eq $name} { continue }
    lassign $other_box ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0} {
      if {$oy0 >= $y1} { set north [expr {min($north, $oy0)}] }
      if {$oy1 <= $y0} { set south [expr {max($south, $oy1)}] }
    }
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$ox0 >= $x1} { set east [expr {min($east, $ox0)}] }
      if {$ox1 <= $x0} { set west [expr {max($west, $ox1)}] }
    }
  }

  # Block each side whose gap is a channel
  if {$north - $y1 <= $channel_limit && $north > $north_end} { block_channel $x0 $north_end $x1 $north }
  if {$y0 - $south <= $channel_limit && $south < $south_end} { block_channel $x0 $south $x1 $south_end }
  if {$east - $x1 <= $channel_limit && $east > $east_end} { block_channel $east_end $y0 $east $y1 }
  if {$x0 - $west <= $channel_limit && $west < $west_end} { block_channel $west $y0 $west_end $y1 }
}
puts "floorplan: [llength [$block getBlockages]] soft blockages in the channels"

# Thin the cells in the gap west of a centred gain map
# The gap carries the register file's wires to the lanes below, and its mouths meet the pins at
# the macros' corners. Global placement fills it to the same density as open ground, and global
# routing then overflows at both mouths, so a partial blockage caps the cells there at a quarter
# of the area, from 80 um below the row to 102.5 um above it and 40 um beside the gap under the
# macros. The height of 102.5 um was the best of four tried from 80 to 120 um, taking overflow and
# setup slack together. The placement script removes the blockage after global placement.
set gap_density 25.0
set gap_depth 80.0
set gap_reach 40.0
set gap_rise 102.5
foreach map_name $centred_maps {
  set lane [lindex [lsearch -exact -inline -index 0 $macros $map_name] 2]
  foreach macro $macros {
    lassign $macro name role macro_lane
    if {$role eq "buffer" && $macro_lane == $lane} { set buffer_name $name }
  }
  lassign [dict get $boxes $buffer_name] buffer_x0 buffer_y0 buffer_x1 buffer_y1
  lassign [dict get $boxes $map_name] map_x0 map_y0 map_x1 map_y1
  if {[lindex [dict get $placed $map_name] 3] eq "south"} {
    set y0 [expr {min($buffer_y0, $map_y0) - $gap_depth}]
    set y1 [expr {max($buffer_y1, $map_y1) + $gap_rise}]
  } else {
    set y0 [expr {min($buffer_y0, $map_y0) - $gap_rise}]
    set y1 [expr {max($buffer_y1, $map_y1) + $gap_depth}]
  }
  set x0 [expr {$buffer_x1 - $gap_reach}]
  set x1 [expr {$map_x0 + $gap_reach}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity $gap_density
  puts [format "floorplan: cells at most %.0f%% of the gap west of %s, %.1f %.1f to %.1f %.1f" \
    $gap_density $map_name $x0 $y0 $x1 $y1]
}

# Thin the cells at the south-east corners where wires pass a macro's pin edge
# The register file sits in lane 0's macro row east of the hit buffer, and its wires to the lanes
# below pass the buffer's south-east corner, where they meet the buffer's pins. The output stage's
# wires to lanes 1 and 2 pass the south-east corner of lane 1's centred gain map in the same way.
# A partial blockage caps the cells at each corner at the gap's density, from 100 um below the
# corner to 40 um above it and from 40 um under the macro to 120 um east of it.
proc thin_corner {name density} {
  global boxes
  lassign [dict get $boxes $name] macro_x0 macro_y0 macro_x1 macro_y1
  set x0 [expr {$macro_x1 - 40.0}]
  set x1 [expr {$macro_x1 + 120.0}]
  set y0 [expr {$macro_y0 - 100.0}]
  set y1 [expr {$macro_y0 + 40.0}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity $density
  puts [format "floorplan: cells at most %.0f%% at the south-east corner of %s, %.1f %.1f to %.1f %.1f" \
    $density $name $x0 $y0 $x1 $y1]
}
foreach macro $macros {
  lassign $macro name role macro_lane
  if {$role eq "buffer" && $macro_lane == 0} { thin_corner $name $gap_density }
}
foreach map_name $centred_maps {
  if {[lindex [dict get $placed $map_name] 3] eq "south"} { thin_corner $map_name $gap_density }
}

# Place the pins
# Each lane's hit pins lie on the west edge beside its logic band, lane 0 at the north. The
# interaction pins face the output buffer between the FIFO macros at the east centre. APB,
# interrupt, clocks, resets and test pins sit on the north edge over the gap between the hit
# buffers and the east column, with the clock at the die's centre line where the trunk starts.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $band_of $lane] from to
  set names [concat [port_names "hit_valid\[$lane\]"] [port_names "hit_ready\[$lane\]"]]
  for {set bit [expr {32 * $lane + 31}]} {$bit >= 32 * $lane} {incr bit -1} {
    lappend names "hit_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region left:[format %.2f-%.2f [expr {$from + 5}] [expr {$to - 5}]] \
    -group -order
}

set gap_bottom [lindex [dict get $fifo_spans [lindex $fifos 1]] 1]
set gap_top [lindex [dict get $fifo_spans [lindex $fifos 0]] 0]
set_io_pin_constraint -pin_names [concat [port_names out_valid] [port_names out_ready] [port_names out_data*]] \
  -region right:[format %.2f-%.2f [expr {$gap_bottom + 5}] [expr {$gap_top - 5}]]

set buffer_right $gain_x
set east_left $core_right
foreach macro $macros {
  lassign $macro name role lane
  lassign [dict get $placed $name] x
  if {$role in {gain buffer}} {
    set buffer_right [expr {max($buffer_right, $x + [width_of $name])}]
  } elseif {$lane == 0} {
    set east_left [expr {min($east_left, $x)}]
  }
}
set north_from [expr {$buffer_right + $channel / 2}]
set north_to [expr {$east_left - $channel / 2}]
set clock_x [expr {$site_width * round($die_width / 2 / $site_width)}]
set pin_y [expr {$die_height - 1.0}]
place_pin -pin_name clk -layer met2 -location [list $clock_x $pin_y] -pin_size {0.28 2.0}
place_pin -pin_name pclk -layer met2 -location [list [expr {$clock_x - 20}] $pin_y] -pin_size {0.28 2.0}
set north_names [concat [port_names apb_*] [port_names irq] [port_names {rst_n presetn test_mode scan_en}] \
  [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $north_names -region top:[format %.2f-%.2f $north_from $north_to]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Sort the cells into lanes
# Registers and macros carry their lane in their names; the shared units' registers carry theirs.
# Each unnamed cell takes the label of the nearest named cell, counted in nets of 32 pins or fewer,
# and a cell that two labels reach at the same distance is shared.
set label {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^_\d+_$} $name] || [[$inst getMaster] getName] eq $tap_master} { continue }
  if {[regexp {^g_lane\\?\[(\d+)} $name -> lane]} {
    dict set label $name $lane
  } else {
    dict set label $name shared
  }
  lappend frontier $inst
}
while {[llength $frontier]} {
  set reached {}
  foreach inst $frontier {
    set own [dict get $label [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 32} { continue }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $label $other_name]} { continue }
        if {[dict exists $reached $other_name] && [lindex [dict get $reached $other_name] 0] ne $own} {
          dict set reached $other_name [list shared [$other getInst]]
        } else {
          dict set reached $other_name [list $own [$other getInst]]
        }
      }
    }
  }
  set frontier {}
  dict for {name item} $reached {
    dict set label $name [lindex $item 0]
    lappend frontier [lindex $item 1]
  }
}

# Cut holes out of a box
# The box is sliced at the holes' x edges, and each slice keeps the spans that no hole covers.
proc subtract_boxes {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} { lappend cuts $x }
    }
  }
  set cuts [lsort -real -unique $cuts]
  set pieces {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set spans [list [list $y0 $y1]]
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 >= $right || $hx1 <= $left} { continue }
      set kept {}
      foreach span $spans {
        lassign $span from to
        if {$hy0 > $from && min($to, $hy0) > $from} { lappend kept [list $from [expr {min($to, $hy0)}]] }
        if {$hy1 < $to && max($from, $hy1) < $to} { lappend kept [list [expr {max($from, $hy1)}] $to] }
      }
      set spans $kept
    }
    foreach span $spans {
      lappend pieces [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $pieces
}

# Guide each lane's cells into its stripe
# Global placement keeps a region's cells inside it and every other cell outside all regions, so
# the regions leave room for the shared units: a channel of 2 x region_inset between stripes and
# the output stage beside the FIFO stack. No zone is kept under the north pins: the register file's
# registers go to their loads in the lanes, and such a zone held only the APB bridge while lane 0's
# steering unit was packed between it and the hit buffer, where global routing overflowed. The
# placement script releases the regions after global placement, so that repair and clock buffers,
# which join no region, are legalized next to their nets.
set region_inset 15.0
set output_zone [list [expr {$east_x - 250.0}] [expr {$fifo_bottom}] $core_right [expr {$fifo_top}]]

# Lower the boundary between the two lanes that share a band
# The middle lane's stripe also holds its macro row and loses its east end to the output zone, so
# at equal stripes its cells fill its free ground to the placement density, with no room left where
# wires gather. Its region reaches 105 um into the shared band, which evens the free ground of the
# two lanes (doc/plan.rst, section Placement).
set shared_band_shift 105.0
set counts {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [stripe_span $lane] bottom top
  if {$lane == $lanes - 2} { set bottom [expr {$bottom - $shared_band_shift}] }
  if {$lane == $lanes - 1} { set top [expr {$top - $shared_band_shift}] }
  if {$lane > 0} { set top [expr {$top - $region_inset}] }
  if {$lane < $lanes - 1} { set bottom [expr {$bottom + $region_inset}] }
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  set pieces [subtract_boxes [list $core_left $bottom $core_right $top] [list $output_zone]]
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  dict set regions $lane $region
  puts [format "floorplan: region lane%d from %.1f to %.1f in %d boxes" $lane $bottom $top [llength $pieces]]
}
dict for {name lane} $label {
  dict incr counts $lane
  if {$lane eq "shared"} { continue }
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} { continue }
  [dict get $regions $lane] addInst $inst
}
puts "floorplan: cells by lane: [lsort -stride 2 -index 0 $counts]"

# Keep the drivers of the nets that the B1 change taps
# Synthesis keeps the commit loop's row and column pick nets for the metal-only respin. Timing
# repair may buffer them, which the respin's edit script follows, but removing their drivers would
# merge them into other nets under other names, so the drivers are kept.
set respin_drivers {}
foreach net [get_nets -hierarchical {*u_loop.row_pick* *u_loop.col_pick*}] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend respin_drivers [get_property $pin instance]
  }
}
if {![llength $respin_drivers]} {
  error "floorplan: the commit loop's pick nets are missing"
}
set_dont_touch $respin_drivers
puts "floorplan: [llength $respin_drivers] drivers of the pick nets kept for the B1 change"

write_db $layout_dir/1_floorplan.odb
