# Lookup shard, functional mode

set core_period 888.9

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Each output drives the top's wire to its first buffer, which the placed
# top showed at about 16 fF, so the shard sizes its drivers for that.
set_load 16 [all_outputs]

# Port budgets
# The key and the command come from the broadcast register at the middle of the
# row, up to 325 um away, and the results go as far back to the merge register
# and its OR. At about 0.7 ps/um of buffered wire at SS, with the clock-to-output
# and the OR, that is up to 360 ps, so each side of the boundary gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set row_wire [expr {0.5 * $core_period}]

# Minimum input delay of the lookup and command inputs
# They come from registers of the top through its buffered wires. On the
# routed top of top_route_30 their data reached every shard pin at least
# 44 ps later at FF (117 ps at SS) than the shard's own hold checks needed
# with a minimum input delay of zero. The shard takes 25 ps of that; the
# top's hold checks, which read the shard's timing views, and flat timing
# hold the top to it. Reset, identity and test inputs keep zero.
set top_launch_min 25

# Lookup link and results
set lookup_in [get_ports {lk_valid lk_key* lk_next}]
set_input_delay {*}$outside -max $row_wire $lookup_in
set_input_delay {*}$outside -min $top_launch_min $lookup_in
set lookup_out [get_ports {lk_hold res_*}]
set_output_delay {*}$outside -max $row_wire $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# Commands and responses
set command_in [get_ports {cmd_valid cmd_op* cmd_key* cmd_func* cmd_vport* cmd_entry_valid cmd_way* cmd_index* cmd_flip* cmd_count*}]
set_input_delay {*}$outside -max $row_wire $command_in
set_input_delay {*}$outside -min $top_launch_min $command_in
set command_out [get_ports {cmd_ready rsp_*}]
set_output_delay {*}$outside -max $row_wire $command_out
set_output_delay {*}$outside -min 0 $command_out

# Reset, identity and status
set control_in [get_ports {rst_n shard_id*}]
set_input_delay {*}$outside -max $row_wire $control_in
set_input_delay {*}$outside -min 0 $control_in
set status_out [get_ports {shard_ready all_access}]
set_output_delay {*}$outside -max $row_wire $status_out
set_output_delay {*}$outside -min 0 $status_out

# Test ports
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $row_wire $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $row_wire [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
