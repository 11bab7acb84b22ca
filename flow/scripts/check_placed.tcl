# Placed design checks

# Check the legality of every cell and macro
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_5_placement.rpt
puts "placed check: placement is legal"

# Check that every cell reaches both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_5_grid_$net.rpt
}
puts "placed check: every supply pin is joined"

# Check the constraints against the stitched netlist
if {![check_setup -verbose]} {
  error "placed check: the constraints leave gaps (see check_setup above)"
}
puts "placed check: every endpoint is constrained"
