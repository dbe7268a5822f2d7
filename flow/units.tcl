# Cells of each unit

# Match named cells to units, first rule first
set unit_rules {
  lanes        {^g_line\[\d+\]\.g_lane\[(\d)\]\.}
  line_buffer  {^g_group\[(\d)\]\.u_line_buffer\.}
  engines      {^u_delay_gather\.g_(?:receive|transmit)\[}
  gather       {^u_delay_gather\.}
  ingest       {^u_ingest\.}
  sequencer    {^u_sequencer\.}
  registers    {^u_(?:registers|apb_bridge)\.}
  accumulators {^g_line\[\d+\]\.u_line_accumulator\.}
  output_fifo  {^u_output_fifo\.}
}

set unit_of [dict create]
set unit_insts [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  foreach {unit pattern} $unit_rules {
    if {[regexp -nocase -- $pattern $plain_name -> index]} {
      if {$index ne ""} {
        set unit ${unit}_$index
      }
      dict set unit_of $name $unit
      dict lappend unit_insts $unit $inst
      lappend queue $inst
      break
    }
  }
}

# Give each unnamed gate to the unit whose registers it feeds
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $unit_of $source_name] || [[$source getMaster] isBlock]
          || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$source getMaster] getName]]} {
        continue
      }
      dict set unit_of $source_name $unit
      dict lappend unit_insts $unit $source
      lappend next $source
    }
  }
  set queue $next
}

# Sum each unit's area
set unit_area [dict create]
set assigned_area 0.0
puts [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_insts]] {
  set area 0.0
  foreach inst [dict get $unit_insts $unit] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set unit_area $unit $area
  set assigned_area [expr {$assigned_area + $area}]
  puts [format "%-16s %8d %12.0f" $unit [llength [dict get $unit_insts $unit]] $area]
}
puts [format "Units hold %.0f of %.0f um2 of cells" $assigned_area $cell_area]
