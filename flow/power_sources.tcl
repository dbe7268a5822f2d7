# Drop-check feed points

# Feed each rail where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps (the integration notes, section Power grid and drop). The
# chip runs its VDD straps at y = 100 + 200 k um and its VSS straps at
# y = 200 + 200 k um.
set design_source [expr {[info exists ::env(SOURCES_DEF)] ? $::env(SOURCES_DEF) : "build/layout/6_final.def"}]
set corners slow
source flow/load.tcl

set pitch 200.0
set first {VDD 100.0 VSS 200.0}
set output [open signoff/sestri_bf.sources.toml w]
puts $output "# Drop-check feed points, written by flow/power_sources.tcl from the routed layout"
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }

      # Keep the straps and skip short TopMetal1 pieces of the SRAM grid's connections
      if {[$box getDY] < 10 * [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      for {set y [dict get $first $net_name]} {$y <= $high} {set y [expr {$y + $pitch}]} {
        if {$y >= $low} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "power_sources: no TopMetal1 strap of $net_name"
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $points] feed points"
}
close $output
