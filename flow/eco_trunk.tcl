# ECO stage, trunk repair

set ::clock_tree_built 1
set design_source build/layout/7_eco_rounds.def
source flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set rules $platform_dir/IHP_rcx_patterns.rules
source flow/trunk_repair.tcl
source tools/route_steps.tcl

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

# Keep the buffers that drive the adc_clk and pclk trees from the balance chains
set_dont_touch [get_cells *_chain_drive*]

# Time the repaired layout at the slew target of the last rounds
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/7_eco_slew.spef
read_spef $layout_dir/7_eco_slew.spef
load_mode_constraints
set_mode func
set_max_transition 0.68 [current_design]
report_slack "after the rounds"

# Route the trunk nets off the rule again, with wire between the tracks
# The rounds' routes fill the corridor west of the middle strips and leave
# trunk nets there at the default width (route-17b: 8 nets). Routed again
# ahead of the others, on the tracks alone, they stayed off the rule
# (route-16g: 11, then 10 and 10). With wire allowed between the tracks, and
# in a session of its own from the written layout, route-17b's fell to 5 and
# then 4 (a third round gained none in over ten minutes); the same repair at
# the end of the rounds' session left 7 and then 8. The nets still off the
# rule, those that the routing stage's plain rounds left among them, are
# then routed again in cleared room.
trunk_repair 2 "ECO trunk repair" $layout_dir/7_eco_drc.rpt flow_route_nets_first_spread
trunk_clear_repair 4 "ECO trunk repair in cleared room" $layout_dir/7_eco_drc.rpt

# Repair the hold that the new trunk wires moved
# The trunk's new wires shift the clock of the registers below it: on
# route-17b's layout the worst hold fell from +0.151 to +0.084 ns, on scan
# paths between the delay gather's engines. One more round mends that.
# The trunk is held through it, with its cells locked, because the round's
# routes otherwise push repaired trunk nets off the rule again (route-22a:
# none left after the cleared-room rounds, one after the hold round).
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
flow_repair_routed $rules 0.35 0.15 1 0 15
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

# Fill again and write the layout, with the trunk nets still off the rule
# flow/restore_trunk.py gives those their routing stage's wire back, and
# flow/eco_restore.tcl routes the others around it and writes the views.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
source flow/supplies.tcl
write_def $layout_dir/7_eco_trunk.def
set ch [open $layout_dir/7_eco_trunk_missing.txt w]
foreach net $missing {
  puts $ch [$net getName]
}
close $ch
