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

# Insertion delay of a hardened block, as the mean of its slow view's
# shortest and longest clock paths, which matched flat timing within 2 ps
proc clock_balance_insertion {master} {
  foreach path $::env(SLOW_LIB_FILES) {
    if {[file tail $path] ne "${master}_slow.lib"} {
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)" $text -> delay]} {
        error "clock balance: no $kind in $path"
      }
      lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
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
