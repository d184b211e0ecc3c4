# After the floorplan: sign-off's reading of timing, then the scan flop swap.
# The timing aim is kept in the database, so every later stage and the timing views
# read setup, hold and slew with crosstalk as sign-off does.
if {[info exists ::env(TIMING_AIM_TCL)] && $::env(TIMING_AIM_TCL) ne ""} {
  source $::env(TIMING_AIM_TCL)
}
source [file join [file dirname [info script]] scan_replace.tcl]
