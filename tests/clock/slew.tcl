# Clock slew check

source [file join [file dirname [info script]] session.tcl]
set limit 0.400

# Collect every pin of every clock network
# A clock net is one that the timer finds on a clock path, from the port down
# to the register and SRAM clock pins, through buffers, gates and muxes.
set pins [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set pins [$iterm getName] 1
  }
  foreach bterm [$net getBTerms] {
    dict set pins [$bterm getName] 1
  }
}
if {![dict size $pins]} {
  puts "FAIL: no clock network found"
  exit 1
}

# Read the worst slew of each pin
set worst 0.0
set worst_pin ""
set over {}
dict for {name unused} $pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts "FAIL: cannot find pin $name"
    exit 1
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}

puts [format "clock slew, %s %s: %d pins, worst %.3f ns at %s, limit %.3f ns" \
  $corner $mode [dict size $pins] $worst $worst_pin $limit]
foreach item [lsort -real -decreasing -index 1 $over] {
  puts [format "  over: %.3f ns %s" [lindex $item 1] [lindex $item 0]]
}
if {[llength $over]} {
  puts "FAIL: [llength $over] clock pins above $limit ns at $corner $mode"
  exit 1
}
puts "PASS: clock slew at $corner $mode"
