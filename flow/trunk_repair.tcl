# Clock trunk repair
#
# The detailed router lays short stretches of a trunk net at the default
# width (TAPER) or at single spacing where it does not keep the trunk rule,
# mostly short wrong-way jogs on Metal5 beside the vias to Metal4: routed
# alone, with no other signal net in the design, 67 of the 1076 trunk nets of
# route-11 still had some. The rule is marked hard (HARDSPACING), which
# halved the share that a full route leaves (78 to 57 nets on route-11's
# tree), and this step finds the trunk nets with such wire away from their
# pins and routes them again, ahead of all other nets, in rounds: on that
# route 55 nets fell to 13 in one round and 12 in the next.

# Distance within which wire below Metal4 or at the default width counts as
# the way into a pin, as in the trunk report
set trunk_access_reach_um 1.5

proc trunk_box_distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
  set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
  return [expr {hypot($dx, $dy)}]
}

# Metal4 and Metal5 boxes of a via placed with its box at x1 y1
proc trunk_via_landings {via x1 y1} {
  set bbox [$via getBBox]
  set dx [expr {$x1 - [$bbox xMin]}]
  set dy [expr {$y1 - [$bbox yMin]}]
  set landings {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {Metal4 Metal5}} {
      lappend landings $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $landings
}

# Shapes of a net's routed wire: {via layers {x1 y1 x2 y2} landings}
proc trunk_wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set landings {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set landings [trunk_via_landings $via [$shape xMin] [$shape yMin]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list [$shape isVia] $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
        $landings]
    }
  }
  return $shapes
}

# Trunk nets whose wire misses the rule away from their pins
proc trunk_nets_missing_rule {} {
  global trunk_access_reach_um
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set reach [expr {round($trunk_access_reach_um * $dbu)}]
  set trunk_layers {Metal4 Metal5}
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    dict set need_width $name [expr {2 * [$layer getWidth]}]
    dict set need_spacing $name [expr {2 * [$layer getSpacing]}]
  }

  # Index the Metal4 and Metal5 wire and via landings of every net
  set index [dict create]
  set trunks {}
  foreach net [$block getNets] {
    set id [$net getId]
    set boxes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            lappend boxes {*}[trunk_via_landings $via [$sbox xMin] [$sbox yMin]]
          } elseif {[[$sbox getTechLayer] getName] in $trunk_layers} {
            lappend boxes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunks $net
    }
    foreach shape [trunk_wire_shapes $net] {
      lassign $shape via layers box landings
      if {$via} {
        lappend boxes {*}$landings
      } elseif {[lindex $layers 0] in $trunk_layers} {
        lappend boxes [lindex $layers 0] $box
      }
    }
    foreach {layer box} $boxes {
      lassign $box x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend index "$layer,$bx,$by" [list $box $id]
        }
      }
    }
  }

  set missing {}
  foreach net $trunks {
    set id [$net getId]
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shapes [trunk_wire_shapes $net]
    set miss [expr {![llength $shapes]}]
    foreach shape $shapes {
      lassign $shape via layers box landings
      set near 0
      foreach pin $pins {
        if {[trunk_box_distance $box $pin] <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      set low 0
      foreach layer $layers {
        if {$layer ni $trunk_layers} {
          set low 1
        }
      }
      if {$low} {
        set miss 1
        break
      }
      if {$via} {
        set measured $landings
      } else {
        set layer [lindex $layers 0]
        lassign $box x1 y1 x2 y2
        if {min($x2 - $x1, $y2 - $y1) < [dict get $need_width $layer]} {
          set miss 1
          break
        }
        set measured [list $layer $box]
      }
      foreach {layer box} $measured {
        lassign $box x1 y1 x2 y2
        set space [dict get $need_spacing $layer]
        for {set bx [expr {($x1 - $space) / $bin}]} {$bx <= ($x2 + $space) / $bin && !$miss} {incr bx} {
          for {set by [expr {($y1 - $space) / $bin}]} {$by <= ($y2 + $space) / $bin && !$miss} {incr by} {
            if {![dict exists $index "$layer,$bx,$by"]} {
              continue
            }
            foreach item [dict get $index "$layer,$bx,$by"] {
              lassign $item other other_id
              if {$other_id != $id && [trunk_box_distance $box $other] < $space} {
                set miss 1
                break
              }
            }
          }
        }
      }
      if {$miss} {
        break
      }
    }
    if {$miss} {
      lappend missing $net
    }
  }
  return $missing
}

# Route the trunk nets that miss the rule again, in up to the given rounds
# Each round takes the wire off those nets and routes them ahead of all
# others with the given routing procedure; the rounds end early once no net
# misses the rule or a round gains none. The router's violations go to the
# given file. Returns the number of trunk nets that still miss the rule.
proc trunk_repair {rounds label drc_file {route flow_route_nets_first}} {
  set missing [trunk_nets_missing_rule]
  set last [llength $missing]
  puts "$label: $last trunk nets miss the double rule"
  for {set round 1} {$round <= $rounds && $last > 0} {incr round} {
    global_route -start_incremental
    foreach net $missing {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    $route [lmap net $missing {$net getName}] $drc_file
    set missing [trunk_nets_missing_rule]
    puts "$label, round $round: [llength $missing] trunk nets miss the double rule"
    if {[llength $missing] >= $last} {
      break
    }
    set last [llength $missing]
  }
  return [llength $missing]
}

# Shapes of a trunk net that break the rule away from its pins
# Wire below Metal4, and Metal4 or Metal5 wire narrower than the rule. A net
# that breaks only the spacing gives all its wire.
proc trunk_fault_shapes {net} {
  global trunk_access_reach_um
  set tech [ord::get_db_tech]
  set reach [expr {round($trunk_access_reach_um * [$tech getDbUnitsPerMicron])}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set all {}
  set faults {}
  foreach shape [trunk_wire_shapes $net] {
    lassign $shape via layers box
    lappend all $box
    set near 0
    foreach pin $pins {
      if {[trunk_box_distance $box $pin] <= $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set layer [lindex $layers 0]
    if {[lindex $layers end] ni {Metal4 Metal5} || $layer ni {Metal4 Metal5}} {
      lappend faults $box
    } elseif {!$via} {
      lassign $box x1 y1 x2 y2
      if {min($x2 - $x1, $y2 - $y1) < 2 * [[$tech findLayer $layer] getWidth]} {
        lappend faults $box
      }
    }
  }
  return [expr {[llength $faults] ? $faults : $all}]
}

# Route the trunk nets that still miss the rule in cleared room
# The router keeps a trunk net's track up to a grid via stack and changes it
# there at the default width, or leaves the trunk layers where they are full.
# Each round holds every other trunk net, widens the via stack landings on
# Metal4 and Metal5 next to the faults by one spacing, takes up the other
# nets within a clearance of the faults, routes the failing nets first and
# then the rest, and releases everything for a last route. The clearance
# starts at 3 um and grows by 3 um after a round that gains nothing.
proc trunk_clear_repair {rounds label drc_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set missing [trunk_nets_missing_rule]
  set last [llength $missing]
  set clearance 3
  for {set round 1} {$round <= $rounds && $last > 0} {incr round} {
    set faults {}
    set failing [dict create]
    foreach net $missing {
      lappend faults {*}[trunk_fault_shapes $net]
      dict set failing [$net getId] 1
    }

    # Widen the landings beside the faults
    set obstructions {}
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ni {Metal4 Metal5}
              || [$box getDX] > 20 * $dbu || [$box getDY] > 20 * $dbu} {
            continue
          }
          set landing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach fault $faults {
            if {[trunk_box_distance $landing $fault] <= 2 * $dbu} {
              set margin [[$box getTechLayer] getSpacing]
              lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
              break
            }
          }
        }
      }
    }

    # Hold the other trunk nets and find the nets near the faults
    # After a round without gain, the trunk nets near the faults are routed
    # again too, after the failing ones, since their wire can stand in the
    # way into a pin.
    set held {}
    set cleared {}
    set first [lmap net $missing {$net getName}]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $failing [$net getId]]} {
        continue
      }
      set trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
      set hit 0
      if {!$trunk || $clearance > 3} {
        foreach shape [trunk_wire_shapes $net] {
          set box [lindex $shape 2]
          foreach fault $faults {
            if {[trunk_box_distance $box $fault] <= $clearance * $dbu} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
      }
      if {$hit} {
        lappend cleared $net
        if {$trunk} {
          lappend first [$net getName]
        }
      } elseif {$trunk} {
        $net setSpecial
        lappend held $net
      }
    }
    puts "$label, round $round: [llength $missing] trunk nets, [llength $obstructions] landings widened,\
      [llength $cleared] nets within $clearance um taken up ([expr {[llength $first] - [llength $missing]}] of them\
      trunk nets), [llength $held] trunk nets held"

    # Route the failing nets first, then the rest, and release
    global_route -start_incremental
    foreach net [concat $missing $cleared] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    flow_route_nets_first_spread $first $drc_file
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    foreach net $held {
      $net clearSpecial
    }
    detailed_route -output_drc $drc_file -verbose 1
    set missing [trunk_nets_missing_rule]
    puts "$label, round $round: [llength $missing] trunk nets miss the double rule"
    if {[llength $missing] >= $last} {
      incr clearance 3
    }
    set last [llength $missing]
  }
  return [llength $missing]
}
