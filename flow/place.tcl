# Placement stages

set step $::env(PLACE_STEP)

if {$step eq "global"} {
  set design_source build/layout/1_floorplan.def
} else {
  set design_source build/layout/2_place_global.def
}
source flow/load.tcl

if {$step eq "global"} {
  # Spread the cells, then stitch the chains by where the flops landed
  # Buffers that the placer would add join no region and crowd the channels, so repair waits for the next step.
  global_placement -timing_driven -density 0.70 -keep_resize_below_overflow 0
  source flow/scan.tcl
  scan_stitch_chains
  source flow/supplies.tcl
  write_def $layout_dir/2_place_global.def
} else {
  # Drop the regions now that every unit stands in its own, so that new buffers may go anywhere
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }

  # Buffer for slew, load and fanout
  # The functional constraints hold scan_en and test_mode at 0, which keeps repair off their nets.
  # Lift that for the repair, so that both get a buffer tree, then restore it.
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en test_mode}]

  # Put a buffer on every port, so that the logic behind a port sees one
  # known driver or load, and the chip's wire to the port meets a single pin.
  buffer_ports -inputs -outputs
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set scan_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  puts "scan_en drives $scan_loads pins after repair"

  # Repair setup on the placement estimate
  # The timing-driven placer can leave a weak gate on a long net (route-22a:
  # a delay engine's root step at -0.245 ns, a nand2_1 into 0.06 pF), which
  # the clock stage would mend, but the placed design is held to its slack
  # too. The registers are timed 0.8 ns after the SRAMs, as the stage check
  # models the planned SRAM clock offset of the specification, section Read
  # timing.
  set register_clock_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] \
    -filter "direction == input && is_clock"]
  set_clock_latency 0.8 $register_clock_pins
  set_clock_latency 0.0 [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "is_clock"]
  repair_timing -setup -setup_margin 0.1 -few_cells -skip_pin_swap

  # Legalize and tidy
  detailed_placement
  improve_placement
  check_placement -verbose
  source flow/supplies.tcl
  write_def $layout_dir/3_place.def
}
