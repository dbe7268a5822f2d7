# Layout stage check

# Hold the newest stage, or the one that CHECK_DEF names
set design_source build/layout/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set design_source $::env(CHECK_DEF)
}
set stage [file rootname [file tail $design_source]]
set routed [regexp {^[5-9]_} $stage]
if {$routed} {
  set ::clock_tree_built 1
}
set corners slow
source flow/load.tcl

set failed 0
proc check {name ok detail} {
  global failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Read the open items, so that a listed miss does not stop CI
set pending {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^\s*(sestri_bf:\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $pending_file
}
proc listed {key} {
  global pending
  foreach row $pending {
    if {[string match $row $key]} {
      return 1
    }
  }
  return 0
}

# Check placement legality
set placement_ok [expr {![catch {check_placement} message]}]
check placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

# Check that every instance is placed and every supply pin is on a supply net
set unplaced 0
set open_supplies 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
      }
    }
  }
}
check placed [expr {$unplaced == 0}] "$unplaced unplaced instances"
check supplies [expr {$open_supplies == 0}] "$open_supplies supply pins off their supply net"

# Count the router's DRC markers of a routed stage
if {$routed} {
  set drc_file $layout_dir/${stage}_drc.rpt
  if {![file exists $drc_file]} {
    set drc_file $layout_dir/5_route_drc.rpt
  }
  if {![file exists $drc_file]} {
    check router_drc 0 "no DRC report of the router beside $design_source"
  } else {
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    check router_drc [expr {$markers == 0 || [listed sestri_bf:routing]}] "$markers markers in $drc_file"
  }
}

# Check setup and hold slack
# A routed stage is timed with its extracted parasitics. Before the tree the
# planned SRAM clock offset of the specification, section Read timing, is
# modelled on the ideal clocks.
set parasitics $layout_dir/$stage.spef
if {$routed && [file exists $parasitics]} {
  read_spef $parasitics
  # Count the port budgets from the mean clock arrival on these wires
  load_mode_constraints
} elseif {$routed} {
  check parasitics 0 "no $parasitics for the routed stage"
} else {
  estimate_parasitics -placement
}
if {!$routed} {
  set register_clock_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "direction == input && is_clock"]
  set_clock_latency 0.8 $register_clock_pins
  set_clock_latency 0.0 [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "is_clock"]
}
set setup_slack [worst_slack -max]
if {$routed} {
  set hold_slack [worst_slack -min]
  set hold_ok [expr {$hold_slack >= 0.0 || [listed sestri_bf:slack]}]
  check hold $hold_ok [format "worst hold slack %.3f ns at the slow corner" $hold_slack]
}
set slack_ok [expr {$setup_slack >= 0.0 || [listed sestri_bf:slack]}]
check slack $slack_ok [format "worst setup slack %.3f ns at the slow corner%s" $setup_slack [expr {$setup_slack < 0.0 && $slack_ok ? ", listed in signoff/pending" : ""}]]

if {$failed > 0} {
  puts "Stage check FAILED: $failed checks"
  exit 1
}
puts "Stage check passed"
