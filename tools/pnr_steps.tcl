# Layout steps that use laypnr's own commands and options
#
# The layout scripts in flow/ keep to OpenROAD's commands. Where laypnr's
# own commands or options do a step better, the step is a procedure here, and
# the layout scripts call it by the procedure's name. Another place-and-route
# tool needs only this file rewritten.

# Have wire estimates foretell the extraction
# Without extraction rules the estimates go by the platform's per-layer
# values alone, which put the clock trunks about 1 ns early against the
# extracted layout.
# The checks that run in plain OpenROAD, which lacks the command, estimate
# by those values and say so.
proc flow_estimate_like_extraction {rules} {
  if {![llength [info commands set_extraction_rules_file]]} {
    puts "pnr_steps: this session estimates wires by the per-layer values alone"
    return
  }
  set_extraction_rules_file $rules
}

# Build the clock trees
# Sinks per leaf, the largest span of a leaf cluster in microns, the skew
# bound and the slew at the register clock pins come from the caller. The
# builder keeps to the plain buffer family. Given nets, it builds below those
# alone and leaves the cells above them.
proc flow_clock_trees {cluster_size cluster_span max_skew max_slew {nets {}}} {
  set net_option {}
  if {[llength $nets]} {
    set net_option [list -clk_nets $nets]
  }
  clock_tree_synthesis \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_span \
    -max_skew $max_skew \
    -max_slew $max_slew \
    -max_sink_slew $max_slew \
    -apply_ndr none \
    {*}$net_option
}

# Repair setup and keep the clock tree
# laypnr's setup repair otherwise ends by changing the clock tree for skew on
# purpose; -skip_last_gasp leaves that finish out. Its cell moves stay: with
# -skip_cell_moves the new buffers stood at one end of nets that cross the
# SRAM strips, and 177 pins missed the slew limit after routing (route-9).
proc flow_repair_setup_keeping_clocks {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}

# Keep nets on a range of routing layers
# The routers and later repairs keep to it; the way into a pin may leave it.
proc flow_net_layers {nets bottom top} {
  if {![llength $nets]} {
    error "flow_net_layers: no nets given"
  }
  set_net_routing -layers $bottom-$top $nets
}

# Repair timing and design limits on the routed layout
# Each round repairs on extracted parasitics, routes the changed nets in
# detail, extracts again and is undone if it made timing worse.
# The slew and load margins, in percent of each limit, go to the repair of
# design limits within each round.
proc flow_repair_routed {rules setup_margin hold_margin rounds slew_margin cap_margin} {
  repair_routed_timing \
    -rounds $rounds \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}
