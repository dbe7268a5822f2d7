# Sestri-BF functional mode

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Scan shift is timed in its own mode, so functional timing sees the clock
# gates enabled by their own logic and the synchronized resets at work.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is for scan only and stays off in functional use.
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

# Long-life derates and transition limits
source [file join [file dirname [info script]] .. flow longlife.tcl]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# ADC lanes
set adc_edge [at_mean_arrival adc_clk]
set adc_inputs [get_ports {adc_valid adc_tag[*] adc_data[*]}]
set_input_delay {*}$adc_edge -max 11.0 $adc_inputs
set_input_delay {*}$adc_edge -min 0.0 $adc_inputs

# Output stream and marker
set core_edge [at_mean_arrival clk]
set stream_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_edge -max 3.6 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs
set_input_delay {*}$core_edge -max 3.6 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]
set_input_delay {*}$core_edge -max 3.2 [get_ports tx_marker]
set_input_delay {*}$core_edge -min 0.0 [get_ports tx_marker]

# Scan ports
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_edge -max 10.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Resets
# These delays only give the timer a start point. The bound below is the
# constraint that counts.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$adc_edge 0.0 [get_ports adc_rst_n]
set_input_delay {*}$apb_edge 0.0 [get_ports presetn]
set resets [get_ports {rst_n adc_rst_n presetn}]
# Each reset asserts asynchronously and is released by a synchronizer in its
# own domain, so its path is bounded to one core period instead of timed.
set_max_delay 8.0 -ignore_clock_latency -from $resets
# A reset has no clock, so no hold relation exists at the synchronizers.
set_false_path -hold -from $resets

# Crossings between the asynchronous clocks
# Gray pointers, held FIFO words and synchronized flags may be captured a
# cycle late but never skewed by more than one core period between bits.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
# The read pointer, transmit flag and core reset reach the ADC side through
# synchronizers, bounded like the other direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
# The bridge request toggle and the held address and data are sampled in the
# core only after the toggle has passed its synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge toggle and the held read data return the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
