# ECO steps that use laypnr's own commands and options
#
# As in pnr_steps.tcl, the layout scripts call these by name, and another
# place-and-route tool needs only this file rewritten.

# Repair timing and design limits on the routed layout, pricing every net
# The rounds of flow_repair_routed extract most nets quickly. On route-21d
# that read a lane's carrier net at the 0.68 ns slew target, where the full
# extraction read 0.791 ns and sign-off 0.878 ns, so the last repair of the
# ECO stage extracts every net in full.
proc flow_repair_routed_exact {rules setup_margin hold_margin rounds slew_margin cap_margin} {
  repair_routed_timing \
    -rounds $rounds \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}
