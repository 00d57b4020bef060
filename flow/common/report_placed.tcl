source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set report $::env(REPORT_FILE)

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock >> $report
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end > $report.ends
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $report.violators
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_clock_min_period

# CONGESTION
# A trial global route, not kept, gives the overflow map of the placed design.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -congestion_iterations 30 -verbose
