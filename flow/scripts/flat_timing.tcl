# Flat timing of the top and its shards

source [file join [file dirname [info script]] flat_design.tcl]

# Worst slack, total negative slack and failing endpoints of one check
# The failing endpoints are also counted by level, with the worst of each.
proc check_slack {check delay} {
  global level_count level_worst
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
    set key [list $check [design_level [get_full_name [get_property $path endpoint]]]]
    dict incr level_count $key
    if {![dict exists $level_worst $key] || $slack < [dict get $level_worst $key]} {
      dict set level_worst $key $slack
    }
  }
  list $worst $total $failing
}

# Report the clock latencies
report_clock_latency -digits 1 > $reports/latency.rpt

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $reports/hold_paths.rpt

# List the failing endpoints
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -digits 1 -format end > $reports/setup_failing.rpt
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -digits 1 -format end > $reports/hold_failing.rpt

# Sum up setup and hold
set level_count {}
set level_worst {}
set result PASS
set row [format "%-6s %-6s" $corner $mode]
foreach {check delay} {setup max hold min} {
  lassign [check_slack $check $delay] worst total failing
  if {$worst eq ""} {
    puts "flat timing: FAIL, no $check path was timed"
    set result FAIL
    append row [format " %10s %12s %7s" - - -]
    continue
  }
  if {$worst < 0} {
    set result FAIL
  }
  puts [format "flat timing: %s %s %s worst %.1f ps, total %.1f ps over %d endpoints" \
          $corner $mode $check $worst $total $failing]
  append row [format " %10.1f %12.1f %7d" $worst $total $failing]
}
append row " $result"

# Write the failing endpoints by level
set report [open $reports/levels.rpt w]
puts $report "Failing endpoints by level, $corner corner, $mode mode (ps)\n"
puts $report [format "%-6s %-10s %9s %10s" check level endpoints worst]
dict for {key count} $level_count {
  puts $report [format "%-6s %-10s %9d %10.1f" {*}$key $count [dict get $level_worst $key]]
}
close $report

# Write the summary row
set summary [open $reports/summary.txt w]
puts $summary $row
close $summary
puts "flat timing: $corner $mode $result, reports in $reports"
if {$result ne "PASS"} {
  exit 1
}
