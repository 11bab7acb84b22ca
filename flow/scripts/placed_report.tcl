# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_report

# Report setup at the slow corner and hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $report.setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -format full_clock_expanded > $report.setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report.hold_ends.rpt
report_check_types -violators > $report.limits.rpt

# Report area and utilization
report_design_area

# Estimate congestion by a trial route of a copy
set routable [check_routability -report_file $report.congestion.rpt]
puts "placed report: the trial route [expr {$routable ? {routes clean} : {leaves overflow}}]"
