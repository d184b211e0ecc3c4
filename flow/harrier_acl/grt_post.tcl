# Global route hook: timing and size on the global routes, for the run table
source [file join [file dirname [info script]] .. common stage_report.tcl]
estimate_parasitics -global_routing
stage_report grt
