# Final stage

set ::clock_tree_built 1
set design_source build/layout/5_route.def
source flow/load.tcl

# Fill the rows
# Decap cells are left out, because they break the kit's Metal1 rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
source flow/supplies.tcl

# Write the filled layout for the ECO stage, which writes the hand-off views
write_def $layout_dir/6_final.def
