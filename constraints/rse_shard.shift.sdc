# Lookup shard, scan shift mode

set shift_period 10000

# Core clock, at the tester's shift rate
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The scan enable is left free, so that its paths into the scan flops and the
# clock gates are timed from the port with the tester's budget below. It must
# settle between the last shift edge and the capture edge.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester 2500

# All ports, scan chains included
set_input_delay {*}$outside -max $tester [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $tester [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The lookup and command inputs come from registers of the top in this mode
# too, and take the functional mode's minimum input delay (25 ps, whose
# derivation the functional constraints give), since their paths into the
# port registers are timed here with the scan enable free.
set_input_delay {*}$outside -min 25 [get_ports {lk_valid lk_key* lk_next cmd_valid cmd_op* cmd_key* cmd_func* cmd_vport* cmd_entry_valid cmd_way* cmd_index* cmd_flip* cmd_count*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
