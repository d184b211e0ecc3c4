# Picture of a layout, by the open GUI. Settings: LEF_FILES, DEF_FILE, IMAGE_FILE, and
# for a congestion map ROUTE_LAYERS and CLOCK_LAYERS (the open router routes the layout
# globally within them) and HEATMAP (the GUI's short name of the map: Routing, RUDY,
# Placement, Pin, Power or IRDrop); RESOLUTION in um a pixel (0.5 unless given)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

if {[info exists ::env(ROUTE_LAYERS)]} {
  set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -allow_congestion -verbose
}

# Display settings only take effect inside the GUI, which runs the commands and closes
set commands {}
set titles {Routing "Routing Congestion" RUDY "Estimated Congestion (RUDY)" Placement "Placement Density"
  Pin "Pin Density" Power "Power Density" IRDrop "IR Drop"}
if {[info exists ::env(HEATMAP)]} {
  set title [dict get $titles $::env(HEATMAP)]
  lappend commands [list gui::set_display_controls "Heat Maps/$title" visible true]
  lappend commands [list gui::set_heatmap $::env(HEATMAP) rebuild]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.5}]
lappend commands [list save_image -resolution $resolution $::env(IMAGE_FILE)]
gui::show [join $commands "; "] false
