# FINAL REPORT
# Extracted timing at both corners, electrical limits and area, from the
# parasitics that the final stage has just read.
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -format full_clock >> $report
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {fanout capacitance slew} -format full_clock >> $report
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $report.setup_violators
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $report.hold_violators
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
