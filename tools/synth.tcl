# Sestri-BF synthesis

# Take the output folder and the RTL from make
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {![llength $rtl_files]} {
    error "synth: usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILES.."
}
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, cells first and the SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Bar the cells that the platform keeps out of the flow
# The list includes sg13g2_slgcp_1, which the RTL instantiates on purpose.
# The bar only stops synthesis from adding more of them.
set config [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/config.mk]
set platform [read $config]
close $config
if {![regexp {DONT_USE_CELLS\s*\+?=\s*((?:[^\n]*\\\n)*[^\n]*)} $platform -> dont_use]} {
    error "synth: no DONT_USE_CELLS in the platform configuration"
}
set dont_use [string map {\\ { }} $dont_use]
puts "synth: dont use [join $dont_use]"
set_dont_use $dont_use

# Read technology, cells and SRAM for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$sram.lef

# Keep registers as the RTL names them
set_reset_inputs {rst_n adc_rst_n presetn}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart so that cells can be counted by module
set_keep_hierarchy -all -across

# Read the design and the functional constraints
# gatesyn lets an SDC file read only below the folders it is given, so name
# the project root (for the long-life set-up) and the sign-off installation
# (for the port budget helper).
read_rtl -top sestri_bf {*}$rtl_files
set ::env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *u_cell]
if {![llength $gates]} {
    error "synth: no clock gate found in the RTL"
}
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Build the netlist
puts "synth: synthesizing"
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/sestri_bf.v

# Count cells by unit and kind
set units {
    {receive engines}  {^u_delay_gather\.g_receive\[}
    {transmit engines} {^u_delay_gather\.g_transmit\[}
    {delay gather}     {^u_delay_gather\.}
    {rotation lanes}   {^g_line\[\d+\]\.g_lane\[}
    {accumulators}     {^g_line\[\d+\]\.u_line_accumulator\.}
    {output FIFO}      {^u_output_fifo\.}
    {line buffers}     {^g_group\[}
    {ingest}           {^u_ingest\.}
    {sequencer}        {^u_sequencer\.}
    {registers}        {^u_registers\.}
    {APB bridge}       {^u_apb_bridge\.}
    {resets and top}   {}
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
}
set counts {}
foreach {unit pattern} $units {
    dict set counts $unit {cells 0 buffers 0 flops 0 gates 0 srams 0 area 0.0}
}
set total {cells 0 buffers 0 flops 0 gates 0 srams 0 area 0.0}
foreach cell [get_cells *] {
    set name [string map {/ .} [get_full_name $cell]]
    set ref [get_property $cell ref_name]
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} {
            break
        }
    }
    set kinds [list cells]
    if {[get_property $cell is_macro]} {
        lappend kinds srams
    } elseif {[string match *lgcp* $ref]} {
        lappend kinds gates
    } elseif {[dict exists $flops [get_full_name $cell]]} {
        lappend kinds flops
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend kinds buffers
    }
    set area [get_property $cell area]
    foreach kind $kinds {
        dict set counts $unit $kind [expr {[dict get $counts $unit $kind] + 1}]
        dict set total $kind [expr {[dict get $total $kind] + 1}]
    }
    dict set counts $unit area [expr {[dict get $counts $unit area] + $area}]
    dict set total area [expr {[dict get $total area] + $area}]
}

# Write the count report
set report [open $out_dir/cells.rpt w]
set format "%-18s %8s %8s %8s %6s %6s %12s"
set heading [format $format unit cells buf/inv flops gates srams area_um2]
puts $report $heading
puts $heading
dict set counts total $total
dict for {unit figures} $counts {
    set values [lmap kind {cells buffers flops gates srams} { dict get $figures $kind }]
    set line [format $format $unit {*}$values [format %.0f [dict get $figures area]]]
    puts $report $line
    puts $line
}
close $report
puts "synth: wrote $out_dir/sestri_bf.v"
