# Clock trunk rule check

source [file join [file dirname [info script]] session.tcl]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set trunk_layers {Metal4 Metal5}
set bin [expr {10 * $dbu}]

# Take twice the layer minimum as the rule
# Shapes below Metal4, narrow wire and via landings are pin access only if
# they lie this close to a pin of their own net, which covers the via stack
# down to a cell pin.
set access_reach [expr {round(1.5 * $dbu)}]
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  dict set need_width $name [expr {2 * [$layer getWidth]}]
  dict set need_spacing $name [expr {2 * [$layer getSpacing]}]
}

# Find the nets above the leaf level
# A trunk net drives only buffers, inverters and clock gates. A net that
# reaches a register, latch or SRAM clock pin is a leaf.
set tree_master [dict create]
proc is_tree_cell {master} {
  global tree_master
  set name [$master getName]
  if {![dict exists $tree_master $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set tree [expr {![$master isBlock] && $cell ne "" && ([get_property $cell is_buffer]
      || [get_property $cell is_inverter] || [string match *lgcp* $name])}]
    dict set tree_master $name $tree
  }
  return [dict get $tree_master $name]
}
set trunk_nets {}
foreach net [sta::find_all_clk_nets] {
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![is_tree_cell [[$iterm getInst] getMaster]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads} {
    lappend trunk_nets $net
  }
}
if {![llength $trunk_nets]} {
  puts "FAIL: no clock net above the leaf level"
  exit 1
}
puts "trunk check: [llength $trunk_nets] nets above the leaf level"
set is_trunk [dict create]
foreach net $trunk_nets {
  dict set is_trunk [$net getId] 1
}

proc box_distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
  set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
  return [expr {hypot($dx, $dy)}]
}

set index [dict create]
proc add_to_index {layer box id} {
  global index bin
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend index "$layer,$bx,$by" [list $box $id]
    }
  }
}
# Give the Metal4 and Metal5 boxes of a via placed with its box at x1 y1
proc via_landings {via x1 y1} {
  global trunk_layers
  set bbox [$via getBBox]
  set dx [expr {$x1 - [$bbox xMin]}]
  set dy [expr {$y1 - [$bbox yMin]}]
  set landings {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $trunk_layers} {
      lappend landings [list $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
    }
  }
  return $landings
}

# List a net's routed shapes as {via layers box landings}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  global path_iterator path path_shape
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set landings {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set landings [via_landings $via [$shape xMin] [$shape yMin]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list [$shape isVia] $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
        $landings]
    }
  }
  return $shapes
}

# Index the Metal4 and Metal5 wires and via landings of every net
set indexed 0
set indexed_landings 0
foreach net [$block getNets] {
  set id [$net getId]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach landing [via_landings $via [$sbox xMin] [$sbox yMin]] {
            add_to_index {*}$landing $id
            incr indexed_landings
          }
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $trunk_layers} {
          add_to_index $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $id
          incr indexed
        }
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape via layers box landings
    if {$via} {
      foreach landing $landings {
        add_to_index {*}$landing $id
        incr indexed_landings
      }
    } elseif {[lindex $layers 0] in $trunk_layers} {
      add_to_index [lindex $layers 0] $box $id
      incr indexed
    }
  }
}
puts "trunk check: $indexed Metal4 and Metal5 wires and $indexed_landings via landings indexed"

# Measure the gap from a box to the nearest metal of another net
proc nearest_gap {layer box id} {
  global index bin need_spacing
  lassign $box x1 y1 x2 y2
  set reach [dict get $need_spacing $layer]
  set nearest 1e9
  set nearest_id -1
  for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
      if {![dict exists $index "$layer,$bx,$by"]} {
        continue
      }
      foreach item [dict get $index "$layer,$bx,$by"] {
        lassign $item other other_id
        if {$other_id == $id} {
          continue
        }
        set gap [box_distance $box $other]
        if {$gap < $nearest} {
          set nearest $gap
          set nearest_id $other_id
        }
      }
    }
  }
  return [list $nearest $nearest_id]
}

# Check each trunk net
# Via landings on Metal4 and Metal5 are held to the spacing like wire, except
# within the pin-access reach, where they belong to the via stack into the pin.
set failures 0
set access_total 0
set landings_total 0
puts [format "%-56s %-14s %-8s %-10s %-10s %-10s %-8s %s" net layers rule width_um space_um length_um landings access]
foreach net $trunk_nets {
  set name [$net getName]
  set id [$net getId]
  set problems {}
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  if {$rule eq "NULL"} {
    lappend problems "no trunk rule"
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    lappend problems "not routed"
  }
  set layers_used [dict create]
  set widths [dict create]
  set spacing [dict create]
  set access 0
  set landings_measured 0
  foreach shape $shapes {
    lassign $shape via layers box landings
    lassign $box x1 y1 x2 y2
    set pin_distance 1e12
    foreach pin_box $pin_boxes {
      set pin_distance [expr {min($pin_distance, [box_distance $box $pin_box])}]
    }
    set near_pin [expr {$pin_distance <= $access_reach}]
    set low 0
    foreach layer $layers {
      if {$layer ni $trunk_layers} {
        set low 1
      }
    }
    if {$low} {
      if {$near_pin} {
        incr access
      } else {
        lappend problems [format "%s %s %.2f um from the nearest pin at (%.2f, %.2f)" [join $layers /] \
          [expr {$via ? "via" : "wire"}] [expr {$pin_distance / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
      continue
    }
    set measured {}
    if {$via} {
      if {$near_pin} {
        incr access
        continue
      }
      foreach landing $landings {
        lassign $landing layer landing_box
        lappend measured $layer $landing_box "via landing"
        incr landings_measured
      }
    } else {
      set layer [lindex $layers 0]
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      dict incr layers_used $layer [expr {max($x2 - $x1, $y2 - $y1)}]
      if {$width < [dict get $need_width $layer]} {
        if {$near_pin} {
          incr access
          continue
        }
        lappend problems [format "%s wire %.3f um wide at (%.1f, %.1f)" $layer [expr {double($width) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
      dict set widths $layer [expr {[dict exists $widths $layer] ? min([dict get $widths $layer], $width) : $width}]
      lappend measured $layer $box wire
    }

    # Keep the smallest gap of each layer, and name every shape that misses the spacing
    foreach {layer measured_box kind} $measured {
      lassign [nearest_gap $layer $measured_box $id] gap other_id
      if {![dict exists $spacing $layer] || $gap < [dict get $spacing $layer]} {
        dict set spacing $layer $gap
      }
      if {$gap < [dict get $need_spacing $layer]} {
        lassign $measured_box mx1 my1
        lappend problems [format "%s %s gap %.3f um to net %s at (%.2f, %.2f)" $layer $kind \
          [expr {double($gap) / $dbu}] [[odb::dbNet_getNet $block $other_id] getName] \
          [expr {double($mx1) / $dbu}] [expr {double($my1) / $dbu}]]
      }
    }
  }
  foreach layer [dict keys $layers_used] {
    if {$layer ni $trunk_layers} {
      lappend problems "wire on $layer"
    }
  }
  incr access_total $access
  incr landings_total $landings_measured
  set width_text [join [lmap {layer width} $widths {format %.2f [expr {double($width) / $dbu}]}] /]
  set space_text [join [lmap {layer gap} $spacing {expr {$gap >= 1e9 ? "open" : [format %.2f [expr {double($gap) / $dbu}]]}}] /]
  set length_text [join [lmap {layer length} $layers_used {format %.0f [expr {double($length) / $dbu}]}] /]
  puts [format "%-56s %-14s %-8s %-10s %-10s %-10s %-8d %d" $name [join [dict keys $layers_used] /] $rule_name \
    $width_text $space_text $length_text $landings_measured $access]
  foreach problem $problems {
    puts "  FAIL: $problem"
  }
  if {[llength $problems]} {
    incr failures
  }
}

puts "trunk check: $landings_total via landings on Metal4 and Metal5 measured for spacing"
puts "trunk check: $access_total pin-access via stack shapes, the only shapes below Metal4 or off the rule allowed"
if {$failures} {
  puts "FAIL: $failures of [llength $trunk_nets] trunk nets miss the double rule on Metal4 and Metal5"
  exit 1
}
puts "PASS: [llength $trunk_nets] trunk nets wholly on Metal4 and Metal5 at the double rule"
