# Standard-cell power of one activity window

set window $::env(POWER_WINDOW)
set netlist $::env(POWER_NETLIST)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORT_DIR)
set parasitics $::env(POWER_SPEF)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Read the kit views at the typical corner
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib

# Read the netlist and the functional constraints
read_verilog $netlist
link_design sestri_bf
# Extracted parasitics exist only for a routed layout, which has its clock
# tree, so the clocks are propagated exactly when they are read.
if {$parasitics ne ""} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$parasitics ne ""} {
  read_spef $parasitics
  puts "power: $window: parasitics from $parasitics"
} else {
  puts "power: $window: no parasitics, so wire capacitance is left out"
}

# Annotate the window's activity
read_vcd -scope $scope $vcd
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  if {$source eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
puts "power: $window: $annotated pins annotated, $unannotated not"

# Write the reports
file mkdir $report_dir
report_power > $report_dir/$window.rpt
report_power -format json -digits 6 > $report_dir/$window.json
set summary [open $report_dir/$window.pins w]
puts $summary "annotated $annotated"
puts $summary "unannotated $unannotated"
close $summary
report_power
