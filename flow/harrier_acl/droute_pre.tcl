# Detailed route hook: as before each repair, and the bus columns closed on both sides
source [file join [file dirname [info script]] stage_pre.tcl]
source [file join [file dirname [info script]] bus_shield.tcl]
