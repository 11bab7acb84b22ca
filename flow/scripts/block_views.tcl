# Block views of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top drives the block's pins with its own cells.
set constraints [open $::env(RESULTS_DIR)/3_place.sdc]
set lines [split [read $constraints] "\n"]
close $constraints
set view_sdc $::env(OBJECTS_DIR)/views.sdc
set output [open $view_sdc w]
puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $output
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this session's corner and the abstract
set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "views: wrote the $corner timing view and the abstract of $::env(DESIGN_NAME)"
