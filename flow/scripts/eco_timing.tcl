# Timing of the endpoints that a functional ECO touched, before and after it

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_ODB)
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_TIMING_SPEF)
}

# Take the changed endpoints from the change's report
set endpoints {}
set handle [open $::env(REPORTS_DIR)/eco.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^  (\S+/(D|SI))  } $line -> pin]} {
    lappend endpoints $pin
  }
}
close $handle
if {[llength $endpoints] == 0} {
  error "eco timing: no endpoint in $::env(REPORTS_DIR)/eco.rpt"
}

# Report each endpoint that this layout has, at every corner
set handle [open $::env(ECO_TIMING_REPORT) w]
puts $handle [format "%-52s %-6s %10s %10s" endpoint corner setup hold]
foreach pin $endpoints {
  if {[llength [get_pins -quiet $pin]] == 0} {
    foreach corner $::env(CORNERS) {
      puts $handle [format "%-52s %-6s %10s %10s" $pin $corner absent absent]
    }
    continue
  }
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -scenes $corner]
      lappend slacks [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $handle [format "%-52s %-6s %10s %10s" $pin $corner {*}$slacks]
  }
}
close $handle
puts "eco timing: wrote $::env(ECO_TIMING_REPORT)"
