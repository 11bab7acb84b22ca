# Routed design timing

# Give each corner its own copy of the extracted wires
# Read once for all corners, the fast corner's hold came out some picoseconds
# away from sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_timing

# Report setup and hold at each corner
foreach corner $::env(CORNERS) {
  puts "final timing: $corner"
  report_clock_latency -scenes $corner -digits 1
  report_checks -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $report.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $report.hold_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -format full_clock_expanded > $report.setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -format full_clock_expanded > $report.hold_paths_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1
}
source [file join [file dirname [info script]] corner_slack.tcl]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt
report_design_area
