# Figures of a layout stage, for the run table. Source this file, then call
# stage_report NAME in a hook, once the stage's parasitics are set. Each line starts
# with "stage NAME", so that the Makefile can pick them out of the log. Clock
# arrivals are the slow corner's late ones, with the late derate.

proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # size, without taps, fillers and decaps
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "stage %s cells %d cell_area_um2 %.0f macro_area_um2 %.0f utilization_pct %.1f" \
    $stage $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}]]

  # slack at each corner, in ps
  foreach scene [sta::scenes] {
    set values {}
    foreach min_max {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    }
    puts [format "stage %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $stage [$scene name] {*}$values]
  }

  # Clock arrival at the flop and macro clock pins: the late arrival at the slow
  # corner, derated, and its spread over the flops
  if {![llength [all_clocks]] || ![get_property [lindex [all_clocks] 0] is_propagated]} {
    return
  }
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[get_property [$pin instance] is_macro]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach kind {flops macros} {
    set values [lsort -real [set $kind]]
    if {![llength $values]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [lindex $values [expr {[llength $values] / 20}]]
    set high [lindex $values [expr {[llength $values] * 19 / 20}]]
    puts [format "stage %s clock %s %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f spread_ps %.1f spread_5_95_ps %.1f" \
      $stage $kind [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}] [expr {$high - $low}]]
  }
}
