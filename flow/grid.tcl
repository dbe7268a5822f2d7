# Power grid

source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across each SRAM strip, over the macros' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -halo $halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 5.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
