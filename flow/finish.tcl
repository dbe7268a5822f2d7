# Final stage

set ::clock_tree_built 1
set design_source build/layout/5_route.def
source flow/load.tcl

# Fill the rows
# Decap cells are left out, because they break the kit's Metal1 rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
source flow/supplies.tcl

# Write the layout, netlist and abstract
write_def $layout_dir/6_final.def
write_verilog $layout_dir/sestri_bf.v
write_abstract_lef -bloat_occupied_layers $layout_dir/sestri_bf.lef
write_sdc $layout_dir/sestri_bf.sdc

# Extract and write the parasitics
# The kit's rules hold one model, so the one file serves every corner.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $layout_dir/sestri_bf.spef
read_spef $layout_dir/sestri_bf.spef
puts [format "Final: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
