# Global route hook before routing: as before any repair, and M7 at its full capacity.
# Over the slices only the bus columns are open on M7, one track for each bus wire, and
# the stock reserve of a quarter of the tracks left them short (GRT-0116).
source [file join [file dirname [info script]] stage_pre.tcl]
set_global_routing_layer_adjustment M7 0
