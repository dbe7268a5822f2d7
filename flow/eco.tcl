# ECO stage

set ::clock_tree_built 1
set design_source build/layout/6_final.def
source flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_spef build/layout/sestri_bf.spef

# Collect the nets at the router's last markers
set marker_nets {}
set drc_file $layout_dir/5_route_drc.rpt
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  while {[gets $channel line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ne "PIN" && [$block findNet $name] ne "NULL"} {
        lappend marker_nets $name
      }
    }
  }
  close $channel
}
set marker_nets [lsort -unique $marker_nets]

# Count what is left to repair
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns, %d nets at router markers" \
  $setup_slack $hold_slack [llength $marker_nets]]

if {$setup_slack >= 0 && $hold_slack >= 0 && ![llength $marker_nets]} {
  puts "ECO: nothing to repair, the routed layout is kept as it is"
  write_def $layout_dir/7_eco.def
  exit
}

# Record every cell's master, so that touched nets can be found afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair in place
# Setup is repaired by sizing within each cell's footprint, which moves no
# cell and leaves the base layers as they are. The layout has no spare cells,
# so hold misses still need new delay cells in the filler gaps.
remove_fillers
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffering
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint
}
detailed_placement

# Reroute the nets of changed cells and of the markers
set touched [dict create]
foreach name $marker_nets {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $layout_dir/7_eco_drc.rpt -verbose 1

# Fill again and write the result
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source flow/supplies.tcl
write_def $layout_dir/7_eco.def
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $layout_dir/7_eco.spef
read_spef $layout_dir/7_eco.spef
puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns after the repair" \
  [worst_slack -max] [worst_slack -min]]
