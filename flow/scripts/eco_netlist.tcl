# Netlist of a database or a synthesized netlist, for the functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed database, or link the synthesized netlist
if {[info exists ::env(ECO_DUMP_ODB)]} {
  read_db $::env(ECO_DUMP_ODB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(ECO_DUMP_VERILOG)
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

# Write each cell with its place and signal pins, then the ports
# Lines: I name master x y, P pin direction net, T port direction net
set handle [open $::env(ECO_DUMP_FILE) w]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set location [$inst getLocation]
  puts $handle "I\t[$inst getName]\t[$master getName]\t[lindex $location 0]\t[lindex $location 1]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $handle "P\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t$net_name"
  }
  incr cells
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle "T\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
}
close $handle
puts "eco netlist: $cells cells written to $::env(ECO_DUMP_FILE)"
