# Layout netlist

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout $::env(LAYOUT_DEF)
set netlist $::env(NETLIST_FILE)

# Read the kit views and the layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $layout

# Leave out fill and decap cells
# They have no signal pins and no function, and a checker that reads the
# netlist against the cell library would find no model for some of them.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $master
  }
}
puts "Leaving out [llength $physical] physical cell types: [join $physical]"

# Write the netlist
file delete -force $netlist
write_verilog -remove_cells $physical $netlist
puts "Wrote $netlist from $layout"
