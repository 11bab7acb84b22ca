# Engine top, scan shift mode

set shift_period 10000

# Core clock, at the tester's shift rate
create_clock -name clk -period $shift_period [get_ports clk]

# Management clock, at the same rate from its own port
create_clock -name mgmt_clk -period $shift_period [get_ports mgmt_clk]

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The scan enable is left free, so that its paths into the scan flops and the
# clock gates are timed from the port with the tester's budget below. It must
# settle between the last shift edge and the capture edge.
# Resets come straight from their ports
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]
set tester 2500

# Core ports and chains 0 to 7
set core_in [get_ports {hdr_valid hdr_data* hdr_tag* desc_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $tester $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {hdr_ready desc_valid desc_data* desc_tag* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $tester $core_out
set_output_delay {*}$core -min 0 $core_out

# Management ports and chain 8
set mgmt_in [get_ports {csr_req csr_write csr_addr* csr_wdata* scan_in[8]}]
set_input_delay {*}$mgmt -max $tester $mgmt_in
set_input_delay {*}$mgmt -min 0 $mgmt_in
set mgmt_out [get_ports {csr_ack csr_err csr_rdata* scan_out[8]}]
set_output_delay {*}$mgmt -max $tester $mgmt_out
set_output_delay {*}$mgmt -min 0 $mgmt_out

# Resets
# The tester holds both resets still while it shifts, so their paths are bounded
# from the pin by the maximum delays below, and the zero input delays only mark
# the ports driven
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$mgmt 0 [get_ports mgmt_rst_n]
# The core reset reaches every register through the test bypass within the tester's part of the period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$shift_period - $tester}]
# It does not move while the chains shift, so hold is not checked
set_false_path -hold -from [get_ports rst_n]
# The management reset likewise
set_max_delay -ignore_clock_latency -from [get_ports mgmt_rst_n] [expr {$shift_period - $tester}]
# It does not move while the chains shift, so hold is not checked
set_false_path -hold -from [get_ports mgmt_rst_n]

# Clock-domain crossing
# The two clocks stay unrelated while the chains shift, so the handshake keeps a
# bound: request, command and write data reach the core within one shift period
set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk] $shift_period
# The core samples them only after the synchronizer, so hold has no meaning there
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Acknowledge, error, read data and the core-down flag within one shift period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk] $shift_period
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
