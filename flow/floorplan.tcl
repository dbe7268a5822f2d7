# Floorplan stage

set design_source netlist
source flow/load.tcl

# Swap flops before sizing and before the grid, which the swap would not survive
# The outline counts the scan netlist's cells, so each flop is swapped for
# its larger scan twin first.
source flow/scan.tcl
scan_swap_flops

# Sum the scan netlist's area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Scan netlist area: cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]

# Find the row site
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Step the width by whole sites and whole Metal2 tracks of the platform (0.42 um)
set a [$site getWidth]
set b [expr {round(0.42 * $dbu)}]
while {$b != 0} {
  lassign [list $b [expr {$a % $b}]] a b
}
set track_step [expr {double([$site getWidth]) / $a * round(0.42 * $dbu) / $dbu}]

# Size the core at 62% utilization inside a 1.25:1 die
# The pin margins make the die's width 1.25 times its height when
# (w + 2 mx) = 1.25 (h + 2 my) and w h is the core area, which solves to
# h = (-b + sqrt(b^2 + 5 A)) / 2.5 with b = 2.5 my - 2 mx.
set margin_x [expr {3 * $track_step}]
set margin_y [expr {4 * $row_height}]
set core_target [expr {($cell_area + $sram_area) / 0.62}]
set offset [expr {2.5 * $margin_y - 2 * $margin_x}]
set exact_height [expr {(-$offset + sqrt($offset * $offset + 5.0 * $core_target)) / 2.5}]
set core_height [expr {ceil($exact_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {ceil((1.25 * $die_height - 2 * $margin_x) / $track_step) * $track_step}]
set die_width [expr {$core_width + 2 * $margin_x}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# Make the platform's tracks
source $platform_dir/make_tracks.tcl
set_routing_layers {*}$routing_layers

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

source flow/units.tcl
source flow/macros.tcl
source flow/pins.tcl
source flow/regions.tcl

source flow/grid.tcl

write_def $layout_dir/1_floorplan.def
