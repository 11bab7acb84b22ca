# Block views of the placed or routed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEWS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set views $::env(RESULTS_DIR)
if {$stage ne "3_place"} {
  set views $::env(RESULTS_DIR)/final
  file mkdir $views
}

# Read the constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top drives the block's pins with its own cells.
set constraints [open $::env(RESULTS_DIR)/$stage.sdc]
set lines [split [read $constraints] "\n"]
close $constraints
set view_sdc $::env(OBJECTS_DIR)/views_$stage.sdc
set output [open $view_sdc w]
puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $output
read_sdc $view_sdc
source $::env(LAYER_PARASITICS_FILE)

# Take the wires from placement, or the extracted ones of the routed design
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

# Write the timing view of this session's corner and the abstract
set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib

# The median clock arrival of the block's registers from its clock pin
# The timing view gives the shortest and longest clock paths only, whose
# mean strays from the registers' median once a few registers are clocked
# early on purpose; the top balances the block's pin by this median.
if {$stage ne "3_place"} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "views: no register clock arrival in $::env(DESIGN_NAME)"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set handle [open $views/$::env(DESIGN_NAME)_${corner}_insertion.txt w]
  puts $handle [format "%.2f" $median]
  close $handle
  puts [format "views: %d registers, median clock arrival %.1f ps at the %s corner" [llength $arrivals] $median $corner]
}

# Keep the routed block's shapes near its edge as they are
# A layer blocked whole, or shapes grown to merge, cover the pins at the
# south edge, and the top's router then finds no access to any of them.
# The block's own wire on each pin joins the pin, since as an obstruction
# it broke the M5 end-of-line keep-out of every top wire that met the pin.
# The block's cuts near its edges are stated, since the top's cuts on the
# pins otherwise met them within the cut spacing.
if {$stage eq "3_place"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
} else {
  write_abstract_lef -bloat_factor 0 -edge_detail 2 $views/$::env(DESIGN_NAME).lef
  exec python3 [file join [file dirname [info script]] abstract_pins.py] $views/$::env(DESIGN_NAME).lef \
    --gds $::env(RESULTS_DIR)/6_final.gds --technology $::env(KLAYOUT_TECH_FILE)
}
puts "views: wrote the $corner timing view and the abstract of $::env(DESIGN_NAME) from $stage"
