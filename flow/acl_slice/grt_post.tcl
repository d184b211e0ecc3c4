# Global route hook: slew repair after the stock step's hold repair, then timing and
# size on the global routes, for the run table
source [file join [file dirname [info script]] .. common product_rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]

# The stock step repairs slew before hold, and its hold buffers on long nets then
# miss the slew limit once extracted. Slew and capacitance are repaired again here,
# with a margin, and the changed nets routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
product_padding
detailed_placement
check_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
stage_report grt
