# Clock tree stage

set design_source build/layout/3_place.def
source flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Find the SRAMs and the gated branch of each
set sram_insts {}
set sram_branch [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend sram_insts $inst
  set net [[$inst findITerm B_CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    error "clock pin of [$inst getName] has no driving cell"
  }
  dict set sram_branch [$inst getName] [$driver getInst]
}
puts "[llength $sram_insts] SRAMs on [llength [lsort -unique [dict values $sram_branch]]] gated branches"

# Take the SRAM clock pins out of the tree
# They are hung back on their branch above its leaves once the tree stands,
# so the tree builder must not balance them against the capture registers.
foreach inst $sram_insts {
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] disconnect
  }
}

# Put a delay cell at the head of each capture branch
# The tree builder balances the capture registers behind it against the rest
# of the clock, so the gate, and the SRAMs that hang on its output later, come
# earlier by the cell's delay and the depth of the branch below it.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set delay_cell_index 1
set branch_delay [dict create]
foreach gate [lsort -unique [dict values $sram_branch]] {
  set location [$gate getLocation]
  set delay_inst [insert_buffer -buffer_cell [lindex $delay_cells $delay_cell_index] \
    -net [get_full_name [get_nets -of_objects [get_pins [$gate getName]/GCLK]]] \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name capture_delay -net_name capture_clock]
  set_dont_touch $delay_inst
  dict set branch_delay $gate [$block findInst [get_full_name $delay_inst]]
}

# Build the trees of clk, adc_clk and pclk
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may
# exceed it. No leaf cluster spans more than 120 um, so that no register is
# left far from its leaf buffer: on route-8b one register stood 500 um from
# its cluster, and the long leaf net missed the clock slew limit. The register
# clock pins aim at 0.20 ns at the slow corner, which keeps them near 0.13 ns
# at the typical one. Rules are put on the trunk nets only after timing
# repair, which stops with ODB-0445 on a tree built with them.
set cluster_span 120
set clock_inverters [get_lib_cells */sg13g2_inv_*]
set_dont_use $clock_inverters
flow_clock_trees 8 $cluster_span 0.30 0.20

# Replace the top of the core tree with the planned trunk
# The tree builder spans the die from a point in its middle, and its top
# nets then cross the SRAM strips, where routing has to go round through the
# channels: on route-4 one such net ran 4.8 mm for 1.3 mm of span and made
# 1.3 ns of skew. The trunk of the specification replaces them, and the tree
# builder builds each tap's net anew over the subtrees that it left.
source flow/clock_trunk.tcl
set trunk_geometry [trunk_geometry]
set tap_nets [trunk_build $trunk_geometry]
foreach name {clock_trunk_root clock_trunk_band clock_trunk_channel clock_trunk_lower
  clock_trunk_east_channel clock_trunk_east_lower} {
  set_dont_touch [get_cells $name]
}
foreach net $tap_nets {
  set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
# Build the taps' trees from buffers alone
# The scripts that walk the trees follow buffers and clock gates, and on
# route-21a, the first build of the 1.25:1 die, the builder put an inverter
# pair at the top of the lower east tap's tree, which hid its registers from
# the tap balance.
flow_clock_trees 8 $cluster_span 0.20 0.20 [lmap net $tap_nets {trunk_sta_net $net}]
unset_dont_use $clock_inverters

# Buffer the long trunk wires
# The tree builder bounds the slew at the registers only. The root net spans
# the die on Metal5, and without repeaters its far loads see about 0.41 ns at
# the slow corner once extracted. The repair also buffers nets of the trees
# below the taps whose wire adds up to the length, though the tree builder
# sized their drivers for it and balanced them without a repeater: on route-8b
# the two it put below the transmit engines' clock gate made those registers
# up to 0.3 ns later than the rest. Only the repeaters that the trunk drives,
# directly or through another repeater, are kept.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_clock_nets -max_wire_length 1000
set repeaters_kept {}
set repeaters_removed {}
set repeaters [lmap inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  set inst
}]
proc trunk_repeater_kept {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    if {[string match clock_t* $name]} {
      return 1
    }
    if {[dict exists $::cells_before $name]} {
      return 0
    }
    set driver [[[$driver_inst findITerm A] getNet] getFirstOutput]
  }
  return 0
}
foreach inst $repeaters {
  if {[trunk_repeater_kept $inst]} {
    lappend repeaters_kept [$inst getName]
  } else {
    lappend repeaters_removed [$inst getName]
  }
}
puts "Clock repeaters kept on the trunk: [llength $repeaters_kept] ($repeaters_kept)"
puts "Clock repeaters taken off the trees below: [llength $repeaters_removed] ($repeaters_removed)"
if {[llength $repeaters_removed]} {
  set removed_cells [get_cells $repeaters_removed]
  if {[llength $removed_cells] != [llength $repeaters_removed]} {
    error "clock repeaters: [llength $repeaters_removed] names matched [llength $removed_cells] cells"
  }
  remove_buffers $removed_cells
}
foreach name $repeaters_kept {
  set_dont_touch [get_cells $name]
}

# Time the tree from here on, in every mode
set ::clock_tree_built 1
load_mode_constraints

# Drive the long nets of the trees with the strongest buffer
# The tree builder sizes by straight wire, but a net whose loads lie on both
# sides of the middle SRAM strips is routed round them: on route-21d an
# adc_clk net that spans 1.66 mm ran 2.08 mm and read
# 0.409 ns at its far loads at the slow corner from a buf_8, and 0.341 ns
# from a buf_16.
set strongest [[ord::get_db] findMaster sg13g2_buf_16]
set upsized 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || $master eq $strongest || ![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > 1000 * $dbu} {
    $inst swapMaster $strongest
    incr upsized
  }
}
puts "Clock trees: $upsized drivers of nets over 1 mm raised to [$strongest getName]"
estimate_parasitics -placement
trunk_balance $tap_nets 0.05

# Find the capture registers of each SRAM
# They take the read data port straight, or through a buffer that the
# placement repair put in.
proc capture_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [[$iterm getNet] getITerms]
    while {[llength $loads]} {
      set loads [lassign $loads load]
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set cell [lindex [get_lib_cells -quiet */[[$load_inst getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        foreach next [[[$load_inst findITerm X] getNet] getITerms] {
          if {[$next isInputSignal]} {
            lappend loads $next
          }
        }
        continue
      }
      if {[$load_inst findITerm CLK] ne "NULL"} {
        lappend pins [$load_inst getName]/CLK
      }
    }
  }
  return [lmap name [lsort -unique $pins] {sta_pin $name}]
}

proc sta_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "pin $name matches [llength $pins] pins"
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc branch_offset {srams} {
  set offsets {}
  foreach inst $srams {
    set capture [capture_clock_pins $inst]
    if {![llength $capture]} {
      error "no capture register found for [$inst getName]"
    }
    lappend offsets [expr {[mean_arrival $capture] - [mean_arrival [sta_pin [$inst getName]/B_CLK]]}]
  }
  return [tcl::mathfunc::min {*}$offsets]
}

# Hang each SRAM on its branch through a buffer beside its clock pins
set sram_buffer sg13g2_buf_8
set halo 15.0
foreach inst $sram_insts {
  set name [$inst getName]
  set branch_net [[[dict get $sram_branch $name] findITerm GCLK] getNet]
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] connect $branch_net
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm B_CLK] getBBox]
  set x [expr {double([$pin_box xMin]) / $dbu}]
  if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
    set y [expr {double([$box yMin]) / $dbu - $halo - 2.0}]
  } else {
    set y [expr {double([$box yMax]) / $dbu + $halo + 2.0}]
  }
  insert_buffer -buffer_cell $sram_buffer \
    -load_pins [list $name/A_CLK $name/B_CLK] \
    -location [list $x $y] \
    -buffer_name sram_clock_buffer -net_name sram_clock
}

# Drive the three SRAM buffers of a branch from one buffer beside the gate
# The kit's gate cell is too weak for the 1.4 mm that its SRAMs span.
foreach gate [lsort -unique [dict values $sram_branch]] {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sram_clock_buffer* [[$iterm getInst] getName]]} {
      lappend loads [[$iterm getInst] getName]/A
    }
  }
  set location [$gate getLocation]
  insert_buffer -buffer_cell $sram_buffer -load_pins $loads \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name sram_branch_buffer -net_name sram_branch
}
estimate_parasitics -placement

# Size the SRAM offset from the derated read budget
# The read slack is about 0.50 - 0.18 D + (offset - 0.5) ns, where D is the
# capture register's clock delay below the branch point. With the SRAM taken
# right off the branch, D is about the offset itself, so 0.8 ns gives about
# 0.66 ns of slack and keeps the address side's 4 ns margin intact. Below
# 0.6 ns the read path keeps too little for the wires to come.
set target_offset 0.80
set least_offset 0.60
set feed_slew 0.25
set fanout_limit 8
set branch_srams [dict create]
foreach inst $sram_insts {
  dict lappend branch_srams [dict get $sram_branch [$inst getName]] $inst
}
set clock_mean [mean_arrival [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]]

# Choose the delay cell and the feed point of each capture branch
# The delay cell makes the capture registers late against the rest of clk, so
# the gate's clock input may move up the tree to a buffer output with a free
# fanout slot. The pair that keeps the offset and lands the registers nearest
# to the clock mean is kept, unless the longer wire to the gate slows its
# clock edge past 0.25 ns.
dict for {gate srams} $branch_srams {
  set delay_inst [dict get $branch_delay $gate]
  set capture [capture_clock_pins [lindex $srams 0]]
  set clock_iterm [$gate findITerm CLK]

  set feeds [list [$clock_iterm getNet]]
  set net [$clock_iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} {
      break
    }
    set net [$driver_input getNet]
    if {[llength [$net getITerms]] <= $fanout_limit} {
      lappend feeds $net
    }
  }

  set best {}
  set best_score 1e9
  foreach feed $feeds {
    $clock_iterm disconnect
    $clock_iterm connect $feed
    foreach cell $delay_cells {
      $delay_inst setDoNotTouch 0
      $delay_inst swapMaster [[ord::get_db] findMaster $cell]
      $delay_inst setDoNotTouch 1
      estimate_parasitics -placement
      set offset [branch_offset $srams]
      set lateness [expr {[mean_arrival $capture] - $clock_mean}]
      set score [expr {abs($lateness) + 0.5 * abs($offset - $target_offset)}]
      if {$offset < $least_offset} {
        set score [expr {$score + 10.0}]
      }
      if {[get_property [sta_pin [$gate getName]/CLK] slew_max] > $feed_slew} {
        set score [expr {$score + 20.0}]
      }
      if {$score < $best_score} {
        set best_score $score
        set best [list $feed $cell $offset $lateness]
      }
    }
  }
  lassign $best feed cell offset lateness
  $clock_iterm disconnect
  $clock_iterm connect $feed
  $delay_inst setDoNotTouch 0
  $delay_inst swapMaster [[ord::get_db] findMaster $cell]
  $delay_inst setDoNotTouch 1
  estimate_parasitics -placement
  puts [format "SRAM branch %s: offset %.3f ns with %s, registers %.3f ns from the clock mean of %.3f ns" \
    [$gate getName] $offset $cell $lateness $clock_mean]
}

# Take out the clock buffers that the moves above left without a load
# On route-21a a capture gate moved up from a leaf buffer that drove nothing
# else, which then stood with a trunk net of its own.
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "Clock buffer [$inst getName] drives nothing and is taken out"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set emptied 1
    }
  }
}

# Raise the early branches of the core tree
# The tree builder balances the branches behind clock gates against the rest
# coarsely, and the trunk taps only by their mean: on route-8b the registers
# of clk arrived from 2.07 to 2.90 ns at the slow corner. From the clock port
# down, a branch whose latest register is early against the latest of the
# whole clock gets delay cells ahead of it, so that the branch and its SRAMs
# move together and the SRAM offsets stay as sized above. The walk starts at
# the port, not at the taps, because an SRAM capture gate may feed from the
# trunk above them.
trunk_balance_branches [list [$block findNet clk]] 0.06

# Bring the ADC and APB trees level with the core tree
# In scan shift the tester drives all three clock pins from one source, so
# every path between the domains is timed there, and the core tree's larger
# insertion delay shows as hold misses on the synchronizer inputs. A chain of
# delay cells behind each port, beside the port, brings the mean arrival of
# the domain's registers to within 0.05 ns of the core's at the slow corner;
# hold repair in both modes then pads what the corners leave.
proc register_clock_mean {clock} {
  global sram_master
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins]
}

set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set balance_tolerance 0.05
set core_mean [register_clock_mean clk]
foreach clock {adc_clk pclk} {
  set port [get_ports $clock]
  set port_net [get_full_name [get_nets -of_objects $port]]
  set bterm [$block findBTerm $clock]
  set pin_box [$bterm getBBox]
  set location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]]
  set lag [expr {$core_mean - [register_clock_mean $clock]}]
  set chain 0
  while {$lag > $balance_tolerance && $chain < 40} {
    set inst [insert_buffer -buffer_cell [lindex $balance_cells 0] -net $port_net -location $location \
      -buffer_name ${clock}_balance -net_name ${clock}_balance]
    set db_inst [$block findInst [get_full_name $inst]]
    incr chain
    # Take the largest cell that does not overshoot, or the smallest
    foreach cell $balance_cells {
      $db_inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set next_lag [expr {$core_mean - [register_clock_mean $clock]}]
      if {$next_lag >= -$balance_tolerance} {
        break
      }
    }
    set_dont_touch $inst
    set lag $next_lag
  }
  puts [format "Clock %s: %d cells behind the port, mean arrival %.3f ns against %.3f ns for clk" \
    $clock $chain [register_clock_mean $clock] $core_mean]
}

# Read the constraints again
# The port budgets count from the mean clock arrival, which the delay cells
# above have moved.
load_mode_constraints

# Repair setup at the slow corner, then hold at both corners in both modes
# Setup repair leaves the clock tree as built, since skew spent on purpose
# spread the arrivals of clk on route-8b. It may still move cells: kept from
# that on route-9, it left its new buffers at one end of nets that cross the
# SRAM strips, and 177 pins missed the slew limit after routing.
# Hold into the SRAM inputs needs the 0.1 ns margin at the fast corner.
# Setup keeps 0.15 ns in hand for the 12% of extra wire capacitance with which
# sign-off extracts the slow corner.
flow_repair_setup_keeping_clocks 0.15
repair_timing -hold -hold_margin 0.10

# Repair slew and load behind the hold cells
# As at placement, the functional constraints' hold on scan_en and test_mode
# is lifted for this repair, so that their nets are held to the limits too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Keep the trunk's cells clear of the grid's via stacks and of each other
# A trunk net keeps twice the spacing up to its pins. On route-21a four
# trunk nets kept a stretch at the default width through every repair
# round: three at a cell beside or under a TopMetal1 strap, whose via stacks
# reach down to Metal1 at each rail of its net, and one among eight clock
# buffers that legalization had packed into 10 um. Each cell on a trunk net
# is moved at least 2 um off the strap columns, since on route-21e a pin
# 0.5 um off still had its way up to Metal4 pushed 1.5 um aside, and gets a
# site free on either side.
set strap_columns {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > 10 * [$box getDX]} {
        lappend strap_columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set column_clearance [expr {round(2.0 * $dbu)}]
set trunk_cells [dict create]
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {[$master isBlock] || $cell eq ""
        || !([get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match *lgcp* [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dict set trunk_cells [$inst getName] $inst
    }
  }
}
set moved 0
dict for {name inst} $trunk_cells {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach column $strap_columns {
    lassign $column left right
    if {$x < $right + $column_clearance && $x + $width > $left - $column_clearance} {
      set to_left [expr {$left - $column_clearance - $width}]
      set to_right [expr {$right + $column_clearance}]
      $inst setLocation [expr {abs($x - $to_left) <= abs($to_right - $x) ? $to_left : $to_right}] $y
      incr moved
      break
    }
  }
}
set padded [lmap inst [dict values $trunk_cells] {sta::db_to_sta_inst $inst}]
set_placement_padding -instances $padded -left 1 -right 1
puts "Clock trunk cells: [dict size $trunk_cells] on trunk nets, $moved moved off the strap columns"
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
check_placement -verbose

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew
foreach clock {clk adc_clk pclk} {
  puts [format "Clock %s: mean register arrival %.3f ns" $clock [register_clock_mean $clock]]
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts [format "Worst setup slack %.3f ns, TNS %.1f ns, worst hold slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Join the supply pins of the cells that this stage made
source flow/supplies.tcl
write_def $layout_dir/4_cts.def
