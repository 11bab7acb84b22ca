# Clock balance procedures

proc clock_balance_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Median of the top registers' arrivals, which is not moved by the few
# registers next to the clock port or off the tree
proc clock_balance_target {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock balance: %d top registers from %.1f to %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Insertion delay of a hardened block: the median clock arrival of its
# registers, which its routed views give beside the slow timing view. The
# mean of the view's shortest and longest clock paths had matched flat timing
# within 2 ps, but once the shard's command registers were clocked a stage
# early it fell 33 ps below the median at SS (282.8 against 315.9 ps), the
# shards' registers came late against the top's, and flat setup at SS fell
# to +38.1 ps (runs record Hold recovery).
proc clock_balance_insertion {master} {
  foreach path $::env(SLOW_LIB_FILES) {
    if {[file tail $path] ne "${master}_slow.lib"} {
      continue
    }
    set median [file join [file dirname $path] ${master}_slow_insertion.txt]
    if {![file exists $median]} {
      error "clock balance: no $median beside the slow view of $master"
    }
    set handle [open $median]
    set delay [string trim [read $handle]]
    close $handle
    return $delay
  }
  error "clock balance: no slow view of $master"
}

# Extract the routes and time both corners on them
proc balance_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_balance.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  unset_timing_derate
}
