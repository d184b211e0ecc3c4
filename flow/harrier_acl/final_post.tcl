# Final report hook: timing on the extracted wires, with the parasitics read for each
# corner, since one read for all of them leaves the fast corner's hold a few ps off
# sign-off's
source [file join [file dirname [info script]] .. common stage_report.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report route
