# Long-life timing set-up

# Find the corner roles of this session
# A sign-off session names its one corner. Synthesis and layout load Liberty
# files instead, so the roles follow from the kit's library names.
if {[info exists ::SIGNOFF_ROLE]} {
    set longlife_roles [list $::SIGNOFF_ROLE]
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set longlife_roles [list $::env(SIGNOFF_ROLE)]
} else {
    set longlife_roles {}
    foreach library [get_libs *] {
        if {[regexp {_(slow|typ|fast)_[0-9]+p[0-9]+V_} [get_name $library] -> kind]} {
            set role [dict get {slow slow typ typical fast fast} $kind]
            if {[lsearch -exact $longlife_roles $role] < 0} {
                lappend longlife_roles $role
            }
        }
    }
}
if {![llength $longlife_roles]} {
    error "longlife: no slow, typical or fast library is loaded"
}

# Set the derates of each role
# Aging adds 8% to every cell delay at the slow corner and 4% to the clock
# paths at the fast corner, both on top of the 5% on-chip variation.
set ocv_late 1.05
set ocv_early 0.95
set aging_slow 1.08
set aging_fast_clock 1.04
set late_cell_data 0.0
set late_cell_clock 0.0
set late_net_data 0.0
set late_net_clock 0.0
foreach role $longlife_roles {
    switch -- $role {
        slow {
            set factors [list [expr {$ocv_late * $aging_slow}] [expr {$ocv_late * $aging_slow}] $ocv_late $ocv_late]
        }
        fast {
            set factors [list $ocv_late [expr {$ocv_late * $aging_fast_clock}] $ocv_late [expr {$ocv_late * $aging_fast_clock}]]
        }
        typical {
            set factors [list $ocv_late $ocv_late $ocv_late $ocv_late]
        }
        default {
            error "longlife: unknown corner role $role"
        }
    }

    # Keep the larger late derate where one session holds several corners
    lassign $factors cell_data cell_clock net_data net_clock
    set late_cell_data [expr {max($late_cell_data, $cell_data)}]
    set late_cell_clock [expr {max($late_cell_clock, $cell_clock)}]
    set late_net_data [expr {max($late_net_data, $net_data)}]
    set late_net_clock [expr {max($late_net_clock, $net_clock)}]
}

# Apply the derates
set_timing_derate -late -data -cell_delay $late_cell_data
set_timing_derate -late -clock -cell_delay $late_cell_clock
set_timing_derate -late -data -net_delay $late_net_data
set_timing_derate -late -clock -net_delay $late_net_clock
set_timing_derate -early -data -cell_delay $ocv_early
set_timing_derate -early -clock -cell_delay $ocv_early
set_timing_derate -early -data -net_delay $ocv_early
set_timing_derate -early -clock -net_delay $ocv_early
puts "longlife: roles $longlife_roles, late cell [format %.4f $late_cell_data] data\
      [format %.4f $late_cell_clock] clock, late net [format %.4f $late_net_data] data\
      [format %.4f $late_net_clock] clock, early $ocv_early"

# Limit the transition times
# The Liberty limit of the kit (2.5 ns) is looser, so these two bind.
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# Create the clock trunk rule for the layout flow
# Width and spacing are twice the minimum of the technology LEF that the
# session has read, so the rule follows the installed kit.
proc longlife_trunk_rule {} {
    set name clock_trunk
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $name] ne "NULL"} {
        return $name
    }
    set tech [ord::get_db_tech]
    set widths {}
    set spacings {}
    foreach layer_name {Metal4 Metal5} {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "longlife: the technology LEF has no $layer_name"
        }
        lappend widths $layer_name [ord::dbu_to_microns [expr {2 * [$layer getWidth]}]]
        lappend spacings $layer_name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
    }
    create_ndr -name $name -width $widths -spacing $spacings
    puts "longlife: rule $name, widths $widths, spacings $spacings"
    return $name
}

# Put the trunk rule on every clock net above the leaf level
# A leaf net drives a flip-flop, latch or macro clock pin. The nets above
# it drive only clock buffers, inverters and clock gates.
proc longlife_assign_trunks {} {
    set rule [longlife_trunk_rule]
    set ndr [[ord::get_db_block] findNonDefaultRule $rule]
    set trunks 0
    set leaves 0
    foreach net [sta::find_all_clk_nets] {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {[$master isBlock] || $cell eq ""} {
                set leaf 1
                break
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                continue
            }
            if {[string match *lgcp* [$master getName]]} {
                continue
            }
            set leaf 1
            break
        }
        if {$leaf} {
            incr leaves
        } else {
            $net setNonDefaultRule $ndr
            incr trunks
        }
    }
    puts "longlife: $rule on $trunks trunk nets, $leaves leaf nets left at the default rule"
    return $trunks
}
