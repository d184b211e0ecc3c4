# Detailed route hook: clock trunks held to M5 and M6
source [file join [file dirname [info script]] .. common product_rules.tcl]
product_clock_layers {M5 M6}
