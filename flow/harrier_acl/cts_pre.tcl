# Clock tree hook before the tree: product-rule padding and the bus layers, the
# layers that the tree's wires are priced on (trunks on M5 to M7), the bus cells freed
# for the tree builder, and the SRAM and slice clock pins taken off the clock, so that
# the tree is built for the spine's registers alone
source [file join [file dirname [info script]] stage_pre.tcl]
source [file join [file dirname [info script]] .. common macro_clock.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# The rank flops and bus cells are held against repair, and the tree builder cannot
# wire the clock pin of a held cell. They are held again once the tree stands.
set ::top_held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend ::top_held [$inst getName]
    $inst setDoNotTouch 0
  }
}
utl::info FLW 970 "clock tree: [llength $::top_held] held cells freed for the tree"
source [file join [file dirname [info script]] bus_scan_enable.tcl]

macro_clock_detach $::env(TOP_SRAM_MASTER) clk

set ::top_slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER)} {
    lappend ::top_slice_clocks [$inst getName]
    [$inst findITerm clk] disconnect
  }
}
utl::info FLW 974 "clock tree: [llength $::top_slice_clocks] slice clock pins taken off before the tree"
