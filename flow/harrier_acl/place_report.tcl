# Timing and size of the placed top at one corner. Settings: DB_FILE, LIB_FILES, SDC_FILE,
# RC_FILE (layer values), PATHS (paths to list), TOP_BUS_ROUTING_TCL (bus wire layer).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
if {[info exists ::env(TOP_BUS_ROUTING_TCL)]} {
  source $::env(TOP_BUS_ROUTING_TCL)
}
estimate_parasitics -placement

# size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]]} {
    incr cells
    incr slvt [string match *_SL [$master getName]]
    set area [expr {$area + $size}]
  }
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [format "cells %d (without taps), SLVT %d (%.1f%%), cell area %.0f um2, macro area %.0f um2,\
 die %.0f um2, utilization %.1f%%" $cells $slvt [expr {100.0 * $slvt / $cells}] $area $macro_area \
  $die_area [expr {100.0 * ($area + $macro_area) / $die_area}]]

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach group {{pkt_wr_in[*]} {pkt_wr_out[*]} {hdr_*} {res_*} {s_axi_*}} {
  set ports [get_ports $group]
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  if {[llength $inputs]} {
    puts "ports $group in: worst slack [format %.1f [get_property [lindex [find_timing_paths -from $inputs] 0] slack]]"
  }
  if {[llength $outputs]} {
    puts "ports $group out: worst slack [format %.1f [get_property [lindex [find_timing_paths -to $outputs] 0] slack]]"
  }
}
report_checks -path_delay max -group_path_count $::env(PATHS) -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
