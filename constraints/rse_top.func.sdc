# Engine top, functional mode

set core_period 888.9
set mgmt_period 5000

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Management clock
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Resets come through their synchronizers, not straight from the ports
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# Header link
set header_in [get_ports {hdr_valid hdr_data* hdr_tag*}]
set_input_delay {*}$core -max 400 $header_in
set_input_delay {*}$core -min 0 $header_in
set_output_delay {*}$core -max 360 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# Descriptor link
set_input_delay {*}$core -max 400 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set descriptor_out [get_ports {desc_valid desc_data* desc_tag*}]
set_output_delay {*}$core -max 360 $descriptor_out
set_output_delay {*}$core -min 0 $descriptor_out

# Register port
set register_in [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$mgmt -max 2200 $register_in
set_input_delay {*}$mgmt -min 0 $register_in
set register_out [get_ports {csr_ack csr_err csr_rdata*}]
set_output_delay {*}$mgmt -max 2200 $register_out
set_output_delay {*}$mgmt -min 0 $register_out

# Test ports, chains 0 to 7 on the core clock and chain 8 on the management clock
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 400 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 360 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$mgmt -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$mgmt -max 360 [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[8]}]

# Resets
# Both resets assert asynchronously, so their paths are bounded from the pin by
# the maximum delays below, and the zero input delays only mark the ports driven
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$mgmt 0 [get_ports mgmt_rst_n]
# The core reset reaches its synchronizer and forces hdr_ready low within one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# Its release is the synchronizer's concern, so removal and hold are not checked
set_false_path -hold -from [get_ports rst_n]
# The management reset reaches its synchronizer within one management period
set_max_delay -ignore_clock_latency -from [get_ports mgmt_rst_n] $mgmt_period
# Its release is the synchronizer's concern, so removal and hold are not checked
set_false_path -hold -from [get_ports mgmt_rst_n]

# Clock-domain crossing
# Request, command and write data reach the core within one core period, so
# they are stable before the core sees the synchronized request
set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk] $core_period
# The core samples them only after the synchronizer, so hold has no meaning there
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Acknowledge, error, read data and the core-down flag reach the management
# side within one core period, well before the synchronized acknowledge
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk] $core_period
# The management side samples them only after the synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The rule table's SRAM view is typical only, so its delays take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
