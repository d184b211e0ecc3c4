# Abstract of a level for the level above: its LEF and one corner's timing view, in
# a session of its own. Settings: DB_FILE, LIB_FILES (that corner), SDC_FILE, RC_FILE,
# CORNER, LIB_FILE, LEF_FILE (written with the slow corner only), and for a level with
# its clock tree built SPEF_FILE (extracted wires; else wires are estimated from the
# placement) and CLOCK_TREE_BUILT=1 (port budgets follow the tree, clocks propagated).
# The SDC must not name a driving cell, or every arc would carry its delay.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(LIB_FILE)
if {$::env(CORNER) eq "SS"} {
  set lef_args -bloat_occupied_layers
  if {[info exists ::env(ABSTRACT_LEF_ARGS)]} {
    set lef_args $::env(ABSTRACT_LEF_ARGS)
  }
  write_abstract_lef {*}$lef_args $::env(LEF_FILE)
}
