# Clock tree hook before the tree: product-rule padding, the routing layers that the
# tree's wires are priced on (trunks on M5 and M6), and the SRAM clock pins taken off
# the clock until the register tree stands
source [file join [file dirname [info script]] .. common product_rules.tcl]
source [file join [file dirname [info script]] .. common macro_clock.tcl]
product_padding
set_routing_layers -signal M2-M6 -clock M5-M6
macro_clock_detach fakeram7_* clk
