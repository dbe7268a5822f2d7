# Floorplan and scan targets

# Hold the placed design, or the one that CHECK_DEF names
set design_source build/layout/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set design_source $::env(CHECK_DEF)
}
set corners slow
# No constraints: this script reads no timing
set modes {}
source flow/load.tcl

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Starting utilization of 62% over the scan netlist, in a 1.25:1 die
# The scan netlist is the synthesized one with each flop on its scan twin.
set netlist_file [open build/synth/sestri_bf.v]
set netlist [read $netlist_file]
close $netlist_file
set scan_area 0.0
foreach {match master_name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $netlist] {
  if {[regexp {^sg13g2_(df\w+)$} $master_name -> base]} {
    set master_name sg13g2_s$base
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name in the libraries"
  }
  set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
unset netlist
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set start_utilization [expr {100.0 * $scan_area / ($core_width * $core_height)}]
check utilization [expr {abs($start_utilization - 62.0) <= 0.5}] \
  [format "%.2f%% of the core at the start (target 62 +- 0.5)" $start_utilization]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
# Rounding to whole rows and tracks moves the ratio by under 0.25%
check outline [expr {abs($aspect - 1.25) <= 0.003125}] \
  [format "die %.2f x %.2f um, %.4f:1 (target 1.25:1 +- 0.25%%)" $die_width $die_height $aspect]

# Twelve SRAMs in four strips, legal and with their pin edge towards their band
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
check sram_count [expr {[llength $srams] == 12}] "[llength $srams] SRAMs (target 12)"
set grid [$tech getManufacturingGrid]
set legal_faults {}
set strip_rows [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend legal_faults "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend legal_faults "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend legal_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend legal_faults "[$inst getName] overlaps [$other getName]"
    }
  }
  regexp {g_group\\?\[(\d)\\?\]} [$inst getName] -> group
  dict lappend strip_rows $group $inst
}
check sram_legal [expr {[llength $legal_faults] == 0}] \
  [expr {[llength $legal_faults] ? [join [lrange $legal_faults 0 4] "; "] : "inside the core, on the grid, fixed, no overlap"}]

set orient_faults {}
set previous_y ""
foreach group {0 1 2 3} {
  set members [expr {[dict exists $strip_rows $group] ? [dict get $strip_rows $group] : {}}]
  if {[llength $members] != 3} {
    lappend orient_faults "group $group has [llength $members] SRAMs"
    continue
  }
  set want [expr {$group % 2 ? "MX" : "R0"}]
  set ys {}
  foreach inst $members {
    if {[$inst getOrient] ne $want} {
      lappend orient_faults "[$inst getName] is [$inst getOrient], not $want"
    }
    lappend ys [[$inst getBBox] yMin]
  }
  if {[llength [lsort -unique $ys]] != 1} {
    lappend orient_faults "group $group is not one strip"
  }
  set y [lindex $ys 0]
  if {$previous_y ne "" && $y >= $previous_y} {
    lappend orient_faults "group $group is not below group [expr {$group - 1}]"
  }
  set previous_y $y
}
check sram_orientation [expr {[llength $orient_faults] == 0}] \
  [expr {[llength $orient_faults] ? [join $orient_faults "; "] : "strips 0 to 3 from north to south, 0 and 2 R0 (pins south), 1 and 3 MX (pins north)"}]

# Channels of at least 40 um between the SRAM columns
set columns [lsort -integer -unique [lmap inst $srams {[$inst getBBox] xMin}]]
set sram_width [[[lindex $srams 0] getBBox] getDX]
set narrowest 1e9
for {set index 1} {$index < [llength $columns]} {incr index} {
  set gap [microns [expr {[lindex $columns $index] - [lindex $columns [expr {$index - 1}]] - $sram_width}]]
  set narrowest [expr {min($narrowest, $gap)}]
}
check channels [expr {[llength $columns] == 3 && $narrowest >= 40.0}] \
  [format "%d columns, narrowest channel %.2f um (target 40)" [llength $columns] $narrowest]

# Keep-out of 15 um around every SRAM
set halo [expr {15 * $dbu}]
set near {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set sram_box [$sram getBBox]
    if {[$box xMax] > [$sram_box xMin] - $halo && [$box xMin] < [$sram_box xMax] + $halo
        && [$box yMax] > [$sram_box yMin] - $halo && [$box yMin] < [$sram_box yMax] + $halo} {
      lappend near [$inst getName]
      break
    }
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL" && ![$blockage isSoft]} {
    incr blocked
  }
}
check keepout [expr {[llength $near] == 0 && $blocked >= 12}] \
  "[llength $near] cells within 15 um of an SRAM, $blocked SRAM halo blockages[expr {[llength $near] ? ", first [lindex $near 0]" : ""}]"

# Pins on their edges and on Metal2 to Metal5
set die [$block getDieArea]
set pin_faults {}
set left_x [lindex [lsort -integer $columns] 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_faults "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend pin_faults "$name on $layer"
  }
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  if {[string match adc_* $name]} {
    set want west
  } elseif {[regexp {^out_(data|valid|ready)} $name]} {
    set want east
  } else {
    set want north
  }
  if {$edge ne $want} {
    lappend pin_faults "$name on the $edge edge, not $want"
  }
  if {$name eq "clk"} {
    set channel_left [expr {$left_x + $sram_width}]
    set channel_right [lindex [lsort -integer $columns] 1]
    if {[$box xMin] < $channel_left || [$box xMax] > $channel_right} {
      lappend pin_faults "clk is not at the head of the west channel"
    }
  }
}
check pins [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] "; "] : "west ADC, east output, north control, clk over the west channel, Metal2 to Metal5"}]

# Follow a clock or enable net back through buffers, inverters and gates to its port
proc root_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} {
      set through [$inst findITerm A]
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# Eight chains from scan_in to scan_out, every flop once, equal within 1%
set domain_of_net [dict create]
set scan_flops [dict create]
set enable_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain_of_net [$clock_net getName]]} {
    dict set domain_of_net [$clock_net getName] [root_port $clock_net]
  }
  dict set scan_flops [$inst getName] [dict get $domain_of_net [$clock_net getName]]
  if {[root_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    incr enable_faults
  }
}
check scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops whose SCE does not come from scan_en"

# Find the next chain element behind a net, through the buffers that repair added
proc shift_sinks {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend ports {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match {scan_*_gate_*} [$inst getName]] && $pin eq "A"} {
        # Pass the test_mode gates at both chain ends
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master_name])} {
        lappend found $iterm
      }
    }
  }
  return [list $found $ports]
}

set chain_faults {}
set lengths {}
set seen [dict create]
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [shift_sinks $net] next ports
    if {[$block findBTerm "scan_out\[$chain\]"] in $ports} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain breaks after [llength $next] successors at [$net getName]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[string match sg13g2_dll* [[$inst getMaster] getName]]} {
      set tie [[[$inst findITerm RESET_B] getNet] getFirstOutput]
      if {$tie eq "NULL" || ![string match sg13g2_tiehi [[[$tie getInst] getMaster] getName]]} {
        lappend chain_faults "lockup [$inst getName] has RESET_B not tied high"
      }
      if {$previous eq "" || [[$inst findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet]} {
        lappend chain_faults "lockup [$inst getName] is not clocked by the flop before it"
      }
      set lockup $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      lappend chain_faults "$name is on chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
    if {$previous ne "" && [dict get $scan_flops $name] ne [dict get $scan_flops [$previous getName]]
        && ![info exists lockup]} {
      lappend chain_faults "chain $chain changes domain at $name without a lockup latch"
    }
    unset -nocomplain lockup
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out"
  } elseif {$previous ne ""} {
    # A first synchronizer stage takes its D from a flop of another domain, or a constant behind a reset port
    set data_driver [[[$previous findITerm D] getNet] getFirstOutput]
    while {$data_driver ne "NULL" && [string match sg13g2_buf_* [[[$data_driver getInst] getMaster] getName]]} {
      set data_driver [[[[$data_driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$data_driver ne "NULL"} {
      set source [$data_driver getInst]
      set source_name [$source getName]
      if {([dict exists $scan_flops $source_name] && [dict get $scan_flops $source_name] ne [dict get $scan_flops [$previous getName]])
          || ([string match sg13g2_tie* [[$source getMaster] getName]] && [root_port [[$previous findITerm RESET_B] getNet]] ne "")} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$previous getName]"
      }
    }
  }
  lappend lengths $length
  incr chain
}
set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
set lengths_sorted [lsort -integer $lengths]
set spread [expr {[llength $lengths] ? double([lindex $lengths_sorted end] - [lindex $lengths_sorted 0]) / max(1, [lindex $lengths_sorted end]) : 1.0}]
check scan_chains [expr {$chain == 8 && $missing == 0 && $spread <= 0.01 && [llength $chain_faults] == 0}] \
  [format "%d chains of %s flops, spread %.2f%%, %d flops off the chains%s" $chain [join $lengths /] \
    [expr {100 * $spread}] $missing [expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 3] {; }]" : ""}]]

# Routing layers of the flow and layers of the grid
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
check routing_layers [expr {$bottom in $allowed && $top in $allowed && "TopMetal2" ni $grid_layers
                            && "Metal5" in $grid_layers && "TopMetal1" in $grid_layers}] \
  "signals $bottom to $top, grid on [join $grid_layers {, }] (target signals within Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2)"

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
