# Power grid check

# Check that each supply net is joined from its pins down to the macros
foreach net {VDD VSS} {
  puts "grid check: $net"
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
puts "grid check: every supply net is joined"
