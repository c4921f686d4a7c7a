# Power-grid feed points

read_db $::env(LAYOUT_DIR)/2_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Take a point 1 um inside the die on each strap end that the chip's grid can reach: met5 at the
# east edge, met4 at the north and south. The west edge abuts the digitizer interface, so the
# met5 ends there are not fed.
set output [open $::env(LAYOUT_DIR)/power_sources.toml w]
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} { continue }
      set layer [[$wire getTechLayer] getName]
      set x_middle [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set y_middle [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      if {$layer eq "met5" && [$wire xMax] >= [$die xMax]} {
        lappend points [format {["met5", %.2f, %.2f]} [expr {[ord::dbu_to_microns [$die xMax]] - 1.0}] $y_middle]
      }
      if {$layer eq "met4" && [$wire yMin] <= [$die yMin]} {
        lappend points [format {["met4", %.2f, %.2f]} $x_middle [expr {[ord::dbu_to_microns [$die yMin]] + 1.0}]]
      }
      if {$layer eq "met4" && [$wire yMax] >= [$die yMax]} {
        lappend points [format {["met4", %.2f, %.2f]} $x_middle [expr {[ord::dbu_to_microns [$die yMax]] - 1.0}]]
      }
    }
  }
  puts "power sources: [llength $points] feed points for $net_name"
  puts $output "sources.$net_name = \[[join $points {, }]\]"
}
close $output
