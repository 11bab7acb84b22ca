# Repair after the clock tree

# Hang the SRAM clock pins on the register tree
source [file join [file dirname [info script]] sram_clock_attach.tcl]

# Read the constraints again
# The port delays count from the mean clock arrival at the registers, which
# the constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# Balance the SRAMs and the shards against the registers
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  source [file join [file dirname [info script]] sram_clock_balance.tcl]
  source [file join [file dirname [info script]] block_clock_delay.tcl]
}

# Clock the port-capturing registers one stage early, then stitch the scan
# chains again in the order of the tree, and read the constraints once more,
# since the port budgets count from the registers' mean arrival
source [file join [file dirname [info script]] clock_advance.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# Report the tree and the slack before repair
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1
}
source [file join [file dirname [info script]] corner_slack.tcl]

# Repair setup and hold at both corners
# Hold repair stops at a share of the cells in new buffers, a fifth unless
# HOLD_BUFFER_PERCENT says otherwise
set repair_args {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  lappend repair_args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
# CTS_HOLD_MARGIN replaces the hold margin here, where the placement's
# estimates are furthest from the routes. With CTS_HOLD_REPAIR = 0 hold
# waits for the global routes.
if {[info exists ::env(CTS_HOLD_MARGIN)]} {
  lappend repair_args -hold_margin $::env(CTS_HOLD_MARGIN)
}

if {[info exists ::env(CTS_HOLD_REPAIR)] && !$::env(CTS_HOLD_REPAIR)} {
  lappend repair_args -setup
}
repair_timing_helper {*}$repair_args
source [file join [file dirname [info script]] port_region_members.tcl]
detailed_placement
check_placement -verbose

# Report the slack and the area after repair
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_slack.tcl]
report_design_area
