# Clock check session

# Name the layout, corner and mode of this session
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "build/layout/7_eco.def"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "build/layout/sestri_bf.spef"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
foreach file [list $layout $parasitics constraints/$mode.sdc] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
puts "clock check: $layout, corner $corner, mode $mode"

# Read the kit and the layout
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
lassign [dict get $corner_views $corner] cell_view sram_view
read_liberty $platform_dir/lib/$cell_view.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_view.lib
read_def $layout
set block [ord::get_db_block]

# Time the built tree on the extracted wires
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $parasitics
