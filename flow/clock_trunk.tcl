# Core clock trunk
#
# clk enters at the head of the west channel. The trunk runs down both
# channels on Metal4 and along the bands on Metal5, so that no clock wire
# above the leaf trees has to cross an SRAM strip where the strip blocks
# Metal1 to Metal4. It feeds one tap in each region that is free of SRAMs:
# the west region, the upper band, each half of the lower band and the east
# region. The tree builder then builds a tree below each tap and each clock
# gate, within that region. The trunk cells are placed here, from the SRAM
# placement, and kept from later repair.
#
# Procedures: trunk_geometry reads the regions and channels from the placed
# SRAMs; trunk_build moves the sinks of clk onto the taps and builds the
# trunk above them; trunk_balance delays the taps whose registers are early.

set trunk_cell sg13g2_buf_16
set trunk_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Read the strips, bands and channels from the SRAMs
# The strips are the rows of SRAMs, sorted from the top. The upper band lies
# between the first and second strip, the lower band between the third and
# fourth; the west channel lies between the first and second column.
proc trunk_geometry {} {
  global block dbu
  set columns {}
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    lappend strips [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  set columns [lsort -unique -real -index 0 $columns]
  set strips [lsort -unique -real -decreasing -index 0 $strips]
  if {[llength $columns] != 3 || [llength $strips] != 4} {
    error "trunk: expected 3 SRAM columns and 4 strips, found [llength $columns] and [llength $strips]"
  }
  set halo 15.0
  dict set geometry west_edge [expr {[lindex $columns 0 0] - $halo}]
  dict set geometry east_edge [expr {[lindex $columns 2 1] + $halo}]
  dict set geometry upper_top [expr {[lindex $strips 0 0] - $halo}]
  dict set geometry upper_bottom [expr {[lindex $strips 1 1] + $halo}]
  dict set geometry lower_top [expr {[lindex $strips 2 0] - $halo}]
  dict set geometry lower_bottom [expr {[lindex $strips 3 1] + $halo}]
  dict set geometry middle [expr {([lindex $strips 1 0] + [lindex $strips 2 1]) / 2}]
  dict set geometry west_channel [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}]
  dict set geometry east_channel [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2}]
  dict set geometry band_split [expr {([dict get $geometry west_channel] + [dict get $geometry east_channel]) / 2}]
  return $geometry
}

# Name the region of a point
proc trunk_region {geometry x y} {
  if {$x < [dict get $geometry west_edge]} {
    return west
  }
  if {$x > [dict get $geometry east_edge]} {
    return east
  }
  if {$y > [dict get $geometry middle]} {
    return upper
  }
  if {$x < [dict get $geometry band_split]} {
    return lower_west
  }
  return lower_east
}

proc trunk_place {inst x y} {
  global dbu
  set db_inst [$::block findInst [get_full_name $inst]]
  $db_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $db_inst setPlacementStatus PLACED
  return $db_inst
}

# Make a trunk buffer that drives a new net
proc trunk_buffer {name x y} {
  global block trunk_cell
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_drive {driver load} {
  [$load findITerm A] connect [[$driver findITerm X] getNet]
}

# Find the regions that a clock cell's registers lie in
# A buffer's regions are its own and those of every sink below it. Any other
# cell (a clock gate, a delay cell, a register) counts by its own place.
proc trunk_is_tree_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf|inv)_} $name] && ![string match clock_t* [$inst getName]]}]
}

proc trunk_zones {geometry inst} {
  global trunk_zone_memo dbu
  set id [$inst getId]
  if {[info exists trunk_zone_memo($id)]} {
    return $trunk_zone_memo($id)
  }
  lassign [$inst getLocation] x y
  set zones [list [trunk_region $geometry [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  if {[trunk_is_tree_buffer $inst]} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend zones {*}[trunk_zones $geometry [$iterm getInst]]
        }
      }
    }
  }
  set trunk_zone_memo($id) [lsort -unique $zones]
  return $trunk_zone_memo($id)
}

# Replace the top of the tree with the trunk
# The tree builder's buffers whose registers span several regions are taken
# out. Below them, each buffer whose registers lie in one region, each clock
# gate and each register is hung on its region's tap. The buffers kept stand
# where the tree builder put them, so the trees below the taps stay as they
# were balanced; the tree builder then builds each tap's net over those
# sinks, taking the time below each into account. Returns the tap nets.
proc trunk_build {geometry} {
  global block dbu trunk_zone_memo
  array unset trunk_zone_memo
  set clock_net [$block findNet clk]
  set west_channel [dict get $geometry west_channel]

  # Walk down from the port through the buffers that span regions
  set frontier [dict create]
  set removed {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set zones [trunk_zones $geometry $inst]
      if {[trunk_is_tree_buffer $inst] && [llength $zones] > 1} {
        lappend removed $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        dict lappend frontier [lindex $zones 0] $iterm
      }
    }
  }

  # Take the spanning buffers out
  foreach iterm [concat {*}[dict values $frontier]] {
    $iterm disconnect
  }
  foreach inst $removed {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "Clock trunk: [llength $removed] tree buffers spanning several regions taken out"

  # Root at the mouth of the west channel in the upper band, and a band
  # driver beside it for the upper and west taps
  set root_y [expr {[dict get $geometry upper_top] - 8.0}]
  set root [trunk_buffer clock_trunk_root $west_channel $root_y]
  [$root findITerm A] connect $clock_net
  set band [trunk_buffer clock_trunk_band $west_channel [expr {$root_y - 8.0}]]
  trunk_drive $root $band

  # Run down each channel from a driver at its mouth in the upper band to a
  # repeater at its mouth in the lower band
  # Each channel feeds the half of the lower band on its side. The east
  # region, at mid-height, is fed from the east channel's upper driver, since
  # the way through the lower band is about 0.8 mm longer.
  set upper_mouth [expr {[dict get $geometry upper_bottom] + 2.0}]
  set lower_mouth [expr {[dict get $geometry lower_top] - 8.0}]
  set channel [trunk_buffer clock_trunk_channel $west_channel $upper_mouth]
  trunk_drive $root $channel
  set lower [trunk_buffer clock_trunk_lower $west_channel $lower_mouth]
  trunk_drive $channel $lower
  set east_channel [dict get $geometry east_channel]
  set east_upper [trunk_buffer clock_trunk_east_channel $east_channel $upper_mouth]
  trunk_drive $root $east_upper
  set east_lower [trunk_buffer clock_trunk_east_lower $east_channel $lower_mouth]
  trunk_drive $east_upper $east_lower

  # One tap in each region, at the centre of its sinks, fed along the band
  # from the band driver (upper band, west region), from a channel's lower
  # repeater (lower band) or from the east channel's upper driver (east
  # region)
  set tap_nets {}
  dict for {region iterms} $frontier {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + double($x) / $dbu}]
      set sum_y [expr {$sum_y + double($y) / $dbu}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set tap [trunk_buffer clock_tap_$region $x $y]
    foreach iterm $iterms {
      $iterm connect [[$tap findITerm X] getNet]
    }
    switch $region {
      upper -
      west {
        trunk_drive $band $tap
      }
      lower_west {
        trunk_drive $lower $tap
      }
      lower_east {
        trunk_drive $east_lower $tap
      }
      east {
        trunk_drive $east_upper $tap
      }
      default {
        error "trunk: no driver for the $region region"
      }
    }
    lappend tap_nets [[$tap findITerm X] getNet]
    puts [format "Clock trunk: tap in the %s region at (%.0f, %.0f) um with %d sinks" $region $x $y [llength $iterms]]
  }
  return $tap_nets
}

# Delay the taps whose registers are early
# Each tap's registers are those reached from it through buffers, gates and
# delay cells. A tap whose mean arrival is more than the tolerance ahead of
# the latest tap gets delay cells ahead of its driver, the largest that does
# not overshoot first.
proc trunk_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend nets [$output getNet]
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc trunk_mean {pins} {
  if {![llength $pins]} {
    error "trunk: a tap reaches no register"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc trunk_balance {tap_nets tolerance} {
  global block trunk_delay_cells
  set taps [dict create]
  foreach net $tap_nets {
    dict set taps [$net getName] [trunk_registers $net]
  }
  set latest 0.0
  dict for {name pins} $taps {
    set latest [expr {max($latest, [trunk_mean $pins])}]
  }
  dict for {name pins} $taps {
    set driver [[$block findNet $name] getFirstOutput]
    set tap [$driver getInst]
    set count 0
    set lag [expr {$latest - [trunk_mean $pins]}]
    unset_dont_touch [get_cells [$tap getName]]
    while {$lag > $tolerance && $count < 20} {
      lassign [$tap getLocation] x y
      set inst [insert_buffer -buffer_cell [lindex $trunk_delay_cells 0] -load_pins [list [$tap getName]/A] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name clock_tap_delay -net_name clock_tap_delay]
      set db_inst [$block findInst [get_full_name $inst]]
      foreach cell $trunk_delay_cells {
        $db_inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set next_lag [expr {$latest - [trunk_mean $pins]}]
        if {$next_lag >= -$tolerance} {
          break
        }
      }
      set_dont_touch $inst
      set lag $next_lag
      incr count
    }
    set_dont_touch [get_cells [$tap getName]]
    puts [format "Clock trunk: tap %s, %d registers, mean arrival %.3f ns, %d delay cells, %.3f ns behind the latest" \
      $name [llength $pins] [trunk_mean $pins] $count $lag]
  }
}

# Name a database net in the timer
proc trunk_sta_net {net} {
  set name [$net getName]
  set found [get_nets -quiet $name]
  if {![llength $found]} {
    set found [get_nets -quiet [string map {\\ {}} $name]]
  }
  if {[llength $found] != 1} {
    error "trunk: net $name matches [llength $found] nets in the timer"
  }
  return $found
}

# List the nets that the tree builder is to build below
# These are the clock nets with a load other than a trunk cell: the taps,
# the outputs of clock gates and delay cells, and the adc_clk and pclk ports.
proc trunk_tree_nets {} {
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_t* [[$iterm getInst] getName]]} {
        set other 1
        break
      }
    }
    if {$other} {
      lappend nets [trunk_sta_net $net]
    }
  }
  return $nets
}

# Raise the early branches of a tree
# The target is the latest arrival of the clock's registers, less the latest
# thousandth, so that a stray register does not set it. Walking down from
# the given nets, each buffer, clock gate or delay cell whose latest register is
# more than the tolerance ahead of the target gets delay cells on its clock
# input, the largest that does not overshoot first; then its own branches are
# looked at in turn. Registers and SRAMs are not delayed one by one.
proc trunk_branch_latest {net} {
  set latest {}
  foreach pin [trunk_registers $net] {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc trunk_balance_branches {root_nets tolerance} {
  global block trunk_delay_cells dbu
  set arrivals {}
  foreach net $root_nets {
    foreach pin [trunk_registers $net] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set target [lindex $arrivals [expr {$count - 1 - $count / 1000}]]
  puts [format "Clock branches: %d registers from %.3f to %.3f ns, target %.3f ns" \
    $count [lindex $arrivals 0] [lindex $arrivals end] $target]

  set inserted 0
  set branches 0
  set nets $root_nets
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set branch_net [$output getNet]
      set latest [trunk_branch_latest $branch_net]
      if {$latest eq {}} {
        continue
      }
      set lag [expr {$target - $latest}]
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set cells 0
      # A trunk cell is kept from repair, not from delay ahead of it
      set kept [$inst isDoNotTouch]
      if {$kept && $lag > $tolerance} {
        $inst setDoNotTouch 0
      }
      while {$lag > $tolerance && $cells < 8} {
        lassign [$inst getLocation] x y
        set delay [insert_buffer -buffer_cell [lindex $trunk_delay_cells 0] -load_pins [list $pin_name] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_branch_delay -net_name clock_branch_delay]
        set db_delay [$block findInst [get_full_name $delay]]
        foreach cell $trunk_delay_cells {
          $db_delay swapMaster [[ord::get_db] findMaster $cell]
          estimate_parasitics -placement
          set next_lag [expr {$target - [trunk_branch_latest $branch_net]}]
          if {$next_lag >= -$tolerance} {
            break
          }
        }
        set_dont_touch $delay
        set lag $next_lag
        incr cells
      }
      if {$kept} {
        $inst setDoNotTouch 1
      }
      if {$cells} {
        incr branches
        incr inserted $cells
      }
      lappend nets $branch_net
    }
  }
  puts "Clock branches: $inserted delay cells ahead of $branches branches"
}
