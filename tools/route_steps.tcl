# Routing steps that use laypnr's own options
#
# Sourced by the routing and ECO stages alone, so that a change here reruns
# those stages and not the floorplan, placement and clock tree.

# Route nets again ahead of all others
# laypnr's detailed router takes -first_nets for nets that are routed first
# and give way last; with -no_timing they keep to their guides' layers and
# keep away from their neighbours rather than spend spacing by slack. The
# call routes every net that has no wire, as any detailed route does, and
# writes the violations that are left to the given file.
proc flow_route_nets_first {names drc_file} {
  detailed_route -first_nets $names -no_timing -output_drc $drc_file -verbose 1
}

# Route nets again ahead of all others, with wire between the tracks
# As above, with -spread_off_track, which lets the router lay wire between
# the tracks and gives the upper layers more tracks where they are full.
proc flow_route_nets_first_spread {names drc_file} {
  detailed_route -first_nets $names -no_timing -spread_off_track -output_drc $drc_file -verbose 1
}
