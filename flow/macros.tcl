# SRAM strips

set sram_insts {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    lappend sram_insts $inst
  }
}
if {[llength $sram_insts] != 12} {
  error "expected 12 SRAMs, found [llength $sram_insts]"
}

# Find each SRAM's group and column from its line buffer
set strip [dict create]
foreach inst $sram_insts {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp -- {^(.*line_buffer[^.]*)\.(.*)$} $name -> buffer_path inner_path]} {
    error "SRAM $name is not inside a line buffer"
  }
  set group [lindex [regexp -all -inline {\d+} $buffer_path] end]
  set column [lindex [regexp -all -inline {\d+} $inner_path] 0]
  if {$group eq "" || $group > 3 || $column eq "" || $column > 2} {
    error "cannot read group and column from $name"
  }
  if {[dict exists $strip $group $column]} {
    error "two SRAMs at group $group column $column"
  }
  dict set strip $group $column $inst
}

set sram_master_db [[lindex $sram_insts 0] getMaster]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set halo 15.0
set channel 40.0

# Split the free width between the west and east regions by their area
set column_pitch [expr {ceil(($sram_width + $channel) / $site_width) * $site_width}]
set strip_width [expr {2 * $column_pitch + $sram_width}]
set west_area 0.0
foreach unit {engines gather ingest sequencer registers} {
  if {[dict exists $unit_area $unit]} {
    set west_area [expr {$west_area + [dict get $unit_area $unit]}]
  }
}
set east_area 0.0
foreach unit {accumulators output_fifo} {
  if {[dict exists $unit_area $unit]} {
    set east_area [expr {$east_area + [dict get $unit_area $unit]}]
  }
}
set free_width [expr {$core_width - $strip_width - 2 * $halo}]
set west_need [expr {$west_area / 0.62 / $core_height}]
set east_need [expr {$east_area / 0.62 / ($core_height / 2)}]
if {$west_need + $east_need > $free_width} {
  puts "Warning: west and east regions need [format %.0f [expr {$west_need + $east_need}]] um, [format %.0f $free_width] um is left"
  set west_width [expr {$free_width * $west_need / ($west_need + $east_need)}]
} else {
  set west_width [expr {$free_width - $east_need}]
}
set strip_llx [expr {$core_llx + ceil(($west_width + $halo) / $site_width) * $site_width}]
set strip_urx [expr {$strip_llx + $strip_width}]
puts [format "West region %.0f um wide (needs %.0f), east %.0f um (needs %.0f)" \
  [expr {$strip_llx - $core_llx - $halo}] $west_need [expr {$core_urx - $strip_urx - $halo}] $east_need]

# Place strips 0 and 3 on the core edges and strips 1 and 2 back to back in the middle
set middle [expr {$core_lly + round($core_height / 2 / $row_height) * $row_height}]
set gap [expr {2 * $row_height}]
set strip_y [dict create \
  0 [list [expr {$core_ury - $sram_height}] R0] \
  1 [list [expr {$middle + $gap / 2}] MX] \
  2 [list [expr {$middle - $gap / 2 - $sram_height}] R0] \
  3 [list $core_lly MX]]
foreach group {0 1 2 3} {
  lassign [dict get $strip_y $group] y orientation
  foreach column {0 1 2} {
    set inst [dict get $strip $group $column]
    set x [expr {$strip_llx + $column * $column_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# Keep cells 15 um off every SRAM
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $sram_insts {
  set box [$inst getBBox]
  set x1 [expr {max($core_llx, double([$box xMin]) / $dbu - $halo)}]
  set y1 [expr {max($core_lly, double([$box yMin]) / $dbu - $halo)}]
  set x2 [expr {min($core_urx, double([$box xMax]) / $dbu + $halo)}]
  set y2 [expr {min($core_ury, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}

# Leave the channels to the clock trunk and repair buffers
foreach column {0 1} {
  set x1 [expr {$strip_llx + $column * $column_pitch + $sram_width + $halo}]
  set x2 [expr {$strip_llx + ($column + 1) * $column_pitch - $halo}]
  create_blockage -region [list $x1 $core_lly $x2 $core_ury] -soft
}
