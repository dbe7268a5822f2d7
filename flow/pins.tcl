# Pin placement

# Sort every port onto its edge
set west_ports {}
set east_ports {}
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match adc_* $name]} {
    lappend west_ports $name
  } elseif {[regexp {^(out_data|out_valid|out_ready)} $name]} {
    lappend east_ports $name
  } elseif {[regexp {^(tx_marker|rst_n|pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|scan_en|test_mode|scan_in|scan_out)} $name]} {
    lappend north_ports $name
  } else {
    error "port $name has no edge"
  }
}
puts "Pins: [llength $west_ports] west, [llength $east_ports] east, [llength $north_ports] north"

# Put the clock at the head of the west channel
set channel_x [expr {$strip_llx + $sram_width + ($column_pitch - $sram_width) / 2}]
place_pin -pin_name clk -layer Metal4 -location [list $channel_x $die_height] -force_to_die_boundary

# Keep north pins over the west region, where no SRAM blocks their way down
set north_end [expr {$strip_llx - $halo}]
set east_low [expr {$middle - $core_height / 4}]
set east_high [expr {$middle + $core_height / 4}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $north_ports -region top:$core_llx-$north_end
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
