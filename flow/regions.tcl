# Placement regions

# Bound the bands by the strips' pin edges
set band_a_top [expr {[lindex [dict get $strip_y 0] 0] - $halo}]
set band_a_bottom [expr {[lindex [dict get $strip_y 1] 0] + $sram_height + $halo}]
set band_b_top [expr {[lindex [dict get $strip_y 2] 0] - $halo}]
set band_b_bottom [expr {[lindex [dict get $strip_y 3] 0] + $sram_height + $halo}]
set band_a_middle [expr {($band_a_top + $band_a_bottom) / 2}]
set band_b_middle [expr {($band_b_top + $band_b_bottom) / 2}]

# Size the east region at mid-height for 62% local density
set east_llx [expr {$strip_urx + $halo}]
set east_height [expr {min($core_height, max(4 * $gap, $east_area / 0.62 / ($core_urx - $east_llx)))}]
set east_lly [expr {max($core_lly, $middle - $east_height / 2)}]
set east_ury [expr {min($core_ury, $middle + $east_height / 2)}]

# Extend the west region into the west ends of both bands when it overflows
set west_urx [expr {$strip_llx - $halo}]
set west_room [expr {($west_urx - $core_llx) * $core_height}]
set west_overflow [expr {$west_area / 0.62 - $west_room}]
set band_llx $strip_llx
set west_boxes [list [list $core_llx $core_lly $west_urx $core_ury]]
if {$west_overflow > 0} {
  set band_height [expr {$band_a_top - $band_a_bottom + $band_b_top - $band_b_bottom}]
  set band_llx [expr {$strip_llx + ceil($west_overflow / $band_height / $site_width) * $site_width}]
  lappend west_boxes [list $strip_llx $band_a_bottom $band_llx $band_a_top]
  lappend west_boxes [list $strip_llx $band_b_bottom $band_llx $band_b_top]
  puts [format "West region overflows by %.0f um2 and takes the first %.0f um of both bands" \
    $west_overflow [expr {$band_llx - $strip_llx}]]
}

set region_boxes [dict create \
  west   $west_boxes \
  east   [list [list $east_llx $east_lly $core_urx $east_ury]] \
  band_0 [list [list $band_llx $band_a_middle $strip_urx $band_a_top]] \
  band_1 [list [list $band_llx $band_a_bottom $strip_urx $band_a_middle]] \
  band_2 [list [list $band_llx $band_b_middle $strip_urx $band_b_top]] \
  band_3 [list [list $band_llx $band_b_bottom $strip_urx $band_b_middle]]]
set region_units [dict create \
  west   {engines gather ingest sequencer registers} \
  east   {accumulators output_fifo} \
  band_0 {lanes_0 line_buffer_0} \
  band_1 {lanes_1 line_buffer_1} \
  band_2 {lanes_2 line_buffer_2} \
  band_3 {lanes_3 line_buffer_3}]

# Make an inclusive region for each, so other cells may still use its room
foreach region [dict keys $region_boxes] {
  set region_db [odb::dbRegion_create $block $region]
  $region_db setRegionType INCLUSIVE
  set box_area 0.0
  foreach box [dict get $region_boxes $region] {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region_db [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region_db $region]
  set area 0.0
  set count 0
  foreach unit [dict get $region_units $region] {
    if {![dict exists $unit_insts $unit]} {
      error "unit $unit has no cells"
    }
    foreach inst [dict get $unit_insts $unit] {
      $group addInst $inst
      incr count
    }
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  puts [format "Region %-7s %8.0f um2, %6d cells, density %.0f%%" $region \
    $box_area $count [expr {100.0 * $area / $box_area}]]
}
