# Layout netlist for the scan simulation

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the kit views and the stitched layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(SCAN_DEF)

# Write it out as Verilog
write_verilog $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST) from $::env(SCAN_DEF)"
