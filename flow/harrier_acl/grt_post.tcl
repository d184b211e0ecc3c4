# Global route hook: timing and size on the global routes, for the run table, and the
# worst paths
source [file join [file dirname [info script]] .. common stage_report.tcl]
estimate_parasitics -global_routing
stage_report grt

report_checks -path_delay max -group_path_count 300 -format end -digits 1 \
  > $::env(REPORTS_DIR)/grt_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 1 > $::env(REPORTS_DIR)/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 100 -format end -digits 1 \
  > $::env(REPORTS_DIR)/grt_hold_ends.txt
