# ECO stage, trunk wire restored, and hand-off views
#
# The layout comes from flow/restore_trunk.py, which gave the trunk nets that
# the ECO stage's routes left off the double rule their wire from the routing
# stage back (the routing stage meets the rule on every trunk net). This
# session holds that wire, routes the nets that it meets around it, and
# repairs what the stage's routes cost.

set ::clock_tree_built 1
set design_source build/layout/7_eco_restored.def
source flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set rules $platform_dir/IHP_rcx_patterns.rules
source flow/trunk_repair.tcl
source tools/route_steps.tcl
source tools/eco_steps.tcl

proc report_slack {label} {
  puts [format "ECO, %s: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

# Keep the trunk on Metal4 and Metal5
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set found [get_nets -quiet [$net getName]]
    if {![llength $found]} {
      set found [get_nets -quiet [string map {\\ {}} [$net getName]]]
    }
    if {[llength $found] != 1} {
      error "ECO: trunk net [$net getName] matches [llength $found] nets in the timer"
    }
    lappend trunk_nets $found
  }
}
flow_net_layers $trunk_nets Metal4 Metal5

# Read the nets whose wire was put back
set restored {}
set ch [open $layout_dir/7_eco_restored.txt]
while {[gets $ch name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    error "ECO: restored trunk net $name not found with its wire and rule"
  }
  lappend restored $net
}
close $ch
set missing [trunk_nets_missing_rule]
puts "ECO: [llength $restored] trunk nets restored; [llength $missing] trunk nets miss the double rule\
  as read, the restored ones where the others' wire meets them"

# Nets with wire within the given distance of the given nets' wire
# Every layer counts, the ways into pins too, so that the nets returned are
# all that can stand in the given nets' way.
proc trunk_neighbour_nets {nets halo_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set bin [expr {10 * $dbu}]
  set own [dict create]
  set index [dict create]
  foreach net $nets {
    dict set own [$net getId] 1
    foreach shape [trunk_wire_shapes $net] {
      lassign $shape via layers box
      lassign $box x1 y1 x2 y2
      foreach layer $layers {
        for {set bx [expr {($x1 - $halo) / $bin}]} {$bx <= ($x2 + $halo) / $bin} {incr bx} {
          for {set by [expr {($y1 - $halo) / $bin}]} {$by <= ($y2 + $halo) / $bin} {incr by} {
            dict lappend index "$layer,$bx,$by" $box
          }
        }
      }
    }
  }
  set hit {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $own [$net getId]]} {
      continue
    }
    set found 0
    foreach shape [trunk_wire_shapes $net] {
      lassign $shape via layers box
      lassign $box x1 y1 x2 y2
      foreach layer $layers {
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$found} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$found} {incr by} {
            if {![dict exists $index "$layer,$bx,$by"]} {
              continue
            }
            foreach other [dict get $index "$layer,$bx,$by"] {
              if {[trunk_box_distance $box $other] < $halo} {
                set found 1
                break
              }
            }
          }
        }
        if {$found} {
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {$found} {
      lappend hit $net
    }
  }
  return $hit
}

if {[llength $restored]} {
  # Hold the restored wire and route its neighbours around it
  # A net marked special is an obstacle to the router, which keeps the
  # trunk rule's spacing from its wire. The nets within 0.5 um of that
  # wire are taken up and routed again, their trunk nets first; on
  # route-19f's layout 311 nets, 6 of them trunk nets, and then 0 trunk
  # nets off the rule. Taking up the nets within 1 um (550) left one.
  set neighbours [trunk_neighbour_nets $restored 0.5]
  set neighbour_trunk {}
  foreach net $neighbours {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend neighbour_trunk [$net getName]
    }
  }
  puts "ECO: [llength $neighbours] nets within 0.5 um of the restored wire, [llength $neighbour_trunk] of them trunk nets"
  foreach net $restored {
    $net setSpecial
  }
  global_route -start_incremental
  foreach net $neighbours {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  flow_route_nets_first_spread $neighbour_trunk $layout_dir/7_eco_drc.rpt
  trunk_repair 2 "ECO trunk repair beside the restored wire" $layout_dir/7_eco_drc.rpt flow_route_nets_first_spread

  # Route the neighbours still off the rule in cleared room
  # On route-22a the plain rounds left one neighbouring trunk net at the
  # default width beside the restored wire.
  trunk_clear_repair 4 "ECO trunk repair in cleared room beside the restored wire" $layout_dir/7_eco_drc.rpt
  foreach net $restored {
    $net clearSpecial
  }
  detailed_route -output_drc $layout_dir/7_eco_drc.rpt -verbose 1
  set missing [trunk_nets_missing_rule]
  puts "ECO: [llength $missing] trunk nets miss the double rule after the restore: [lmap net $missing {$net getName}]"
}

# Repair what the routes of the stage cost
# It runs whether or not a net was restored. The restored nets' neighbours
# are routed without timing (on route-19f's layout 19 pins then read over
# the 0.8 ns slew limit), and the trunk session ends on rounds that price
# most nets quickly (on route-21g they left 56 pins at or over the 0.68 ns
# target).
set_dont_touch [get_cells *_chain_drive*]
remove_fillers
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/7_eco_slew.spef
read_spef $layout_dir/7_eco_slew.spef
load_mode_constraints
set_mode func
set_max_transition 0.68 [current_design]
report_slack "before the last repair"

# Hold the whole trunk through the repair round
# Its routes otherwise push the restored wire aside again: on route-19f's
# layout the round left 2 of the 4 restored nets off the rule. The cells
# on trunk nets are locked, so that legalization leaves the held wire
# joined to its pins.
set held_cells {}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_cells $inst
    }
  }
  $net setSpecial
  lappend held_nets $net
}
puts "ECO: [llength $held_nets] trunk nets held and [llength $held_cells] of their cells locked through the repair round"
flow_repair_routed_exact $rules 0.35 0.15 3 0 15

# Buffer the nets that are still over the slew target
# The rounds can trade one pin's slew for setup elsewhere: on route-21d a
# lane's carrier net read 0.79 ns after them on the full extraction, and
# 0.878 ns in sign-off. Only those nets are
# repaired here, with every other cell locked and every other net kept as
# it is routed, the trunk still held.
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/7_eco_slew.spef
read_spef $layout_dir/7_eco_slew.spef
sta::redirect_string_begin
report_check_types -max_slew -violators -format end
set slew_report [sta::redirect_string_end]
set slow_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
    dict set slow_nets [$net getName] $net
  }
}
puts "ECO: [dict size $slow_nets] nets over the 0.68 ns slew target on the full extraction"
if {[dict size $slow_nets]} {
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $slow_nets [$net getName]]} {
      lappend kept_nets [sta::db_to_sta_net $net]
    }
  }
  set_dont_touch $kept_nets
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 15
  unset_dont_touch $kept_nets
  set changed_insts {}
  set changed_names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed_insts $inst
      dict set changed_names $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  source flow/supplies.tcl
  set changed_nets [dict create]
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/7_eco_drc.rpt -verbose 1
  puts "ECO: [llength $changed_insts] cells new or resized on those nets, [dict size $changed_nets] nets routed again"
}

foreach net $held_nets {
  $net clearSpecial
}
foreach inst $held_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set missing [trunk_nets_missing_rule]
puts "ECO: [llength $missing] trunk nets miss the double rule: [lmap net $missing {$net getName}]"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
source flow/supplies.tcl

# Check slew and load on the full extraction
# The constraints are read again, which puts back the limits of the
# specification.
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/7_eco_slew.spef
read_spef $layout_dir/7_eco_slew.spef
load_mode_constraints
report_check_types -max_slew -max_capacitance -violators -format end

# Write the layout and the hand-off views
write_def $layout_dir/7_eco.def
write_verilog $layout_dir/sestri_bf.v
write_abstract_lef -bloat_occupied_layers $layout_dir/sestri_bf.lef
write_sdc $layout_dir/sestri_bf.sdc

# Extract and write the parasitics
# The kit's rules hold one model, so the one file serves every corner.
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/sestri_bf.spef
read_spef $layout_dir/sestri_bf.spef
report_slack "after repair"
