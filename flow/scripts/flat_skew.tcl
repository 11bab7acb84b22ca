# Core clock skew across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set clock_name $::env(FLAT_SKEW_CLOCK)
set limit $::env(FLAT_SKEW_LIMIT)

# Take the late arrival at every register and SRAM clock pin
# The late arrival of the rising edge is taken everywhere, so the derates
# scale all sinks alike and add no skew of their own.
set sinks {}
set untimed {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend untimed $name
    continue
  }
  set kind register
  if {[get_property [get_property $pin instance] is_memory]} {
    set kind SRAM
  }
  lappend sinks [list $arrival $name [design_level $name] $kind]
}
set sinks [lsort -real -index 0 $sinks]
puts "flat skew: [llength $sinks] clock pins of $clock_name, [llength $untimed] untimed"

# Group the arrivals by level and kind
set groups {}
foreach sink $sinks {
  lassign $sink arrival name level kind
  dict lappend groups "$level $kind" $arrival
}
set report [open $reports/skew.rpt w]
puts $report "Clock $clock_name, $corner corner, $mode mode, late arrival of the rising edge (ps)\n"
puts $report [format "%-18s %7s %9s %9s %9s %9s" level kind sinks earliest latest spread]
foreach key [lsort -dictionary [dict keys $groups]] {
  set times [dict get $groups $key]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $report [format "%-18s %7s %9d %9.1f %9.1f %9.1f" {*}$key [llength $times] $earliest $latest \
                  [expr {$latest - $earliest}]]
}

# Compare the extremes with the limit
set result FAIL
set skew ""
if {[llength $sinks] > 0 && [llength $untimed] == 0} {
  set first [lindex $sinks 0]
  set last [lindex $sinks end]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  if {$skew <= $limit} {
    set result PASS
  }
  puts $report [format "\nSkew %.1f ps against a limit of %.1f ps: %s" $skew $limit $result]
  puts $report [format "Earliest %.1f ps at %s (%s)" {*}[lrange $first 0 2]]
  puts $report [format "Latest   %.1f ps at %s (%s)" {*}[lrange $last 0 2]]
} else {
  puts $report "\nNo skew: [llength $sinks] timed and [llength $untimed] untimed clock pins: FAIL"
}

# List the earliest and latest sinks
puts $report "\nEarliest sinks"
foreach sink [lrange $sinks 0 19] {
  puts $report [format "%9.1f  %s" {*}[lrange $sink 0 1]]
}
puts $report "\nLatest sinks"
foreach sink [lreverse [lrange $sinks end-19 end]] {
  puts $report [format "%9.1f  %s" {*}[lrange $sink 0 1]]
}
if {[llength $untimed] > 0} {
  puts $report "\nUntimed clock pins"
  foreach name $untimed {
    puts $report "  $name"
  }
}
close $report

# Write the summary row
set summary [open $reports/summary.txt w]
if {$skew eq ""} {
  puts $summary [format "%-6s %-6s %7d %9s %9s %9s %s" $corner $clock_name [llength $sinks] - - - $result]
} else {
  puts $summary [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %s" $corner $clock_name [llength $sinks] \
                   [lindex $sinks 0 0] [lindex $sinks end 0] $skew $result]
}
close $summary
puts "flat skew: $corner $clock_name $result, [expr {$skew eq "" ? "no skew" : [format "%.1f ps" $skew]}]\
  against $limit ps, report in $reports/skew.rpt"
if {$result ne "PASS"} {
  exit 1
}
