# Placed design report

# Time at the slow corner alone, so that the long-life set-up is exactly the slow one
set corners slow
set design_source build/layout/3_place.def
source flow/load.tcl
estimate_parasitics -placement

set report_file $layout_dir/3_place.rpt
set report [open $report_file w]
proc report_line {channel text} {
  puts $text
  puts $channel $text
}

# Model the planned SRAM clock offset while the clocks are ideal
# Each SRAM is clocked 0.8 ns before its capture registers (the specification,
# section Read timing). Without this the read paths show the unbuilt offset as
# a miss of about 0.45 ns.
set sram_offset 0.8
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set register_clock_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "direction == input && is_clock"]
  set_clock_latency $sram_offset $register_clock_pins
  set_clock_latency 0.0 [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "is_clock"]
}

# Report slack and the worst paths
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
report_line $report [format "Worst setup slack (slow, long-life): %.3f ns" $setup_slack]
report_line $report [format "Total negative setup slack: %.1f ns" $setup_tns]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $layout_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/3_place_limits.rpt

# Sum cell and macro area against the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
report_line $report [format "Cells: %d, %.0f um2; SRAMs %.0f um2; core %.0f um2" $cell_count $cell_area $macro_area $core_area]
report_line $report [format "Utilization: %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Measure local density in 50 um bins of row area
set bin [expr {50 * $dbu}]
set row_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    dict incr row_area "[expr {$x / $bin}],$y" [expr {($end - $x) * [$box dy]}]
  }
}
set used_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
  dict incr used_area $key [expr {[$master getWidth] * [$master getHeight]}]
}
set densities {}
dict for {key free} $row_area {
  if {$free < $bin * $bin / 4} {
    continue
  }
  set used [expr {[dict exists $used_area $key] ? [dict get $used_area $key] : 0}]
  lappend densities [expr {double($used) / $free}]
}
set densities [lsort -real $densities]
set count [llength $densities]
report_line $report [format "Density in %d bins of 50 um: median %.2f, 95th percentile %.2f, highest %.2f" $count \
  [lindex $densities [expr {$count / 2}]] [lindex $densities [expr {$count * 95 / 100}]] [lindex $densities end]]

close $report
puts "Wrote $report_file"
