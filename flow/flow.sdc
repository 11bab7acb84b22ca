# Functional mode, as the layout flow times it

source $::env(FUNC_SDC)

# Leave the scan enable free
# Sign-off holds scan_en at 0 in the functional mode and times it as an input
# in the shift mode. The flow times one mode, and held at 0 the enable's tree
# was never sized: its stash clock gates saw 0.36 ns of slew at SS, against a
# limit of 0.32 ns.
unset_case_analysis [get_ports scan_en]

# Give the scan enable a shift cycle
# Sign-off gives it 7.5 ns of the 10 ns shift period, but at the functional
# clock its paths into the stash clock gates held up setup repair. The hold
# multicycle keeps its hold check at the launch edge, as in the shift mode.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]

# Keep the shift cycle on the enable's way into management registers
# At the top the enable also reaches the scan flops of the management clock,
# where the crossing's maximum delay would take the place of the multicycle.
if {[llength [get_clocks -quiet mgmt_clk]]} {
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mgmt_clk] [expr {11 * $core_period}]
}
