# Before each step that legalizes or repairs: product-rule padding, and the bus wires'
# layer for the estimates
source [file join [file dirname [info script]] .. common padding.tcl]
if {[info exists ::env(TOP_BUS_ROUTING_TCL)]} {
  source $::env(TOP_BUS_ROUTING_TCL)
}
