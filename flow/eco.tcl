# ECO stage
#
# Repairs what the routed layout still misses on extracted parasitics. The
# trunk repair follows in flow/eco_trunk.tcl, and the restore of the trunk's
# routed wire and the hand-off views (netlist, abstract, constraints and
# parasitics) in flow/eco_restore.tcl.

set ::clock_tree_built 1
set design_source build/layout/6_final.def
source flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set rules $platform_dir/IHP_rcx_patterns.rules

# Time the routed layout as it stands
# The constraints are read again once the wires are extracted, so that each
# port budget counts from the register at the mean clock arrival of this
# layout, as sign-off picks it, and not from the one nearest the mean of a
# wireless estimate.
extract_parasitics -ext_model_file $rules
load_mode_constraints
proc report_slack {label} {
  puts [format "ECO, %s: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_slack "before repair"

# Repair in rounds on the routed layout
# The fillers come out so that new and larger cells find room. Each round
# sizes and buffers on the extracted wires in both modes, routes the touched
# nets in detail, extracts again, and is undone if it made timing worse. Slew
# and load misses behind the hold cells are repaired in the same rounds.
# Sign-off extracts the slow corner with 12% more capacitance than the kit's
# nominal rules, which this extraction uses, and the fast corner with 12%
# less (sign-off's parasitics note), so the repair keeps 0.35 ns of setup
# slack, 0.15 ns of hold slack, 12% of each slew limit and 15% of each load
# limit in hand: on route-6e the flow's +0.236 ns setup and +0.099 ns hold
# read -0.180 ns and -0.021 ns in sign-off, and on route-10 +0.246 ns read
# -0.016 ns on a path from the ingest buffer to a line buffer, which crosses
# the SRAM strips with about 6 ns of buffered wire.
remove_fillers

# Keep the trunk on Metal4 and Metal5 in the routing of this stage
# The layer range of the routing stage is not kept in the layout file, and
# without it the repair rounds rerouted 29 trunk nets on Metal2 and Metal3.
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

# Drive the wire from each balance chain to its tree with a buffer
# The last delay cell of the adc_clk and pclk balance chains stands beside
# the port and drove the wire to the tree's root itself: 0.515 ns of slew at
# the root's input at the slow corner on route-6, against 0.4 ns. A buffer
# beside that cell now drives the wire, and the two nets are routed again.
global_route -start_incremental
set chain_nets {}
foreach clock {adc_clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1 || ![string match ${clock}_balance* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ${clock}_balance* [[$driver getInst] getName]]} {
    error "ECO: no balance chain behind the $clock port"
  }
  lassign [[$driver getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets [$net getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_chain_drive -net_name ${clock}_chain_drive]
  set_dont_touch $buffer
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend chain_nets $net [[$buffer_inst findITerm X] getNet]
  puts "ECO: [$buffer_inst getName] drives the $clock tree from [[$driver getInst] getName]"
}
detailed_placement
source flow/supplies.tcl
foreach net $chain_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/7_eco_drc.rpt -verbose 1

# Keep the trunk's cells in place
# The legalization of the repair rounds moves the buffers, clock gates and
# antenna cells on trunk nets by a few microns, and the router then routes
# those nets again, partly at the default width or on Metal3: 23 of the 31
# trunk nets that route-16a's rounds left off the double rule had such a
# move. With these cells locked until the stage's last route, route-16i
# ends with 11 trunk nets off the rule (route-15: 23). The rest are nets
# that the routes push aside; holding the trunk against that was tried in
# route-16a to route-16h and cost timing and slew (see the route-16
# record).
set trunk_cells [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set trunk_cells [$inst getName] $inst
    }
  }
}
dict for {name inst} $trunk_cells {
  $inst setPlacementStatus LOCKED
}
puts "ECO: [dict size $trunk_cells] cells on trunk nets locked in place"

flow_repair_routed $rules 0.35 0.15 4 12 15

# Repair slew and load on the scan_en and test_mode nets
# Both modes hold these ports constant, so the repair rounds leave their
# nets out, although their slew and load are held to the limits like any
# other's: on route-8 36 pins of these nets read up to 1.70 ns of slew at
# the slow corner. The functional hold is lifted for one repair of design
# limits on the extracted wires; the new and resized cells are legalized
# with every other cell locked, and only the nets that they touch are routed
# again.
# Only the nets that the two ports hold constant are repaired here: the
# repair rounds above own the others, and on route-9 this step, with every
# net open to it, put 221 buffers on functional nets, which legalized far
# from their loads among the locked cells and left -0.64 ns of setup.
set_mode func
set test_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::db_to_sta_pin $driver]] in {0 1}} {
    dict set test_nets [$net getName] 1
  }
}
foreach name {scan_en test_mode} {
  dict set test_nets [[[$block findBTerm $name] getNet] getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $test_nets [$net getName]]} {
    lappend held_nets [sta::db_to_sta_net $net]
  }
}
puts "ECO: [dict size $test_nets] nets held constant by scan_en and test_mode, [llength $held_nets] others kept from this repair"
set_dont_touch $held_nets
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators -format end
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 12 -cap_margin 15
unset_dont_touch $held_nets
set changed_insts {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
    dict set changed_names $name 1
  }
}
puts "ECO: [llength $changed_insts] cells new or resized on the test nets"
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
load_mode_constraints

# Repair slew near the limit
# The repair rounds read most nets by a quicker extraction and hold 12% of
# the limit in hand on that reading, and the routes of the test-net step
# move the wires of neighbouring nets. On route-11 the full extraction of
# this stage read 102 pins above 0.68 ns, two of them at 0.727 and 0.747 ns,
# which sign-off read at 0.815 and 0.803 ns against the 0.8 ns limit; over
# the pins above 0.6 ns sign-off read up to 13% more than this extraction
# (median 8%). Two more repair rounds therefore run here with the data slew
# limit lowered to 0.68 ns. A larger margin in the first rounds (18%,
# route-14) left pins over the limit and cost setup, and a repair of design
# limits with buffers placed on straight lines (route-15a) put repeaters on
# nets that are routed round the SRAM strips, up to 1.09 ns; the rounds put
# their repeaters where the wires run.
set eco_slew_target 0.68
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/7_eco_slew.spef
read_spef $layout_dir/7_eco_slew.spef
set_mode func
set_max_transition $eco_slew_target [current_design]
puts "ECO: pins above $eco_slew_target ns of slew on the full extraction:"
report_check_types -max_slew -violators -format end
flow_repair_routed $rules 0.35 0.15 2 0 15

# Free the trunk's cells again and write the repaired layout
# The trunk repair that follows runs in a session of its own, from this file.
dict for {name inst} $trunk_cells {
  $inst setPlacementStatus PLACED
}
source flow/supplies.tcl
write_def $layout_dir/7_eco_rounds.def
