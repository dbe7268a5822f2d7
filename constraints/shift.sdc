# Sestri-BF scan shift mode

# Clocks
# The tester drives all three clock pins from one 25 MHz source, so the
# clocks share a waveform and every path between them is timed.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Shift mode selects the scan path of every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The reset bypass holds every synchronized reset inactive during shift.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the ADC reset inactive while it shifts.
set_case_analysis 1 [get_ports adc_rst_n]
# The tester holds the APB reset inactive while it shifts.
set_case_analysis 1 [get_ports presetn]

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

# Long-life derates and transition limits
source [file join [file dirname [info script]] .. flow longlife.tcl]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# Scan ports and the core interface
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {scan_in[*] scan_en test_mode rst_n out_ready tx_marker}]
set core_outputs [get_ports {scan_out[*] out_data[*] out_valid}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# ADC lanes
set adc_edge [at_mean_arrival adc_clk]
set adc_inputs [get_ports {adc_rst_n adc_valid adc_tag[*] adc_data[*]}]
set_input_delay {*}$adc_edge -max 10.0 $adc_inputs
set_input_delay {*}$adc_edge -min 0.0 $adc_inputs

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs
