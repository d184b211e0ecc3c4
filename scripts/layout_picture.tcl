# Picture of a routed level for the documents, by the open GUI, with the power
# straps and fill hidden so that macros, cells and signal wires show. Settings:
# LEF_FILES, DEF_FILE, IMAGE_FILE, RESOLUTION (um a pixel), HIDDEN_LAYERS.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set commands {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend commands [list gui::set_display_controls "Layers/$layer" visible false]
}
lappend commands [list gui::set_display_controls "Nets/Power" visible false]
lappend commands [list gui::set_display_controls "Nets/Ground" visible false]
lappend commands [list gui::set_display_controls "Instances/Physical/Fill cell" visible false]
lappend commands [list save_image -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)]
gui::show [join $commands "; "] false
