# Before each step that legalizes, repairs or routes: product-rule padding, the clock
# trunks on M5 to M7, and the bus wires' layer for the estimates
source [file join [file dirname [info script]] .. common padding.tcl]
source [file join [file dirname [info script]] .. common product_rules.tcl]
product_clock_layers {M5 M6 M7}
if {[info exists ::env(TOP_BUS_ROUTING_TCL)]} {
  source $::env(TOP_BUS_ROUTING_TCL)
}
