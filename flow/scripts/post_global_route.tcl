# After global routing

# Give a buffer to each port that meets a gate
# Setup repair takes out buffers that do not pay for themselves, and logic
# that it builds anew can take a port straight into a gate. Sign-off wants a
# buffer, an inverter or a register at each port that switches, so a buffer
# is put back here, after the last repair.
set block [ord::get_db_block]
set port_cell BUFx4_ASAP7_75t_R
set added 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells [[$iterm getInst] getMaster]
    }
  }
  if {[llength $cells] == 0 || [string match TIE* [[lindex $cells 0] getName]]} {
    continue
  }
  set gates [lsearch -all -inline -not -regexp [lmap cell $cells {$cell getName}] {^(BUF|INV|HB|SDF|DFF)}]
  if {[llength $gates] == 0} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_cell -buffer_name ${name}_port -net_name ${name}_port
  puts "port buffers: [$bterm getName] met [lindex $gates 0], now a $port_cell"
  incr added
}
source [file join [file dirname [info script]] port_region_members.tcl]
detailed_placement
global_route -end_incremental
puts "port buffers: $added ports given a buffer"

# Report slack at each corner
estimate_parasitics -global_routing
source [file join [file dirname [info script]] corner_slack.tcl]
