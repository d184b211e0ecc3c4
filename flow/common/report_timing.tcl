# Timing and size of a placed database at one corner. Settings: DB_FILE, LIB_FILES
# (that corner's Liberty), SDC_FILE, RC_FILE (layer values), PATHS (paths to list).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

# size
set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]]} {
    incr cells
    set area [expr {$area + $size}]
  }
}
set die [$block getDieArea]
set core_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [format "cells %d (without taps), cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count $::env(PATHS) -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
