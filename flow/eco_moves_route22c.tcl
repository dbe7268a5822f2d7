# Cell moves of route-22d's fifth ECO session, for flow/eco_nets.tcl (ECO_MOVES)
#
# Not part of the build: the layout of commit 8ba9432 (route-22d) ran this
# move in flow/eco_nets.tcl, and later layouts need it only if the sign-off
# extraction reads the same net in parts again.
#
# route-22c: the router joins the five pins of this lane net in a tree that
# the sign-off extraction reads as two parts (pins A of _08655_ and _08650_
# and B of _08652_ cut off from C of _09639_), while the flow's extraction
# and the layout join them. Moved four sites, the cell's nets get a tree
# that both read whole.
set moves {
  {g_line\[0\].g_lane\[1\].u_rotation_lane._09639_} 4
}
