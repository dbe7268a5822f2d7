# ECO stage, last nets routed again

# The stage's layout from flow/eco_restore.tcl is changed in place: nets that
# go far round are routed again, and any cells that ECO_MOVES names are moved
# so that their nets get new wire. The views are written again from the
# result.
set ::clock_tree_built 1
set design_source build/layout/7_eco.def
source flow/load.tcl
set rules $platform_dir/IHP_rcx_patterns.rules
source flow/trunk_repair.tcl

proc report_slack {label} {
  puts [format "ECO, %s: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

# Cells to move, with the reason
# A layout whose sign-off extraction reads a net in parts names the cells to
# move in a file of its own, given as ECO_MOVES; each entry is a cell and the
# number of sites to move it. The present layout needs none.
set moves {}
if {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) ne ""} {
  source $::env(ECO_MOVES)
}

# Find the nets over the slew limit whose wire goes far round
# A net is taken when its wire is over three times its pins' half perimeter
# and 100 um longer. route-22c: net35820 from a buf_8 north of the middle
# strips to a buf_1 south of them, 530 um apart in the channel between the
# strip columns, was routed 4,610 um round the east edge and read 2.1 ns of
# slew at sign-off; routed again alone it took 820 um.
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/7_eco_slew.spef
read_spef $layout_dir/7_eco_slew.spef
load_mode_constraints
report_slack "before the last nets"
sta::redirect_string_begin
report_check_types -max_slew -violators -format end
set slew_report [sta::redirect_string_end]
set reroute [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set length 0
  foreach shape [trunk_wire_shapes $net] {
    lassign $shape via layers wire_box
    if {!$via} {
      lassign $wire_box x1 y1 x2 y2
      set length [expr {$length + max($x2 - $x1, $y2 - $y1) / double($dbu)}]
    }
  }
  if {$length > 3 * $span && $length > $span + 100} {
    puts [format "ECO: %s over the slew limit at %s, wire %.0f um for a span of %.0f um" \
      [$net getName] $pin_name $length $span]
    dict set reroute [$net getName] $net
  }
}

# Move the named cells, every other cell locked
remove_fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach {name sites} $moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name to move is not in the layout"
  }
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $sites * $site_width}] $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach {name sites} $moves {
  set inst [$block findInst $name]
  puts "ECO: $name placed at [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] um"
}

# Route the nets again
global_route -start_incremental
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/7_eco_drc.rpt -verbose 1
puts "ECO: [dict size $reroute] nets routed again: [dict keys $reroute]"
set missing [trunk_nets_missing_rule]
puts "ECO: [llength $missing] trunk nets miss the double rule: [lmap net $missing {$net getName}]"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
source flow/supplies.tcl

# Write the layout and the hand-off views
write_def $layout_dir/7_eco.def
write_verilog $layout_dir/sestri_bf.v
write_abstract_lef -bloat_occupied_layers $layout_dir/sestri_bf.lef
write_sdc $layout_dir/sestri_bf.sdc

# Extract and write the parasitics
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/sestri_bf.spef
read_spef $layout_dir/sestri_bf.spef
report_slack "after the last nets"
