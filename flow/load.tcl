# Design and kit loading

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set layout_dir build/layout
file mkdir $layout_dir

set_thread_count 4

# Read technology, cells and SRAM
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef

# Read the corners, slow and fast unless the stage names fewer
if {![info exists corners]} {
  set corners {slow fast}
}
# Time both modes unless the stage names one
# Scan shift times every path between the clock domains, which the
# functional mode leaves to the synchronizers, so its hold misses are
# repaired alongside the functional ones.
if {![info exists modes]} {
  set modes {func shift}
}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
set corner_libraries [dict create]
foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_view sram_view
  set files [list $platform_dir/lib/$cell_view.lib $sram_dir/lib/${sram_master}_$sram_view.lib]
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libraries $corner $files
}

# Read the netlist or the previous stage
if {$design_source eq "netlist"} {
  read_verilog build/synth/sestri_bf.v
  link_design sestri_bf
} else {
  read_def $design_source
}

# Read constraints and wire values
# The functional mode takes the corners' scenes. Every further mode gets a
# scene at each corner.
# A script that reads no timing sets modes to an empty list and skips them.
if {[llength $modes] > 0} {
  read_sdc -mode func constraints/func.sdc
}
foreach mode $modes {
  if {$mode eq "func"} {
    continue
  }
  read_sdc -mode $mode constraints/$mode.sdc
  foreach corner $corners {
    define_scene ${corner}_$mode -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
if {[llength $modes] > 0} {
  set_mode func
}
# Wire values for estimates, with the kit's via resistances
# The platform's script sets every via to a tenth of the technology LEF's
# resistance (2 ohms for Via1 to Via4, against 20), in kilohms. Estimates
# and extraction take each cut layer's resistance from there, and the final
# layout is judged on the kit's values, so each cut layer gets back the value
# that its LEF gives.
set tech_db [ord::get_db_tech]
set cut_resistance [dict create]
foreach layer [$tech_db getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}
source $platform_dir/setRC.tcl
dict for {name resistance} $cut_resistance {
  set_layer_rc -via $name -resistance [expr {$resistance / 1000.0}]
}
source tools/pnr_steps.tcl
flow_estimate_like_extraction $platform_dir/IHP_rcx_patterns.rules

# Keep signals below TopMetal1 and the clock trunk on Metal4 and Metal5
set routing_layers {-signal Metal2-Metal5 -clock Metal4-Metal5}
if {$design_source ne "netlist"} {
  set_routing_layers {*}$routing_layers
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "Loaded [llength [$block getInsts]] instances from $design_source"

# Read every mode's constraints again
# A stage that builds the clock trees reads them anew, so that the clocks
# are propagated in every mode.
proc load_mode_constraints {} {
  global modes
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set_mode func
}
