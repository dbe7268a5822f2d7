# Scan chains

# Swap every flip-flop for its scan twin
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(df\w+)$} $master_name -> base]} {
      continue
    }
    set twin [[ord::get_db] findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
      error "$master_name ([$inst getName]) has no scan twin"
    }
    # Rebuild the flop on the twin, since the pin counts differ
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "Swapped $swapped flip-flops to scan"
}

# Follow a clock net back through gates and buffers to its port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Follow a data net back through buffers to the cell or port that drives it
proc scan_data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}

# Stitch the flops into chains by location, with a lockup latch between domains
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stripe_height [expr {50 * $dbu}]

  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }

  # Sort flops into clock domains
  set domain_of [dict create]
  set domain_flops [dict create]
  set root_of_net [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $root_of_net $net_name]} {
      dict set root_of_net $net_name [scan_clock_root $clock_net]
    }
    set root [dict get $root_of_net $net_name]
    if {$root eq ""} {
      error "cannot trace the clock of [$inst getName]"
    }
    dict set domain_of [$inst getName] $root
    dict lappend domain_flops $root $inst
  }

  # Mark first synchronizer stages, which must not end a chain or a domain
  set first_stage [dict create]
  foreach inst [concat {*}[dict values $domain_flops]] {
    set name [$inst getName]
    lassign [scan_data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "cell" && [dict exists $domain_of [$source getName]]
        && [dict get $domain_of [$source getName]] ne [dict get $domain_of $name]} {
      dict set first_stage $name 1
    }
    if {$kind eq "cell" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
      lassign [scan_data_source [[$inst findITerm RESET_B] getNet]] reset_kind reset_source
      if {$reset_kind eq "port"} {
        dict set first_stage $name 1
      }
    }
  }
  puts "Found [dict size $first_stage] first synchronizer stages"

  # Order each domain in a serpentine of 50 um stripes, smallest domain first
  set domains [lsort -command {apply {{a b} {
    upvar 1 domain_flops flops
    expr {[llength [dict get $flops $a]] - [llength [dict get $flops $b]]}
  }}} [dict keys $domain_flops]]
  set order {}
  foreach domain $domains {
    set keyed {}
    foreach inst [dict get $domain_flops $domain] {
      lassign [$inst getLocation] x y
      set stripe [expr {$y / $stripe_height}]
      if {$stripe % 2} {
        set x [expr {100000000 - $x}]
      }
      lappend keyed [list [expr {$stripe * 100000000 + $x}] $inst]
    }
    foreach item [lsort -integer -index 0 $keyed] {
      lappend order [lindex $item 1]
    }
    puts "Domain $domain: [llength [dict get $domain_flops $domain]] flops"
  }

  # Cut the order into chains of equal length
  set total [llength $order]
  set tie_master [$db findMaster sg13g2_tiehi]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set gate_master [$db findMaster sg13g2_and2_1]
  set test_mode_net [[$block findBTerm test_mode] getNet]
  if {$test_mode_net eq "NULL"} {
    error "scan: test_mode drives nothing"
  }
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $first $last]

    # Move a plain flop to the end of each domain run
    set runs {}
    set run {}
    foreach inst $members {
      if {[llength $run] > 0 && [dict get $domain_of [$inst getName]] ne [dict get $domain_of [[lindex $run 0] getName]]} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
    }
    lappend runs $run
    set members {}
    foreach run $runs {
      if {[dict exists $first_stage [[lindex $run end] getName]]} {
        for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
          if {![dict exists $first_stage [[lindex $run $index] getName]]} {
            break
          }
        }
        if {$index < 0} {
          error "chain $chain: a run holds only synchronizer stages"
        }
        set plain [lindex $run $index]
        set run [concat [lreplace $run $index $index] [list $plain]]
      }
      lappend members {*}$run
    }

    # Start at scan_in, gated by test_mode
    # Both chain ends pass an AND with test_mode, so that in functional use
    # scan_in reaches no flop and scan_out is a known 0, and the scan ports'
    # 10 ns budgets never meet the 8 ns core clock.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_net_$chain"]
      $scan_in connect $port_net
    }
    set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$chain"]
    set shift_net [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$gate findITerm A] connect $port_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $shift_net
    lassign [[lindex $members 0] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # Link each flop to the previous one
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [dict get $domain_of [$inst getName]] ne [dict get $domain_of [$previous getName]]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_net_$lockups"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $shift_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        lassign [$previous getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set shift_net $latch_net
        incr lockups
      }
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $shift_net
      set output [$inst findITerm Q]
      set shift_net [$output getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "scan_q_net_[$inst getId]"]
        $output connect $shift_net
      }
      set previous $inst
    }

    # End at scan_out through the test_mode gate and remove its old driver
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $shift_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $gated_net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set sinks 0
      set driver "NULL"
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr sinks
        }
      }
      if {$sinks > 0} {
        break
      }
      set next "NULL"
      if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$driver_inst getMaster] getName]]} {
          break
        }
        set input [$driver_inst findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
        odb::dbInst_destroy $driver_inst
      }
      odb::dbNet_destroy $old_net
      set old_net $next
    }
    puts "Chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
  }
  puts "Stitched $chain_count chains of $total flops with $lockups lockup latches"
}
