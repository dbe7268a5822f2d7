# Routing stage

set ::clock_tree_built 1
set design_source build/layout/4_cts.def
source flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set report [open $layout_dir/5_route.rpt w]
proc report_line {channel text} {
  puts $text
  puts $channel $text
}

# Put the double rule on the clock trunk, and keep the trunk on Metal4 and Metal5
# The rule's spacing is marked hard, so that the detailed router keeps it
# where it can rather than taper the wire (route-11's tree: 57 nets with
# wire off the rule after the route, against 78 with the spacing soft). The
# layout file keeps the mark (HARDSPACING) for the later stages.
source flow/trunk_repair.tcl
source tools/route_steps.tcl
longlife_assign_trunks
[$block findNonDefaultRule [longlife_trunk_rule]] setHardSpacing 1
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set name [$net getName]
    set found [get_nets -quiet $name]
    if {![llength $found]} {
      set found [get_nets -quiet [string map {\\ {}} $name]]
    }
    if {[llength $found] != 1} {
      error "trunk net $name matches [llength $found] nets in the timer"
    }
    lappend trunk_nets $found
  }
}
flow_net_layers $trunk_nets Metal4 Metal5

# Leave room on the lower layers for pin access
# Metal2 carries most of the pin access under the cells, so its capacity is
# cut hardest. Metal4 and Metal5 keep their full capacity, because the router
# drops the trunk rule from clock nets wherever those layers overflow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# Route globally
set congestion_file $layout_dir/5_route_congestion.rpt
file delete $congestion_file
global_route -guide_file $layout_dir/5_route.guide -congestion_report_file $congestion_file -verbose

# Sum the overflow from the congestion report
set overflow_edges 0
set overflow_tracks 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(-?[0-9]+)} $line -> tracks]} {
      incr overflow_edges
      incr overflow_tracks $tracks
    }
  }
  close $channel
}
report_line $report "Global route: overflow of $overflow_tracks tracks on $overflow_edges gcell edges"

# Count the trunk nets under the rule
set trunk_names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_names [$net getName]
  }
}
report_line $report "Global route: [llength $trunk_names] trunk nets carry the rule"

# Time on the global routes
estimate_parasitics -global_routing
report_line $report [format "Global route: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair what the routes detour
# Congestion in the west region sends some long nets round, which the
# placement estimate after the tree does not see. Slew and load are left to
# the ECO stage, which repairs them on extracted wires: repaired here on the
# global routes, they took 4,095 buffers, and the routes that followed could
# no longer cross the SRAM strips. The incremental route may end with
# overflow against the reduced capacity of Metal2 and Metal3, which the
# detailed router resolves with the full tracks.
global_route -start_incremental
# Setup keeps 0.15 ns in hand for the 12% of extra wire capacitance with
# which sign-off extracts the slow corner.
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_line $report [format "Global route, repaired: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement

# Route in detail
set drc_file $layout_dir/5_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# Route the trunk nets that miss the double rule again
# The nets still off the rule after the plain rounds are left to the ECO
# stage's trunk session, which routes them again in cleared room after the
# timing repair, whose routes move trunk wire anyway. At this stage, on
# route-23a, three cleared-room rounds took 54 minutes for one trunk net and
# left four Metal5 shorts over the west edge of a line buffer's SRAM, between
# the ends of its VDD and VSS straps (6 and 15 um inside the macro); two
# further router calls on that layout did not clear them.
set trunks_off_rule [trunk_repair 3 "Trunk repair" $drc_file]
report_line $report "Detailed route: $trunks_off_rule trunk nets miss the double rule after the trunk repair"

# Count what the router left
set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  while {[gets $channel line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
      incr markers
    }
  }
  close $channel
}
report_line $report "Detailed route: $markers router DRC markers"
set antenna_count [check_antennas]
report_line $report "Detailed route: $antenna_count antenna violations"

source flow/supplies.tcl
write_def $layout_dir/5_route.def

# Time on the extracted wires
# The DEF is written first, because the extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $layout_dir/5_route.spef
read_spef $layout_dir/5_route.spef
report_line $report [format "Extracted: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report
