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
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose

# Report the slack and the area after repair
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_slack.tcl]
report_design_area
