# Timing ECO on the routed slice: repair on extracted wires at both corners, then place,
# route and fill only what changed
# The stage's own constraints already hold port delays against a reference pin, which
# OpenSTA cannot replace safely, so the session starts from the project's constraints
# as before the tree and reads them again once the tree and wires are known.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(ACL_SDC_FILE) $::env(RESULTS_DIR)/5_4_eco.sdc
load_design 5_route.odb 5_4_eco.sdc
source [file join [file dirname [info script]] .. common product_rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
product_clock_layers {M5 M6}
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M6 0.0
set block [ord::get_db_block]

# extracted parasitics, read for each corner, and the port budgets from them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_start.spef
write_spef $spef
set ::clock_tree_built 1
source $::env(ACL_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
stage_report eco_start

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# setup first, then hold
repair_timing -setup -setup_margin $::env(ACL_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ACL_ECO_HOLD_MARGIN) -verbose
# Only new and resized cells move: the others are fixed while the repairs are legalized.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
product_padding
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net at a new, resized or moved cell are taken up, so that the router
# lays them again from the incremental global routes.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "eco: wires of [dict size $touched] nets taken up"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 981 "eco: database written"
