# Clock insertion delay, skew and SRAM offset

source [file join [file dirname [info script]] session.tcl]
set latency_limit 3.0
set skew_limit 0.6

# Measure each clock over its flip-flop clock pins
# Arrivals are the late ones of the timer, with the long-life derates that the
# constraints set, so insertion and skew are read as the read paths see them.
set failures 0
puts [format "%-8s %7s %9s %9s %9s %9s" clock pins earliest latest mean skew]
foreach clock {clk adc_clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "FAIL: clock $clock reaches no flip-flop"
    exit 1
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %7d %9.3f %9.3f %9.3f %9.3f" $clock [llength $arrivals] $earliest $latest $mean $skew]
  if {$latest > $latency_limit} {
    puts [format "FAIL: %s insertion delay %.3f ns above %.1f ns" $clock $latest $latency_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL: %s skew %.3f ns above %.1f ns" $clock $skew $skew_limit]
    incr failures
  }
}

# Report how far each SRAM leads its capture registers
# The capture registers are found from the read data pins, through at most
# one buffer.
puts [format "%-60s %9s %9s %9s" sram clock capture offset]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set capture {}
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
      if {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
        lappend loads {*}[[[$load_inst findITerm X] getNet] getITerms]
      } elseif {[$load_inst findITerm CLK] ne "NULL"} {
        lappend capture [get_pins [$load_inst getName]/CLK]
      }
    }
  }
  set name [$inst getName]
  if {![llength $capture]} {
    puts "FAIL: no capture register found for $name"
    exit 1
  }
  set sram_arrival [get_property [get_pins $name/B_CLK] arrival_max_rise]
  set capture_arrival [expr {[tcl::mathop::+ {*}[lmap pin [lsort -unique $capture] {get_property $pin arrival_max_rise}]] / [llength [lsort -unique $capture]]}]
  puts [format "%-60s %9.3f %9.3f %9.3f" $name $sram_arrival $capture_arrival [expr {$capture_arrival - $sram_arrival}]]
}

if {$failures} {
  puts "FAIL: $failures clock limits missed"
  exit 1
}
puts "PASS: insertion delay and skew of every clock"
