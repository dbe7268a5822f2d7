# Floorplan stage

set design_source netlist
source flow/load.tcl

# Sum the synthesized area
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
puts [format "Synthesized area: cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]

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

# Size the core at 62% utilization and 1.25:1
set core_target [expr {($cell_area + $sram_area) / 0.62}]
set core_height [expr {ceil(sqrt($core_target / 1.25) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * 1.25 / $track_step) * $track_step}]

# Leave room at the edges for the pins
set margin_x [expr {3 * $track_step}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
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

# Swap flops before the grid, which the swap would not survive
source flow/scan.tcl
scan_swap_flops

source flow/grid.tcl

write_def $layout_dir/1_floorplan.def
