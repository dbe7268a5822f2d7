# Trunk check fault input

# Write a copy of the layout with one added net whose Via4 lands on Metal5
# 0.24 um beside a trunk wire. That is legal to the LEF's spacing and breaks
# the trunk rule's, so the trunk check must fail on the copy.
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "build/layout/7_eco.def"}]
set output $::env(FAULT_LAYOUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set gap [expr {round(0.24 * $dbu)}]

# Find a long Metal5 trunk wire well away from any pin
set target {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getLocation]
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {![llength $target] && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5" || [$shape getDX] < 40 * $dbu} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set far 1
      foreach pin $pins {
        lassign $pin px py
        if {abs($px - $x) < 30 * $dbu && abs($py - [$shape yMax]) < 30 * $dbu} {
          set far 0
        }
      }
      if {$far} {
        set target [list $net $x [$shape yMax]]
        break
      }
    }
  }
  if {[llength $target]} {
    break
  }
}
if {![llength $target]} {
  puts "FAIL: no Metal5 trunk wire away from the pins"
  exit 1
}
lassign $target trunk x top

# Add the net with a Metal4 stub and a Via4 above the trunk wire
set via [$tech findVia Via4_XX]
foreach box [$via getBoxes] {
  if {[[$box getTechLayer] getName] eq "Metal5"} {
    set landing_below [expr {-[$box yMin]}]
  }
}
set y [expr {$top + $gap + $landing_below}]
set net [odb::dbNet_create $block trunk_check_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint $x [expr {$y + 2 * $dbu}]
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder end
puts [format "trunk fault: net trunk_check_fault, Via4 at (%.3f, %.3f), its Metal5 landing %.3f um from trunk net %s" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($gap) / $dbu}] [$trunk getName]]
write_def $output
