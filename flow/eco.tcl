# ECO stage
#
# Repairs what the routed layout still misses on extracted parasitics, then
# writes the layout and the hand-off views: netlist, abstract, constraints and
# parasitics.

set ::clock_tree_built 1
set design_source build/layout/6_final.def
source flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set rules $platform_dir/IHP_rcx_patterns.rules

# Time the routed layout as it stands
# The constraints are read again once the wires are extracted, so that each
# port budget counts from the register at the mean clock arrival of this
# layout, as sign-off picks it, and not from the one nearest the mean of a
# wireless estimate.
extract_parasitics -ext_model_file $rules
load_mode_constraints
proc report_slack {label} {
  puts [format "ECO, %s: worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_slack "before repair"

# Repair in rounds on the routed layout
# The fillers come out so that new and larger cells find room. Each round
# sizes and buffers on the extracted wires in both modes, routes the touched
# nets in detail, extracts again, and is undone if it made timing worse. Slew
# and load misses behind the hold cells are repaired in the same rounds.
# Sign-off extracts the slow corner with 12% more capacitance than the kit's
# nominal rules, which this extraction uses (sign-off's parasitics note), so
# the repair keeps 0.20 ns of setup slack, 12% of each slew limit and 15% of
# each load limit in hand: on route-5 the flow's +0.08 ns read -0.13 ns in
# sign-off.
remove_fillers
flow_repair_routed $rules 0.20 0.05 4 12 15

# Fill again and write the layout
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
source flow/supplies.tcl
write_def $layout_dir/7_eco.def
write_verilog $layout_dir/sestri_bf.v
write_abstract_lef -bloat_occupied_layers $layout_dir/sestri_bf.lef
write_sdc $layout_dir/sestri_bf.sdc

# Extract and write the parasitics
# The kit's rules hold one model, so the one file serves every corner.
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/sestri_bf.spef
read_spef $layout_dir/sestri_bf.spef
report_slack "after repair"
