# Timing model of one corner

# Load one corner alone, because with several loaded the fast model takes
# the slow clock-to-output and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set modes func
set design_source build/layout/7_eco.def
source flow/load.tcl
read_spef build/layout/sestri_bf.spef

# Drop the input drivers, which the model would count into every arc
set_drive 0 [all_inputs]

write_timing_model -corner $corner -library_name sestri_bf_$corner -cell_name sestri_bf \
  $layout_dir/sestri_bf_$corner.lib
puts "Wrote $layout_dir/sestri_bf_$corner.lib"
