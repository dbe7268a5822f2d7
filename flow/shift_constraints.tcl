# Scan shift constraints of the final layout

# Write them as the timer holds them, with the port budgets resolved
set ::clock_tree_built 1
set design_source build/layout/7_eco.def
source flow/load.tcl
set_mode shift
write_sdc $layout_dir/sestri_bf_shift.sdc
puts "Wrote $layout_dir/sestri_bf_shift.sdc"
